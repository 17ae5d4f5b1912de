// The tracking table feeding the response register and a mutated copy of it

module response_pair
  import ni_pkg::*;
#(
  localparam int COUNT_W = $clog2(TRACK_DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               main_valid,
  input  logic [TID_W-1:0]   main_tid,
  input  logic [1:0]         main_op,
  input  logic               sync_valid,
  input  logic [TID_W-1:0]   sync_tid,
  input  logic [1:0]         sync_op,
  input  logic [TAG_W-1:0]   lookup_tag,
  input  logic               answer_valid,
  input  logic [TAG_W-1:0]   answer_tag,
  input  logic               answer_load,
  input  logic [DATA_W-1:0]  answer_data,
  input  logic [1:0]         answer_status,
  input  logic [THREADS-1:0] grant,
  input  logic [THREADS-1:0] acquire_done,
  input  logic [1:0]         acquire_status,
  output logic               outputs_agree,
  output logic               short_reset,
  output logic [2:0]         lemmas
);

  logic [TAG_W-1:0]   main_tag;
  logic [TAG_W-1:0]   sync_tag;
  logic [COUNT_W-1:0] free_entries;
  logic [1:0]         freed_entries;
  logic               lookup_waiting;
  logic [TID_W-1:0]   lookup_thread;
  logic [1:0]         lookup_op;
  logic               load_ready;
  logic [TID_W-1:0]   load_tid;
  logic [1:0]         load_status;
  logic [DATA_W-1:0]  load_data;

  logic [THREADS-1:0] acquire_pending [2];
  logic               load_take       [2];
  logic               core_rsp_valid  [2];
  logic [TID_W-1:0]   core_rsp_tid    [2];
  logic [1:0]         core_rsp_op     [2];
  logic [1:0]         core_rsp_status [2];
  logic [DATA_W-1:0]  core_rsp_data   [2];

  // The table takes the RTL's load_take. The two copies must agree on it anyway.
  ni_tile_tracking_table u_table (
    .clk, .rst_n, .scan_en, .main_valid, .main_tid, .main_op, .main_tag, .sync_valid, .sync_tid,
    .sync_op, .sync_tag, .free_entries, .freed_entries, .lookup_tag, .lookup_waiting,
    .lookup_thread, .lookup_op, .answer_valid, .answer_tag, .answer_load, .answer_data,
    .answer_status, .load_ready, .load_tid, .load_status, .load_data, .load_take (load_take[0])
  );

  ni_tile_response gold (
    .clk, .rst_n, .scan_en, .grant, .acquire_done, .acquire_status,
    .acquire_pending (acquire_pending[0]), .load_ready, .load_tid, .load_status, .load_data,
    .load_take (load_take[0]), .core_rsp_valid (core_rsp_valid[0]), .core_rsp_tid (core_rsp_tid[0]),
    .core_rsp_op (core_rsp_op[0]), .core_rsp_status (core_rsp_status[0]),
    .core_rsp_data (core_rsp_data[0])
  );

  ni_tile_response_mutant mutant (
    .clk, .rst_n, .scan_en, .grant, .acquire_done, .acquire_status,
    .acquire_pending (acquire_pending[1]), .load_ready, .load_tid, .load_status, .load_data,
    .load_take (load_take[1]), .core_rsp_valid (core_rsp_valid[1]), .core_rsp_tid (core_rsp_tid[1]),
    .core_rsp_op (core_rsp_op[1]), .core_rsp_status (core_rsp_status[1]),
    .core_rsp_data (core_rsp_data[1])
  );

  assign outputs_agree = acquire_pending[0] == acquire_pending[1] && load_take[0] == load_take[1]
                      && core_rsp_valid[0] == core_rsp_valid[1] && core_rsp_tid[0] == core_rsp_tid[1]
                      && core_rsp_op[0] == core_rsp_op[1] && core_rsp_status[0] == core_rsp_status[1]
                      && core_rsp_data[0] == core_rsp_data[1];

  // reset cycles before this one, up to two
  logic [1:0] low_run;

  always_ff @(posedge clk) begin
    if (rst_n)                low_run <= 2'd0;
    else if (low_run != 2'd2) low_run <= low_run + 2'd1;
  end

  assign short_reset = rst_n && low_run == 2'd1;

  // registers that the mutation leaves alone
  logic [THREADS-1:0] result_agrees;

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    assign result_agrees[t] = gold.acquire_result[t] == mutant.acquire_result[t];
  end

  assign lemmas[0] = &result_agrees
                  && gold.release_valid == mutant.release_valid
                  && gold.release_tid == mutant.release_tid;

  // The data register holds zero between responses once a reset has run its second edge.
  assign lemmas[1] = low_run == 2'd1 || core_rsp_valid[0] || core_rsp_data[0] == '0;

  // what a reset edge has cleared
  assign lemmas[2] = low_run == 2'd0
                  || u_table.is_head == '0 && !gold.release_valid && acquire_pending[0] == '0;

endmodule
