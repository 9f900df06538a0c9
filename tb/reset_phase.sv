// Round and layer of the sequencer that each reset interrupts.
`timescale 1ns/1ps

module reset_phase_probe (
  input logic        clk,
  input logic        reset,
  input logic        layer2,
  input logic        layer3,
  input logic [15:0] round,
  input logic [10:0] layer_cycle
);

  int resets = 0;
  bit was_reset = 1'b1;
  longint unsigned edges = 0;

  // Values before the edge at which the registers take the reset
  always @(posedge clk) begin
    edges++;
    if (reset === 1'b1 && !was_reset) begin
      resets++;
      $display("PHASE reset %0d at edge %0d: round %0d, %s, layer cycle %0d", resets, edges, round,
               layer3 === 1'b1 ? "layer 3" : layer2 === 1'b1 ? "layer 2" : "outside layers 2 and 3", layer_cycle);
    end
    was_reset = reset === 1'b1;
  end

endmodule

bind sequencer reset_phase_probe u_reset_phase (
  .clk         (clk),
  .reset       (reset),
  .layer2      (layer2_run),
  .layer3      (layer3_run),
  .round       (current_round),
  .layer_cycle (layer_cycle)
);
