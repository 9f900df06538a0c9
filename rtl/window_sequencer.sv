// Window fill, window port selects and layer-2 bank reads, timed from the layer cycle count.
module window_sequencer #(
  parameter int LANE_SITES = 12,
  parameter int PORTS = (LANE_SITES + 7) / 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               fill_start,       // cycle before the last of layer 1
  input  logic               layer2_run,
  input  logic               layer3_run,
  input  logic [10:0]        layer_cycle,
  output logic               fill_valid,
  output logic               fill_read,
  output logic [6:0]         fill_address,
  output logic [6:0]         fill_slot,
  output logic               fill_zero,
  output logic [2*PORTS-1:0] port_load,        // two copies per port
  output logic [6*PORTS-1:0] port_row,         // ring row, one-hot
  output logic [12*PORTS-1:0] port_column,     // column, one-hot
  output logic [PORTS-1:0]   port_zero,
  output logic               layer3_read,
  output logic [6:0]         layer3_address,
  output logic [14*PORTS-1:0] port_from_bank   // one copy per 4 bits of a port
);

  localparam int PASSES = (120 + LANE_SITES - 1) / LANE_SITES;
  localparam int LAYER3_LENGTH = LANE_SITES > 8 ? LANE_SITES : 8;

  // GEOMETRY
  function automatic logic [3:0] site_row(input logic [6:0] index);
    if (index < 7'd5)
      return 4'd0;
    if (index >= 7'd115)
      return 4'd11;
    return 4'(7'd1 + (index - 7'd5) / 7'd11);
  endfunction

  // Rows are found by comparing against the first index of every row at once, which is shallower
  // than a division by the row length.
  function automatic logic [7:0] site_place(input logic [6:0] index);
    logic [6:0] first;
    logic [6:0] next;
    logic [6:0] offset;
    logic [3:0] column;
    site_place = '0;
    for (int row = 0; row < 12; row++) begin
      first = row == 0 ? 7'd0 : 7'(5 + 11 * (row - 1));
      next = 7'(5 + 11 * row);
      offset = index - first;
      column = 4'(offset) + ((row % 2 == 0) ? 4'd1 : 4'd0);
      if (row == 0)
        column = 4'(7'd2 + 7'd2 * offset);
      if (row == 11)
        column = 4'(7'd1 + 7'd2 * offset);
      if (index >= first && (row == 11 || index < next))
        site_place = site_place | {4'(row), column};
    end
  endfunction

  function automatic logic is_stabilizer(input logic [3:0] row, input logic [3:0] column);
    if (row >= 4'd1 && row <= 4'd10)
      return column <= 4'd11 && (column != (row[0] ? 4'd11 : 4'd0));
    return column >= 4'd1 && column <= 4'd10 && (row[0] == column[0]);
  endfunction

  function automatic logic [6:0] site_index(input logic [3:0] row, input logic [3:0] column);
    if (row == 4'd0)
      return 7'(column - 4'd2) >> 1;
    if (row == 4'd11)
      return 7'd115 + (7'(column - 4'd1) >> 1);
    return 7'd5 + 7'd11 * 7'(row - 4'd1) + 7'(column) - (row[0] ? 7'd0 : 7'd1);
  endfunction

  function automatic logic [3:0] fill_limit(input logic [7:0] last_index);
    logic [3:0] row;
    row = site_row(last_index > 8'd119 ? 7'd119 : last_index[6:0]);
    return row == 4'd11 ? 4'd11 : row + 4'd1;
  endfunction

  // CLOCK GATE
  logic fill_active;
  logic raise;
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (control_clk)
  );

  // FILL TARGET
  // The rows of pass n + 1 are filled from cycle 3 + S + 72 n of layer 2 on.
  logic [6:0] raise_timer;
  logic [4:0] raise_pass;
  logic [7:0] raise_last;
  logic [3:0] fill_row;
  logic [3:0] fill_row_copy;    // for the fill address
  logic [3:0] fill_column;
  logic [3:0] fill_target;

  assign raise = layer2_run & (raise_timer == 7'd0) & (raise_pass < 5'(PASSES - 1));
  assign fill_active = (fill_row <= fill_target) & (fill_row < 4'd12);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      raise_timer <= '0;
      raise_pass <= '0;
      raise_last <= '0;
      fill_row <= 4'd12;
      fill_row_copy <= 4'd12;
      fill_column <= '0;
      fill_target <= '0;
    end else begin
      if (fill_start) begin
        raise_last <= 8'(2 * LANE_SITES - 1);
        raise_pass <= '0;
      end else if (raise) begin
        raise_last <= raise_last + 8'(LANE_SITES);
        raise_pass <= raise_pass + 5'd1;
      end
      if (layer2_run && layer_cycle == 11'd0)
        raise_timer <= 7'(LANE_SITES);
      else if (raise_timer == 7'd0)
        raise_timer <= 7'd71;
      else
        raise_timer <= raise_timer - 7'd1;
      if (fill_start) begin
        fill_row <= '0;
        fill_row_copy <= '0;
        fill_column <= '0;
        fill_target <= fill_limit(8'(LANE_SITES - 1));
      end else begin
        if (raise)
          fill_target <= fill_limit(raise_last);
        if (fill_active && fill_column == 4'd11) begin
          fill_row <= fill_row + 4'd1;
          fill_row_copy <= fill_row + 4'd1;
          fill_column <= '0;
        end else if (fill_active) begin
          fill_column <= fill_column + 4'd1;
        end
      end
    end
  end

  // FILL ADDRESS
  always_ff @(posedge control_clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
      fill_read <= 1'b0;
      fill_address <= '0;
      fill_slot <= '0;
      fill_zero <= 1'b0;
    end else begin
      fill_valid <= fill_active;
      fill_read <= fill_active & is_stabilizer(fill_row_copy, fill_column);
      fill_address <= site_index(fill_row_copy, fill_column);
      fill_slot <= 7'd12 * 7'(fill_row_copy % 4'd6) + 7'(fill_column);
      fill_zero <= ~is_stabilizer(fill_row_copy, fill_column);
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

  // PORTS
  // Port p serves sites 8p to 8p + 7; its count at layer-2 cycle m is for the site's k = 0 cycle m + 3.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic       start;
    logic       run;
    logic [2:0] offset;
    logic [3:0] tap;
    logic [4:0] pass;
    logic [6:0] base;
    logic [6:0] index;    // base + 8p + offset, 8p while idle
    logic       now_run;
    logic [2:0] now_offset;
    logic [3:0] now_tap;
    logic [4:0] now_pass;
    logic [6:0] now_base;
    logic       finish;
    logic [2:0] next_offset;
    logic [3:0] next_tap;
    logic [4:0] next_pass;
    logic [6:0] next_base;
    logic       index_valid;
    logic [3:0] index_row;
    logic [3:0] index_column;
    logic [3:0] index_tap;
    logic [4:0] tap_row;
    logic [4:0] row;
    logic [4:0] column;
    logic [1:0] load;             // one copy per half of the port register
    logic [5:0] row_hot;
    logic [11:0] column_hot;
    logic       zero;

    assign start = layer2_run & (layer_cycle == 11'(8 * p));
    assign now_run = start | run;
    assign now_offset = start ? 3'd0 : offset;
    assign now_tap = start ? 4'd0 : tap;
    assign now_pass = start ? 5'd0 : pass;
    assign now_base = start ? 7'd0 : base;

    assign tap_row = index_tap >= 4'd6 ? 5'd2 : (index_tap >= 4'd3 ? 5'd1 : 5'd0);
    assign row = 5'(index_row) + tap_row - 5'd1;
    assign column = 5'(index_column) + 5'(index_tap) - 5'd3 * tap_row - 5'd1;

    // COUNT
    // The counters return to zero at the end of a run, so the index register already holds the first
    // index when the run starts and the site decode below needs no start select.
    assign finish = (now_offset == 3'd7) & (now_tap == 4'd8) & (now_pass == 5'(PASSES - 1));

    always_comb begin
      next_offset = now_offset + 3'd1;
      next_tap = now_tap;
      next_pass = now_pass;
      next_base = now_base;
      if (now_offset == 3'd7) begin
        next_tap = now_tap + 4'd1;
        if (now_tap == 4'd8) begin
          next_tap = '0;
          next_pass = now_pass + 5'd1;
          next_base = now_base + 7'(LANE_SITES);
        end
      end
      if (finish) begin
        next_pass = '0;
        next_base = '0;
      end
    end

    always_ff @(posedge control_clk) begin
      if (reset) begin
        run <= 1'b0;
        offset <= '0;
        tap <= '0;
        pass <= '0;
        base <= '0;
        index <= 7'(8 * p);
        index_valid <= 1'b0;
        index_row <= '0;
        index_column <= '0;
        index_tap <= '0;
        load <= '0;
        row_hot <= '0;
        column_hot <= '0;
        zero <= 1'b0;
      end else begin
        run <= now_run & ~finish;
        if (now_run) begin
          offset <= next_offset;
          tap <= next_tap;
          pass <= next_pass;
          base <= next_base;
          index <= next_base + 7'(8 * p) + 7'(next_offset);
        end

        // site coordinates
        index_valid <= now_run & (8 * p + int'(now_offset) < LANE_SITES) & (index < 7'd120);
        {index_row, index_column} <= site_place(index);
        index_tap <= now_tap;

        // window word, as one-hot ring row and column
        load <= {2{index_valid}};
        zero <= ~index_valid | (row > 5'd11) | (column > 5'd11) | ~is_stabilizer(row[3:0], column[3:0]);
        row_hot <= 6'd1 << (row % 5'd6);
        column_hot <= 12'd1 << column;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_on && !reset)
        assert (!(start && run)) else $error("window port %0d restarted while running", p);
    end

    assign port_load[2*p+:2] = load;
    assign port_row[6*p+:6] = row_hot;
    assign port_column[12*p+:12] = column_hot;
    assign port_zero[p] = zero;
  end

  // LAYER-2 BANK READS
  // Site k of layer-3 pass n loads its own word at cycle 3 + n L + k.
  logic       read_start;
  logic       read_run;
  logic [4:0] read_offset;
  logic [4:0] read_pass;
  logic [6:0] read_base;
  logic       now_read_run;
  logic [4:0] now_read_offset;
  logic [4:0] now_read_pass;
  logic [6:0] now_read_base;

  assign read_start = layer3_run & (layer_cycle == 11'd0);
  assign now_read_run = read_start | read_run;
  assign now_read_offset = read_start ? 5'd0 : read_offset;
  assign now_read_pass = read_start ? 5'd0 : read_pass;
  assign now_read_base = read_start ? 7'd0 : read_base;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      read_run <= 1'b0;
      read_offset <= '0;
      read_pass <= '0;
      read_base <= '0;
      layer3_read <= 1'b0;
      layer3_address <= '0;
      port_from_bank <= '0;
    end else begin
      read_run <= now_read_run & ~((now_read_offset == 5'(LAYER3_LENGTH - 1)) & (now_read_pass == 5'(PASSES - 1)));
      read_offset <= now_read_offset + 5'd1;
      read_pass <= now_read_pass;
      read_base <= now_read_base;
      if (now_read_offset == 5'(LAYER3_LENGTH - 1)) begin
        read_offset <= '0;
        read_pass <= now_read_pass + 5'd1;
        read_base <= now_read_base + 7'(LANE_SITES);
      end
      layer3_read <= now_read_run & (int'(now_read_offset) < LANE_SITES) & (int'(now_read_base) + int'(now_read_offset) < 120);
      layer3_address <= now_read_base + 7'(now_read_offset);
      port_from_bank <= {14*PORTS{layer3_read}};
    end
  end

endmodule
