// Clock gate for one register bank, opened by its enable, by reset or in scan.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  logic latch_enable;

  // Reset opens every gate so that synchronous resets reach gated banks
  assign latch_enable = enable | reset;

  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (latch_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
