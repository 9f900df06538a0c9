// Ring of six rows of layer-1 words and the ports that feed the sites in layer 2 and 3.
module operand_window #(
  parameter int PORTS = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               fill_valid,       // fill address cycle
  input  logic [6:0]         fill_slot,
  input  logic               fill_zero,
  input  logic [63:0]        layer1_word,      // layer-1 bank read data
  input  logic [63:0]        layer2_word,      // layer-2 bank read data
  input  logic [2*PORTS-1:0] port_load,        // two copies per port
  input  logic [6*PORTS-1:0] port_row,         // ring row, one-hot
  input  logic [12*PORTS-1:0] port_column,     // column, one-hot
  input  logic [PORTS-1:0]   port_zero,
  input  logic [14*PORTS-1:0] port_from_bank,  // one copy per 4 bits of a port
  output logic [64*PORTS-1:0] port_words
);

  localparam int ROWS = 6;
  localparam int COLUMNS = 12;

  logic        data_valid;
  logic [6:0]  data_slot;
  logic [15:0] data_zero;          // one copy per 14 bits of a fill copy
  logic        write_valid;
  logic [6:0]  write_slot;
  logic [55:0] fill_word;
  logic [55:0] fill_data [4];      // one copy per 18 window words
  logic [55:0] bank_data;
  logic [55:0] word [ROWS*COLUMNS];
  logic [55:0] port_data [PORTS];
  logic [55:0] port_select [PORTS];
  logic        fill_clk;
  logic        data_clk;
  logic        port_clk;

  // Activations are never negative, so bit 7 of every byte is zero and is not stored.
  function automatic logic [55:0] pack(input logic [63:0] full);
    for (int b = 0; b < 8; b++)
      pack[7*b+:7] = full[8*b+:7];
  endfunction

  function automatic logic [63:0] unpack(input logic [55:0] packed_word);
    for (int b = 0; b < 8; b++)
      unpack[8*b+:8] = {1'b0, packed_word[7*b+:7]};
  endfunction

  // FILL PIPELINE
  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid | data_valid | write_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (fill_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      data_slot <= '0;
      data_zero <= '0;
      write_valid <= 1'b0;
      write_slot <= '0;
    end else begin
      data_valid <= fill_valid;
      data_slot <= fill_slot;
      data_zero <= {16{fill_zero}};
      write_valid <= data_valid;
      write_slot <= data_slot;
    end
  end

  assign fill_word = pack(layer1_word);

  always_ff @(posedge data_clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      for (int part = 0; part < 4; part++) begin
        if (data_zero[4*copy+part])
          fill_data[copy][14*part+:14] <= '0;
        else
          fill_data[copy][14*part+:14] <= fill_word[14*part+:14];
      end
    end
  end

  // WINDOW WORDS
  // Every word has its own gate, so a fill writes without a select in front of the flops.
  for (genvar a = 0; a < ROWS * COLUMNS; a++) begin : g_word
    logic        word_clk;
    logic [55:0] stored;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (write_valid & (write_slot == 7'(a))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= fill_data[a / 18];
    end

    assign word[a] = stored;
  end

  // PORTS
  assign bank_data = pack(layer2_word);

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      ((|port_load) | port_from_bank[0]),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (port_clk)
  );

  // The ring row and column come one-hot, so a word is picked by the AND of two lines. A binary slot
  // left the decode to synthesis, which at times fed 55 gates from one slot bit.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_select[p] = '0;
      for (int a = 0; a < ROWS * COLUMNS; a++) begin
        if (port_row[6*p+a/COLUMNS] && port_column[12*p+a%COLUMNS])
          port_select[p] = port_select[p] | word[a];
      end
    end
  end

  always_ff @(posedge port_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < 14; n++) begin
        if (port_from_bank[14*p+n])
          port_data[p][4*n+:4] <= bank_data[4*n+:4];
        else if (port_load[2*p+n/7] && port_zero[p])
          port_data[p][4*n+:4] <= '0;
        else if (port_load[2*p+n/7])
          port_data[p][4*n+:4] <= port_select[p][4*n+:4];
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign port_words[64*p+:64] = unpack(port_data[p]);
  end

endmodule
