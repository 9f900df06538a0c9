// Two-stage synchronizer from the asynchronous core_rst_n to the synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_n;   // samples reset_n directly
  logic second_n;

  always_ff @(posedge clk) begin
    first_n <= reset_n;
    second_n <= first_n;
  end

  assign reset = ~second_n;

endmodule
