// The mutated clock gate gives the RTL's clock while its test pin is low

module clock_gate_equal (
  input  logic clk,
  input  logic enable,
  input  logic test_enable
);

  logic outputs_agree;
  logic latches_agree;

  clock_gate_pair u_pair (.*);

  // The latches start open, so that both hold the same value from the first cycle on.
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // Scan inputs are held at 0, as sign-off holds them.
  always_comb begin
    if (first) assume (!clk);
`ifndef SCAN_SHIFT
    assume (!test_enable);
`endif
  end

  always_comb begin
    outputs: assert (outputs_agree);
`ifndef OUTPUTS_ONLY
    latches: assert (latches_agree);
`endif
  end

endmodule
