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

  // Assert from the first stage, release from the second. A metastable first
  // stage can only disturb the first cycle of a reset that then holds for the
  // whole low time of reset_n, while release always passes both stages.
  assign reset = ~(first_n & second_n);

endmodule
