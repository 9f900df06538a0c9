// Layer-3 partial sums of two data-qubit rows, drained row by row to the requantizer.
module partial_sum_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         select_valid,
  input  logic [1:0]   select_layer,
  input  logic [3:0]   select_row,
  input  logic [3:0]   select_column,
  input  logic [191:0] select_value,
  output logic         drain_valid,
  output logic [3:0]   drain_row,
  output logic [1:0]   drain_group,
  output logic [191:0] drain_value
);

  logic         load;
  logic         psb_valid;
  logic [3:0]   psb_row;
  logic [3:0]   psb_column;
  logic [191:0] psb_value;
  logic         psb_start;       // first site of its plaquette row
  logic [1:0]   psb_row_valid;   // qubit row y - 1 + h on the grid
  logic [10:0]  psb_column_hot [2];  // qubit column x - 1 + d
  logic         select_start;
  logic         last_site;
  logic         final_drain;
  logic         drain_load;
  logic [4:0]   next_drain_row;
  logic [1:0]   read_group [8];  // one copy per output
  logic [7:0]   read_slot;       // one copy per output
  logic [23:0]  entry   [2][11][2];
  logic         touched [2][11];   // written since the slot took its qubit row
  logic         target_slot   [2];
  logic         pick [2][2][2][11];  // adder h, d targets entry s, j
  logic [23:0]  sum      [2][2][2];
  logic [23:0]  slot_sum [2][2][2];
  logic         input_clk;
  logic         control_clk;

  function automatic logic [3:0] first_column(input logic [3:0] row);
    first_column = row[0] ? 4'd0 : 4'd1;
    if (row == 4'd0)
      first_column = 4'd2;
    if (row == 4'd11)
      first_column = 4'd1;
  endfunction

  assign load = select_valid & (select_layer == 2'd3);
  assign select_start = load & (select_column == first_column(select_row));
  assign last_site = psb_valid & (psb_row == 4'd11) & (psb_column == 4'd9);

  // TARGETS
  // Corner 2h + d of plaquette (y, x) is qubit (y - 1 + h, x - 1 + d), kept in slot (y - 1 + h) % 2.
  // Row and column are decoded when the site is loaded, so the adders see one-hot selects.
  assign target_slot[0] = ~psb_row[0];
  assign target_slot[1] = psb_row[0];

  always_comb begin
    for (int h = 0; h < 2; h++)
      for (int d = 0; d < 2; d++)
        for (int s = 0; s < 2; s++)
          for (int j = 0; j < 11; j++)
            pick[h][d][s][j] = psb_valid & psb_row_valid[h] & psb_column_hot[d][j] & (target_slot[h] == s[0]);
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
              if (pick[h][d][s][j] && touched[s][j] && !(h == 1 && psb_start))
                base = base | entry[s][j][f];
          sum[h][d][f] = base + psb_value[24*(2*(2*h+d)+f)+:24];
        end
      end
    end
    for (int s = 0; s < 2; s++)
      for (int d = 0; d < 2; d++)
        for (int f = 0; f < 2; f++)
          slot_sum[s][d][f] = (target_slot[1] == s[0]) ? sum[1][d][f] : sum[0][d][f];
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

  // DRAIN
  // The drain of qubit row y - 2 starts with the first site of plaquette row y and reads its slot
  // directly. Columns 4g and up are not rewritten before group g is read, because the sites of the
  // new row arrive one a cycle at most.
  assign drain_load = select_start | final_drain;
  assign next_drain_row = final_drain ? 5'd10 : 5'(select_row) - 5'd2;

  always_comb begin
    int column;
    for (int e = 0; e < 8; e++) begin
      column = 4 * int'(read_group[e]) + e / 2;
      drain_value[24*e+:24] = '0;
      if (column <= 10)
        drain_value[24*e+:24] = entry[read_slot[e]][column][e%2];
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
    .enable      (load | psb_valid | final_drain | drain_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (control_clk)
  );

  // INPUT
  always_ff @(posedge input_clk) begin
    logic [4:0] qubit_row;
    logic [4:0] qubit_column;
    if (reset) begin
      psb_row <= '0;
      psb_column <= '0;
      psb_start <= 1'b0;
      psb_row_valid <= '0;
      for (int d = 0; d < 2; d++)
        psb_column_hot[d] <= '0;
    end else begin
      psb_row <= select_row;
      psb_column <= select_column;
      psb_start <= select_start;
      for (int h = 0; h < 2; h++) begin
        qubit_row = 5'(select_row) + 5'(h) - 5'd1;
        psb_row_valid[h] <= qubit_row <= 5'd10;
      end
      for (int d = 0; d < 2; d++) begin
        qubit_column = 5'(select_column) + 5'(d) - 5'd1;
        for (int j = 0; j < 11; j++)
          psb_column_hot[d][j] <= qubit_column == 5'(j);
      end
    end
  end

  always_ff @(posedge input_clk) begin
    psb_value <= select_value;
  end

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (reset) begin
      psb_valid <= 1'b0;
      final_drain <= 1'b0;
      drain_valid <= 1'b0;
      drain_row <= '0;
      drain_group <= '0;
      read_slot <= '0;
      for (int e = 0; e < 8; e++)
        read_group[e] <= '0;
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < 11; j++)
          touched[s][j] <= 1'b0;
    end else begin
      psb_valid <= load;
      final_drain <= last_site;
      if (drain_load) begin
        drain_valid <= (next_drain_row <= 5'd10);
        drain_row <= next_drain_row[3:0];
        drain_group <= '0;
        read_slot <= {8{~final_drain & select_row[0]}};
        for (int e = 0; e < 8; e++)
          read_group[e] <= '0;
      end else if (drain_valid) begin
        drain_valid <= drain_group != 2'd2;
        drain_group <= drain_group + 2'd1;
        for (int e = 0; e < 8; e++)
          read_group[e] <= drain_group + 2'd1;
      end
      for (int s = 0; s < 2; s++) begin
        for (int j = 0; j < 11; j++) begin
          if (psb_valid && psb_start && psb_row[0] == s[0])
            touched[s][j] <= 1'b0;
          for (int h = 0; h < 2; h++)
            for (int d = 0; d < 2; d++)
              if (pick[h][d][s][j])
                touched[s][j] <= 1'b1;
        end
      end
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
      assert (!(select_start && final_drain)) else $error("row drain and final drain in one cycle");
  end

endmodule
