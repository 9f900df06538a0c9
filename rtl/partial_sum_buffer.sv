// Layer-3 partial sums of two data-qubit rows, each qubit sent to the requantizer with its last partial.
module partial_sum_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         select_valid,
  input  logic [1:0]   select_layer,
  input  logic [3:0]   select_row,
  input  logic [3:0]   select_column,
  input  logic [7:0]   select_stamp,
  input  logic [191:0] select_value,
  output logic         drain_valid,
  output logic [31:0]  drain_select,    // copies of drain_valid, four per select
  output logic [1:0]   drain_present,
  output logic [13:0]  drain_qubit,     // two qubit indices
  output logic         drain_last,
  output logic [7:0]   drain_stamp,
  output logic [95:0]  drain_value      // qubit q, flip f at 24 (2q + f)
);

  logic         load;
  logic         psb_valid;
  logic [191:0] psb_value;
  logic [7:0]   psb_stamp;
  logic         psb_start;           // first site of its plaquette row
  logic [1:0]   psb_clear;           // slot s takes a new qubit row
  logic         psb_target [2][2];   // adder h writes slot s
  logic         psb_read   [2][2][2];  // adder h, d reads slot s
  logic [31:0]  psb_high;            // copies of the slot select, four per entry input
  logic [10:0]  psb_column_hot [2];  // qubit column x - 1 + d
  logic [10:0]  psb_column_read [2]; // copy for the entry reads
  logic [7:0]   psb_second_high;     // second qubit comes from adder h = 1, four copies per flip
  logic [1:0]   psb_present;
  logic [13:0]  psb_qubit;
  logic         psb_last;
  logic         select_start;
  logic         second_middle;
  logic         second_corner;
  logic         pick  [2][2][2][11];  // adder h, d targets entry s, j
  logic         taken [2][2][2][11];  // adder h, d adds entry s, j
  logic [23:0]  entry   [2][11][2];
  logic         touched [2][11];      // written since the slot took its qubit row
  logic [23:0]  sum      [2][2][2];
  logic [23:0]  slot_sum [2][2][2];
  logic         input_clk;
  logic         control_clk;
  logic         drain_clk;

  function automatic logic [3:0] first_column(input logic [3:0] row);
    first_column = row[0] ? 4'd0 : 4'd1;
    if (row == 4'd0)
      first_column = 4'd2;
    if (row == 4'd11)
      first_column = 4'd1;
  endfunction

  assign load = select_valid & (select_layer == 2'd3);
  assign select_start = load & (select_column == first_column(select_row));

  // COMPLETION
  // Site (y, x) is the last contributor of qubit (y - 1, x - 1). It also completes qubit (y - 1, x)
  // when (y, x + 1) is no stabilizer, and site (10, 11) completes qubit (10, 10).
  assign second_middle = (select_row == 4'd11) | (select_row[0] & (select_column == 4'd10));
  assign second_corner = (select_row == 4'd10) & (select_column == 4'd11);

  // TARGETS
  // Corner 2h + d of plaquette (y, x) is qubit (y - 1 + h, x - 1 + d), kept in slot (y - 1 + h) % 2.
  always_comb begin
    for (int h = 0; h < 2; h++)
      for (int d = 0; d < 2; d++)
        for (int s = 0; s < 2; s++)
          for (int j = 0; j < 11; j++) begin
            pick[h][d][s][j] = psb_target[h][s] & psb_column_hot[d][j];
            taken[h][d][s][j] = psb_read[h][d][s] & psb_column_read[d][j] & touched[s][j];
          end
  end

  // SHARED ADDERS
  // A slot that took a new qubit row keeps its old sums, so an entry counts as zero until its first write.
  always_comb begin
    logic [23:0] base;
    for (int h = 0; h < 2; h++) begin
      for (int d = 0; d < 2; d++) begin
        for (int f = 0; f < 2; f++) begin
          base = '0;
          for (int s = 0; s < 2; s++)
            for (int j = 0; j < 11; j++)
              if (taken[h][d][s][j])
                base = base | entry[s][j][f];
          sum[h][d][f] = base + psb_value[24*(2*(2*h+d)+f)+:24];
        end
      end
    end
    for (int s = 0; s < 2; s++)
      for (int d = 0; d < 2; d++)
        for (int f = 0; f < 2; f++)
          for (int g = 0; g < 4; g++)
            slot_sum[s][d][f][6*g+:6] = psb_high[4*(4*s+2*d+f)+g] ? sum[1][d][f][6*g+:6] : sum[0][d][f][6*g+:6];
  end

  // ENTRIES
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar j = 0; j < 11; j++) begin : g_column
      logic        write_low;
      logic        write_high;
      logic        entry_clk;
      logic [23:0] stored [2];

      assign write_low = pick[0][0][s][j] | pick[1][0][s][j];
      assign write_high = pick[0][1][s][j] | pick[1][1][s][j];

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_low | write_high),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        for (int f = 0; f < 2; f++)
          stored[f] <= write_high ? slot_sum[s][1][f] : slot_sum[s][0][f];
      end

      assign entry[s][j] = stored;
    end
  end

  // CLOCK GATES
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (input_clk)
  );

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (load | psb_valid | drain_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (control_clk)
  );

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (psb_valid & (psb_present != 2'd0)),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (drain_clk)
  );

  // INPUT
  always_ff @(posedge input_clk) begin
    logic [4:0] qubit_row;
    logic [4:0] qubit_column;
    logic [3:0] slot_row;
    if (reset) begin
      psb_start <= 1'b0;
      psb_clear <= '0;
      psb_high <= '0;
      psb_second_high <= '0;
      psb_present <= '0;
      psb_qubit <= '0;
      psb_last <= 1'b0;
      for (int h = 0; h < 2; h++)
        for (int d = 0; d < 2; d++)
          for (int s = 0; s < 2; s++)
            psb_read[h][d][s] <= 1'b0;
      for (int d = 0; d < 2; d++) begin
        psb_column_hot[d] <= '0;
        psb_column_read[d] <= '0;
      end
    end else begin
      psb_start <= select_start;
      psb_clear <= {select_start & select_row[0], select_start & ~select_row[0]};
      psb_high <= {{16{select_row[0]}}, {16{~select_row[0]}}};
      psb_second_high <= {8{second_corner}};
      psb_last <= (select_row == 4'd11) & (select_column == 4'd9);
      for (int h = 0; h < 2; h++) begin
        qubit_row = 5'(select_row) + 5'(h) - 5'd1;
        for (int d = 0; d < 2; d++)
          for (int s = 0; s < 2; s++)
            psb_read[h][d][s] <= (qubit_row <= 5'd10) & (qubit_row[0] == s[0]) & !(h == 1 && select_start);
      end
      for (int d = 0; d < 2; d++) begin
        qubit_column = 5'(select_column) + 5'(d) - 5'd1;
        for (int j = 0; j < 11; j++) begin
          psb_column_hot[d][j] <= qubit_column == 5'(j);
          psb_column_read[d][j] <= qubit_column == 5'(j);
        end
      end
      slot_row = select_row - 4'd1;
      psb_present[0] <= (select_row != 4'd0) & (select_column != 4'd0);
      psb_present[1] <= ((select_row != 4'd0) & second_middle) | second_corner;
      psb_qubit[6:0] <= 7'(11 * int'(slot_row) + int'(select_column) - 1);
      psb_qubit[13:7] <= second_corner ? 7'd120 : 7'(11 * int'(slot_row) + int'(select_column));
    end
  end

  always_ff @(posedge input_clk) begin
    psb_value <= select_value;
    psb_stamp <= select_stamp;
  end

  // CONTROL
  // The adder targets are cleared between sites, so that a stale target never writes an entry.
  always_ff @(posedge control_clk) begin
    logic [4:0] qubit_row;
    if (reset) begin
      psb_valid <= 1'b0;
      for (int h = 0; h < 2; h++)
        for (int s = 0; s < 2; s++)
          psb_target[h][s] <= 1'b0;
      drain_valid <= 1'b0;
      drain_select <= '0;
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < 11; j++)
          touched[s][j] <= 1'b0;
    end else begin
      psb_valid <= load;
      for (int h = 0; h < 2; h++) begin
        qubit_row = 5'(select_row) + 5'(h) - 5'd1;
        for (int s = 0; s < 2; s++)
          psb_target[h][s] <= load & (qubit_row <= 5'd10) & (qubit_row[0] == s[0]);
      end
      drain_valid <= psb_valid & (psb_present != 2'd0);
      drain_select <= {32{psb_valid & (psb_present != 2'd0)}};
      for (int s = 0; s < 2; s++) begin
        for (int j = 0; j < 11; j++) begin
          if (psb_valid && psb_clear[s])
            touched[s][j] <= 1'b0;
          for (int h = 0; h < 2; h++)
            for (int d = 0; d < 2; d++)
              if (pick[h][d][s][j])
                touched[s][j] <= 1'b1;
        end
      end
    end
  end

  // DRAIN
  always_ff @(posedge drain_clk) begin
    if (reset) begin
      drain_present <= '0;
      drain_qubit <= '0;
      drain_last <= 1'b0;
    end else begin
      drain_present <= psb_present;
      drain_qubit <= psb_qubit;
      drain_last <= psb_last;
    end
  end

  always_ff @(posedge drain_clk) begin
    drain_stamp <= psb_stamp;
    for (int f = 0; f < 2; f++) begin
      drain_value[24*f+:24] <= sum[0][0][f];
      for (int g = 0; g < 4; g++)
        drain_value[24*(2+f)+6*g+:6] <= psb_second_high[4*f+g] ? sum[1][0][f][6*g+:6] : sum[0][1][f][6*g+:6];
    end
  end

endmodule
