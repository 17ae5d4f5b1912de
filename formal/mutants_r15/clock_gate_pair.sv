// The clock gate beside a mutated copy, on the same inputs

module clock_gate_pair (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic outputs_agree,
  output logic latches_agree
);

  logic gated_clk [2];

  ni_clock_gate gold (.clk, .enable, .test_enable, .gated_clk (gated_clk[0]));

  ni_clock_gate_mutant mutant (.clk, .enable, .test_enable, .gated_clk (gated_clk[1]));

  assign outputs_agree = gated_clk[0] == gated_clk[1];
  assign latches_agree = gold.enable_latched == mutant.enable_latched;

endmodule
