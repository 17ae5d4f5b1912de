// The mutated response register drives the core port as the RTL does, from a start of zeros

module response_equal
  import ni_pkg::*;
(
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
  input  logic [1:0]         acquire_status
);

  logic       outputs_agree;
  logic       short_reset;
  logic [2:0] lemmas;

  response_pair u_pair (.*);

  // Scan inputs are held at 0, as sign-off holds them. A reset lasts at least two cycles (the
  // specification's minimum is 16).
  always_comb begin
    assume (!scan_en);
`ifndef ONE_CYCLE_RESET
    assume (!short_reset);
`endif
  end

  always_comb begin
    outputs: assert (outputs_agree);
`ifndef OUTPUTS_ONLY
    registers: assert (lemmas[0]);
    idle_zero: assert (lemmas[1]);
    reset_cleared: assert (lemmas[2]);
`endif
  end

endmodule
