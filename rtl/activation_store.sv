// Layer-1 and layer-2 activation banks, one site of eight INT8 channels a word.
module activation_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        wr_layer1,
  input  logic        wr_layer2,
  input  logic [6:0]  wr_address,
  input  logic [63:0] wr_data,
  input  logic        fill_read,
  input  logic [6:0]  fill_address,
  input  logic        layer3_read,
  input  logic [6:0]  layer3_address,
  output logic [63:0] layer1_word,
  output logic [63:0] layer2_word
);

  sram_128x64 u_layer1_bank (
    .clk          (clk),
    .chip_enable  (wr_layer1 | fill_read),
    .write_enable (wr_layer1),
    .address      (wr_layer1 ? wr_address : fill_address),
    .write_data   (wr_data),
    .read_data    (layer1_word)
  );

  sram_128x64 u_layer2_bank (
    .clk          (clk),
    .chip_enable  (wr_layer2 | layer3_read),
    .write_enable (wr_layer2),
    .address      (wr_layer2 ? wr_address : layer3_address),
    .write_data   (wr_data),
    .read_data    (layer2_word)
  );

  // CHECKS
  // The check flag starts clear and is set by the first reset, so that a random start state cannot
  // fire the assertions before the reset synchronizer has settled. It feeds only assertions and is
  // dropped by synthesis.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(wr_layer1 && fill_read)) else $error("layer-1 bank read and written in one cycle");
      assert (!(wr_layer2 && layer3_read)) else $error("layer-2 bank read and written in one cycle");
    end
  end

endmodule
