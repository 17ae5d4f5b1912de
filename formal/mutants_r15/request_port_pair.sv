// The request port beside a mutated copy, on the same inputs

module request_port_pair
  import ni_pkg::*;
#(
  localparam int COUNT_W = $clog2(TRACK_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_req_valid,
  input  logic [TID_W-1:0]      core_req_tid,
  input  logic [1:0]            core_req_op,
  input  logic [ADDR_W-1:0]     core_req_addr,
  input  logic [DATA_W-1:0]     core_req_data,
  input  logic [BE_W-1:0]       core_req_be,
  input  logic [2:0]            interleave,
  input  logic [NODE_MAP_W-1:0] node_map,
  input  logic [COUNT_W-1:0]    free_entries,
  input  logic [1:0]            freed_entries,
  input  logic [3:0]            free_slots,
  input  logic [THREADS-1:0]    grant,
  input  logic [THREADS-1:0]    acquire_done,
  input  logic [THREADS-1:0]    release_outstanding,
  output logic                  outputs_agree,
  output logic                  short_reset,
  output logic [2:0]            lemmas
);

  logic [THREADS-1:0]  core_req_ready      [2];
  logic                grant_allowed       [2];
  logic [THREADS-1:0]  release_waiting     [2];
  logic                main_valid          [2];
  logic [TID_W-1:0]    main_tid            [2];
  logic [1:0]          main_op             [2];
  logic [ADDR_W-1:0]   main_addr           [2];
  logic [DATA_W-1:0]   main_data           [2];
  logic [BE_W-1:0]     main_be             [2];
  logic                sync_valid          [2];
  logic [TID_W-1:0]    sync_tid            [2];
  logic [1:0]          sync_op             [2];
  logic [NODE_W-1:0]   sync_node           [2];
  logic [ADDR_W-1:0]   sync_addr           [2];
  logic [BE_W-1:0]     sync_be             [2];

  ni_tile_request_port gold (
    .clk, .rst_n, .scan_en, .core_req_valid, .core_req_ready (core_req_ready[0]), .core_req_tid,
    .core_req_op, .core_req_addr, .core_req_data, .core_req_be, .interleave, .node_map,
    .free_entries, .freed_entries, .free_slots, .grant, .grant_allowed (grant_allowed[0]),
    .acquire_done, .release_outstanding, .release_waiting (release_waiting[0]),
    .main_valid (main_valid[0]), .main_tid (main_tid[0]), .main_op (main_op[0]),
    .main_addr (main_addr[0]), .main_data (main_data[0]), .main_be (main_be[0]),
    .sync_valid (sync_valid[0]), .sync_tid (sync_tid[0]), .sync_op (sync_op[0]),
    .sync_node (sync_node[0]), .sync_addr (sync_addr[0]), .sync_be (sync_be[0])
  );

  ni_tile_request_port_mutant mutant (
    .clk, .rst_n, .scan_en, .core_req_valid, .core_req_ready (core_req_ready[1]), .core_req_tid,
    .core_req_op, .core_req_addr, .core_req_data, .core_req_be, .interleave, .node_map,
    .free_entries, .freed_entries, .free_slots, .grant, .grant_allowed (grant_allowed[1]),
    .acquire_done, .release_outstanding, .release_waiting (release_waiting[1]),
    .main_valid (main_valid[1]), .main_tid (main_tid[1]), .main_op (main_op[1]),
    .main_addr (main_addr[1]), .main_data (main_data[1]), .main_be (main_be[1]),
    .sync_valid (sync_valid[1]), .sync_tid (sync_tid[1]), .sync_op (sync_op[1]),
    .sync_node (sync_node[1]), .sync_addr (sync_addr[1]), .sync_be (sync_be[1])
  );

  assign outputs_agree = core_req_ready[0] == core_req_ready[1] && grant_allowed[0] == grant_allowed[1]
                      && release_waiting[0] == release_waiting[1] && main_valid[0] == main_valid[1]
                      && main_tid[0] == main_tid[1] && main_op[0] == main_op[1]
                      && main_addr[0] == main_addr[1] && main_data[0] == main_data[1]
                      && main_be[0] == main_be[1] && sync_valid[0] == sync_valid[1]
                      && sync_tid[0] == sync_tid[1] && sync_op[0] == sync_op[1]
                      && sync_node[0] == sync_node[1] && sync_addr[0] == sync_addr[1]
                      && sync_be[0] == sync_be[1];

  // reset cycles before this one, up to two
  logic [1:0] low_run;

  always_ff @(posedge clk) begin
    if (rst_n)                low_run <= 2'd0;
    else if (low_run != 2'd2) low_run <= low_run + 2'd1;
  end

  assign short_reset = rst_n && low_run == 2'd1;

  // registers that the mutation leaves alone
  logic [THREADS-1:0] thread_agrees;

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    assign thread_agrees[t] = gold.g_thread[t].slot_destination == mutant.g_thread[t].slot_destination
                           && gold.g_thread[t].slot_address == mutant.g_thread[t].slot_address
                           && gold.g_thread[t].slot_enables == mutant.g_thread[t].slot_enables
                           && gold.g_thread[t].held_op == mutant.g_thread[t].held_op
                           && gold.g_thread[t].held_address == mutant.g_thread[t].held_address
                           && gold.g_thread[t].held_data == mutant.g_thread[t].held_data
                           && gold.g_thread[t].held_enables == mutant.g_thread[t].held_enables;
  end

  assign lemmas[0] = &thread_agrees
                  && gold.input_valid == mutant.input_valid && gold.input_tid == mutant.input_tid
                  && gold.input_op == mutant.input_op && gold.input_addr == mutant.input_addr
                  && gold.input_data == mutant.input_data && gold.input_be == mutant.input_be
                  && gold.ready_seen == mutant.ready_seen && gold.direct_seen == mutant.direct_seen
                  && gold.input_idle == mutant.input_idle && gold.hold_valid == mutant.hold_valid
                  && gold.core_req_ready == mutant.core_req_ready;

  // A slot may be acquire-out in the mutant and empty in the RTL only after the first reset edge.
  logic [THREADS-1:0] slot_agrees;

  for (genvar t = 0; t < THREADS; t++) begin : g_slot
    assign slot_agrees[t] = gold.slot_state[t] == mutant.slot_state[t]
                         || gold.slot_state[t] == 2'd0 && mutant.slot_state[t] == 2'd3
                            && low_run == 2'd1;
  end

  assign lemmas[1] = &slot_agrees;

  // what a reset edge has cleared
  logic [THREADS-1:0] slot_empty;

  for (genvar t = 0; t < THREADS; t++) begin : g_empty
    assign slot_empty[t] = gold.slot_state[t] == 2'd0;
  end

  assign lemmas[2] = low_run == 2'd0
                  || &slot_empty && gold.hold_valid == '0 && gold.ready_seen == '0 && gold.direct_seen == '0
                     && gold.input_idle && gold.core_req_ready == '0;

endmodule
