// ni_clock_gate as an empty box, read by the open equivalence check in place of the RTL model

module ni_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

endmodule
