// Edge slots of one decoding-graph node: edge-store words, nibbles and far ends.
module uf_graph #(
  parameter int Z_TYPE = 0
) (
  input  logic [10:0]     node,           // {round, stabilizer}
  output logic [3:0][7:0] word_address,   // spatial low, spatial high, time down, time up
  output logic [3:0]      word_needed,
  output logic [5:0]      slot_present,   // corners 0 to 3, time down, time up
  output logic [5:0][1:0] slot_word,
  output logic [5:0][3:0] slot_nibble,
  output logic [5:0][10:0] slot_far,
  output logic [5:0]      slot_commit,    // flip changes the mask (corners) or the carry (time)
  output logic [3:0][6:0] corner_qubit
);

  // GEOMETRY TABLES
  function automatic logic is_stabilizer(input int y, input int x);
    logic interior;
    logic side;
    if (y < 0 || y > 11 || x < 0 || x > 11) begin
      return 1'b0;
    end
    if (((y + x) % 2) != Z_TYPE) begin
      return 1'b0;
    end
    interior = (y >= 1) && (y <= 10) && (x >= 1) && (x <= 10);
    if (Z_TYPE == 0) begin
      side = ((y == 0) || (y == 11)) && (x >= 1) && (x <= 10);
    end else begin
      side = ((x == 0) || (x == 11)) && (y >= 1) && (y <= 10);
    end
    return interior || side;
  endfunction

  function automatic int stabilizer_index(input int y, input int x);
    int count;
    count = 0;
    for (int py = 0; py < 12; py++) begin
      for (int px = 0; px < 12; px++) begin
        if (py == y && px == x) begin
          return count;
        end
        if (is_stabilizer(py, px)) begin
          count++;
        end
      end
    end
    return 0;
  endfunction

  // per stabilizer and corner: {present, boundary, far stabilizer[5:0], qubit[6:0]}, padded to 64 stabilizers
  // A boundary corner holds far stabilizer 63, so that its far end needs no select.
  function automatic logic [64*4*15-1:0] corner_table();
    logic [64*4*15-1:0] table_bits;
    int s;
    int i;
    int j;
    int far_y;
    int far_x;
    table_bits = '0;
    s = 0;
    for (int y = 0; y < 12; y++) begin
      for (int x = 0; x < 12; x++) begin
        if (is_stabilizer(y, x)) begin
          for (int p = 0; p < 4; p++) begin
            i = y - 1 + p / 2;
            j = x - 1 + p % 2;
            if (i >= 0 && i <= 10 && j >= 0 && j <= 10) begin
              far_y = y - 1 + 2 * (p / 2);
              far_x = x - 1 + 2 * (p % 2);
              table_bits[(4 * s + p) * 15 + 14] = 1'b1;
              table_bits[(4 * s + p) * 15 + 7 +: 7] = is_stabilizer(far_y, far_x) ? 7'(stabilizer_index(far_y, far_x)) : 7'h7f;
              table_bits[(4 * s + p) * 15 +: 7] = 7'(11 * i + j);
            end
          end
          s++;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [64*4*15-1:0] CORNERS = corner_table();

  // per stabilizer: {second word needed, corner in the second word[3:0], second word[2:0], first word[2:0]}
  function automatic logic [64*11-1:0] word_table();
    logic [64*11-1:0] table_bits;
    logic [59:0]      row;
    logic [2:0]       low;
    logic [3:0]       high;
    table_bits = '0;
    for (int s = 0; s < 64; s++) begin
      row = CORNERS[s * 60 +: 60];
      low = 3'd7;
      for (int p = 3; p >= 0; p--) begin
        if (row[p * 15 + 14]) begin
          low = row[p * 15 + 4 +: 3];
        end
      end
      for (int p = 0; p < 4; p++) begin
        high[p] = row[p * 15 + 4 +: 3] != low;
      end
      table_bits[s * 11 +: 3] = low;
      table_bits[s * 11 + 3 +: 3] = low + 3'd1;
      table_bits[s * 11 + 6 +: 4] = high;
      table_bits[s * 11 + 10] = |(high & {row[59], row[44], row[29], row[14]});
    end
    return table_bits;
  endfunction

  localparam logic [64*11-1:0] WORDS = word_table();

  // per round: 60 * (round + shift) plus the 176-word offset of the time edges, in nibbles
  function automatic logic [32*12-1:0] time_table(input int shift);
    logic [32*12-1:0] table_bits;
    for (int t = 0; t < 32; t++) begin
      table_bits[t * 12 +: 12] = 12'(16 * 176 + 60 * (t + shift));
    end
    return table_bits;
  endfunction

  localparam logic [32*12-1:0] TIME_UP = time_table(0);
  localparam logic [32*12-1:0] TIME_DOWN = time_table(-1);

  // SLOT DECODE
  logic [4:0]  round;
  logic [5:0]  stabilizer;
  logic [59:0] corners;
  logic [10:0] words;
  logic [2:0]  low_word;
  logic [11:0] time_up_base;
  logic [11:0] time_down_base;
  logic [11:0] time_down_index;
  logic [11:0] time_up_index;
  logic [3:0]  corner_high;

  assign round = node[10:6];
  assign stabilizer = node[5:0];
  assign corners = CORNERS[stabilizer * 60 +: 60];
  assign words = WORDS[stabilizer * 11 +: 11];
  assign low_word = words[2:0];
  assign corner_high = words[9:6];

  // Both sums come from a table, so that no adder follows another.
  assign time_up_base = TIME_UP[round * 12 +: 12];
  assign time_down_base = TIME_DOWN[round * 12 +: 12];
  assign time_up_index = time_up_base + {6'd0, stabilizer};
  assign time_down_index = time_down_base + {6'd0, stabilizer};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      corner_qubit[p] = corners[p * 15 +: 7];
      slot_present[p] = corners[p * 15 + 14];
      slot_word[p] = {1'b0, corner_high[p]};
      slot_nibble[p] = corners[p * 15 +: 4];
      slot_far[p] = {round | {5{corners[p * 15 + 13]}}, corners[p * 15 + 7 +: 6]};
      slot_commit[p] = round <= 5'd10;
    end
  end

  assign slot_present[4] = round != 5'd0;
  assign slot_word[4] = 2'd2;
  assign slot_nibble[4] = time_down_index[3:0];
  assign slot_far[4] = {round - 5'd1, stabilizer};
  assign slot_commit[4] = round == 5'd11;

  assign slot_present[5] = round != 5'd21;
  assign slot_word[5] = 2'd3;
  assign slot_nibble[5] = time_up_index[3:0];
  assign slot_far[5] = {round + 5'd1, stabilizer};
  assign slot_commit[5] = round == 5'd10;

  assign word_address[0] = {round, low_word};
  assign word_address[1] = {round, words[5:3]};
  assign word_address[2] = time_down_index[11:4];
  assign word_address[3] = time_up_index[11:4];
  assign word_needed[0] = 1'b1;
  assign word_needed[1] = words[10];
  assign word_needed[2] = slot_present[4];
  assign word_needed[3] = slot_present[5];

endmodule
