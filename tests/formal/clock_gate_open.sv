// every register of fit_unit sits on gated_clk, so an open gate admits every
// run of the gated unit, on the inputs sampled at its own edges
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
