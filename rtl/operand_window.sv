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
  input  logic [PORTS-1:0]   port_load,
  input  logic [7*PORTS-1:0] port_slot,
  input  logic [PORTS-1:0]   port_zero,
  input  logic               port_from_bank,
  output logic [64*PORTS-1:0] port_words
);

  localparam int ROWS = 6;
  localparam int COLUMNS = 12;

  logic        data_valid;
  logic [6:0]  data_slot;
  logic        data_zero;
  logic        write_valid;
  logic [6:0]  write_slot;
  logic [55:0] fill_data;
  logic [55:0] word [ROWS*COLUMNS];
  logic [55:0] port_data [PORTS];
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
      data_zero <= 1'b0;
      write_valid <= 1'b0;
      write_slot <= '0;
    end else begin
      data_valid <= fill_valid;
      data_slot <= fill_slot;
      data_zero <= fill_zero;
      write_valid <= data_valid;
      write_slot <= data_slot;
    end
  end

  always_ff @(posedge data_clk) begin
    if (data_zero)
      fill_data <= '0;
    else
      fill_data <= pack(layer1_word);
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
      stored <= fill_data;
    end

    assign word[a] = stored;
  end

  // PORTS
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      ((|port_load) | port_from_bank),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (port_from_bank)
        port_data[p] <= pack(layer2_word);
      else if (port_load[p] && port_zero[p])
        port_data[p] <= '0;
      else if (port_load[p])
        port_data[p] <= word[port_slot[7*p+:7]];
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign port_words[64*p+:64] = unpack(port_data[p]);
  end

endmodule
