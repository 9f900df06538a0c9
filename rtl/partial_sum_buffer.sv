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
  logic         row_start;
  logic         last_site;
  logic         final_drain;
  logic         drain_load;
  logic         drain_slot;
  logic [4:0]   next_drain_row;
  logic [23:0]  entry      [2][11][2];
  logic [23:0]  entry_next [2][11][2];
  logic [23:0]  drained    [11][2];
  logic         input_clk;
  logic         entry_clk;
  logic         control_clk;
  logic         drained_clk;

  assign load = select_valid & (select_layer == 2'd3);

  // ROW START
  always_comb begin
    logic [3:0] first_column;
    first_column = psb_row[0] ? 4'd0 : 4'd1;
    if (psb_row == 4'd0)
      first_column = 4'd2;
    if (psb_row == 4'd11)
      first_column = 4'd1;
    row_start = psb_valid & (psb_column == first_column);
  end

  assign last_site = psb_valid & (psb_row == 4'd11) & (psb_column == 4'd9);

  // ACCUMULATE
  // Corner p of plaquette (y, x) is qubit (y - 1 + p / 2, x - 1 + p % 2); qubit row i lives in slot i % 2.
  always_comb begin
    logic [4:0]  qubit_row;
    logic [4:0]  qubit_column;
    logic [23:0] contribution;
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 11; j++) begin
        for (int f = 0; f < 2; f++) begin
          contribution = '0;
          for (int p = 0; p < 4; p++) begin
            qubit_row = 5'(psb_row) + 5'(p / 2) - 5'd1;
            qubit_column = 5'(psb_column) + 5'(p % 2) - 5'd1;
            if (qubit_row <= 5'd10 && qubit_column == 5'(j) && qubit_row[0] == s[0])
              contribution = psb_value[24*(2*p+f)+:24];
          end
          if (row_start && psb_row[0] == s[0])
            entry_next[s][j][f] = contribution;
          else
            entry_next[s][j][f] = entry[s][j][f] + contribution;
        end
      end
    end
  end

  // DRAIN
  // The first site of plaquette row y completes qubit row y - 2; row 10 completes after the last site.
  assign drain_load = row_start | final_drain;
  assign drain_slot = final_drain ? 1'b0 : psb_row[0];
  assign next_drain_row = final_drain ? 5'd10 : 5'(psb_row) - 5'd2;

  always_comb begin
    int column;
    for (int e = 0; e < 8; e++) begin
      column = 4 * int'(drain_group) + e / 2;
      drain_value[24*e+:24] = '0;
      if (column <= 10)
        drain_value[24*e+:24] = drained[column][e%2];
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

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (psb_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (entry_clk)
  );

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (load | psb_valid | final_drain | drain_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (control_clk)
  );

  clock_gate u_drained_gate (
    .clk         (clk),
    .enable      (drain_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (drained_clk)
  );

  // INPUT
  always_ff @(posedge input_clk) begin
    if (reset) begin
      psb_row <= '0;
      psb_column <= '0;
    end else begin
      psb_row <= select_row;
      psb_column <= select_column;
    end
  end

  always_ff @(posedge input_clk) begin
    psb_value <= select_value;
  end

  // ENTRIES
  always_ff @(posedge entry_clk) begin
    entry <= entry_next;
  end

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (reset) begin
      psb_valid <= 1'b0;
      final_drain <= 1'b0;
      drain_valid <= 1'b0;
      drain_row <= '0;
      drain_group <= '0;
    end else begin
      psb_valid <= load;
      final_drain <= last_site;
      if (drain_load) begin
        drain_valid <= (next_drain_row <= 5'd10);
        drain_row <= next_drain_row[3:0];
        drain_group <= '0;
      end else if (drain_valid) begin
        drain_valid <= drain_group != 2'd2;
        drain_group <= drain_group + 2'd1;
      end
    end
  end

  always_ff @(posedge drained_clk) begin
    for (int j = 0; j < 11; j++)
      for (int f = 0; f < 2; f++)
        drained[j][f] <= entry[drain_slot][j][f];
  end

endmodule
