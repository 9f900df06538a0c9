// Weight banks, layer-1 weight registers, biases and shifts, and the word that enters site 0.
module weight_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cfg_write,
  input  logic         cfg_bank,
  input  logic [6:0]   cfg_address,
  input  logic [63:0]  cfg_data,
  input  logic         swap_start,       // flip the active bank
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  input  logic         entry_load,       // cycle after the read
  input  logic         entry_layer1,
  input  logic [95:0]  entry_tap,        // one copy per byte of entry_weight
  input  logic         copy_load,        // cycle after a swap read
  input  logic [6:0]   copy_address,
  output logic [191:0] entry_weight,
  output logic [431:0] biases,
  output logic [14:0]  shifts
);

  logic        active_bank;
  logic [63:0] bank_word [2];
  logic [63:0] read_word;
  logic [15:0] read_bank;         // one copy per 4 bits of the read word
  logic [63:0] layer1_weight [27];
  logic        bank_clk;
  logic        entry_clk;
  logic        copy_clk;

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = cfg_write & (cfg_bank == b[0]);
    assign bank_read = read_enable & (active_bank == b[0]);

    sram_128x64 u_bank (
      .clk          (clk),
      .chip_enable  (bank_write | bank_read),
      .write_enable (bank_write),
      .address      (bank_write ? cfg_address : read_address),
      .write_data   (cfg_data),
      .read_data    (bank_word[b])
    );
  end

  always_comb begin
    for (int i = 0; i < 16; i++)
      read_word[4*i+:4] = bank_word[read_bank[i]][4*i+:4];
  end

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (swap_start | read_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      active_bank <= 1'b0;
      read_bank <= '0;
    end else begin
      if (swap_start)
        active_bank <= ~active_bank;
      read_bank <= {16{active_bank}};
    end
  end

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
    if (checks_on && !reset)
      assert (!(cfg_write && read_enable && cfg_bank == active_bank)) else $error("configuration write to the bank being read");
  end

  // SITE 0 WORD
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (entry_clk)
  );

  // Bit b takes layer-1 word 9 (b / 64) + tap, with tap copy b / 8.
  always_ff @(posedge entry_clk) begin
    for (int b = 0; b < 192; b++) begin
      if (entry_layer1)
        entry_weight[b] <= layer1_weight[5'(9 * (b / 64)) + 5'(entry_tap[4*(b/8)+:4])][b%64];
      else
        entry_weight[b] <= read_word[b%64];
    end
  end

  // SWAP COPY
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (copy_clk)
  );

  // Word 107 + b holds biases 2b at [23:0] and 2b + 1 at [55:32].
  // These registers are not reset. Until the first swap loads them, flips are forced to zero.
  always_ff @(posedge copy_clk) begin
    for (int a = 0; a < 27; a++)
      if (copy_address == 7'(a))
        layer1_weight[a] <= read_word;
    for (int b = 0; b < 9; b++) begin
      if (copy_address == 7'(107 + b)) begin
        biases[48*b+:24] <= read_word[23:0];
        biases[48*b+24+:24] <= read_word[55:32];
      end
    end
    if (copy_address == 7'd116)
      shifts <= {read_word[20:16], read_word[12:8], read_word[4:0]};
  end

endmodule
