// The mutated tracking table answers as the RTL does, from a start of zeros

module tracking_table_equal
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
  input  logic               load_take
);

  logic       outputs_agree;
  logic       answer_to_waiting;
  logic [7:0] lemmas;

  tracking_table_pair u_pair (.*);

  // Scan inputs are held at 0, as sign-off holds them.
  always_comb begin
    assume (!scan_en);
`ifdef ANSWERS_TO_WAITING
    if (rst_n) assume (answer_to_waiting);
`endif
  end

  always_comb begin
    outputs: assert (outputs_agree);
`ifndef OUTPUTS_ONLY
    registers: assert (lemmas[0]);
`ifdef APPEND
    append_when_due: assert (lemmas[1]);
    tail_when_busy: assert (lemmas[2]);
    heads: assert (lemmas[6]);
`endif
`ifdef TAIL
    append_registers: assert (lemmas[5]);
    tail_when_busy: assert (lemmas[2]);
    heads: assert (lemmas[6]);
`endif
`ifdef HEAD
    append_registers: assert (lemmas[5]);
    tails: assert (lemmas[7]);
    heads_when_valid: assert (lemmas[3]);
    data_when_answered: assert (lemmas[4]);
`endif
`endif
  end

endmodule
