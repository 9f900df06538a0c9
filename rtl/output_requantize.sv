// Shared requantizer: bias, shift, rounding and saturation of eight outputs a cycle.
module output_requantize (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         select_valid,
  input  logic [1:0]   select_layer,
  input  logic [3:0]   select_stamp,
  input  logic [191:0] select_value,
  input  logic         drain_valid,
  input  logic [3:0]   drain_row,
  input  logic [1:0]   drain_group,
  input  logic [191:0] drain_value,
  input  logic [431:0] biases,          // 18 x INT24, contract order
  input  logic [14:0]  shifts,          // layer 3, 2, 1
  input  logic [3:0]   stamp,
  input  logic         write_restart,
  input  logic         flips_enable,
  output logic         wr_layer1,
  output logic         wr_layer2,
  output logic [6:0]   wr_address,
  output logic [63:0]  wr_data,
  output logic [120:0] flips_x,
  output logic [120:0] flips_z,
  output logic         round_done
);

  localparam logic [1:0] KIND_LAYER1 = 2'd1;
  localparam logic [1:0] KIND_LAYER2 = 2'd2;
  localparam logic [1:0] KIND_FLIPS = 2'd3;

  logic         site_load;
  logic         rq1_load;
  logic [1:0]   load_kind;
  logic [191:0] biased;
  logic         rq1_valid;
  logic [1:0]   rq1_kind;
  logic [191:0] rq1_value;
  logic [4:0]   rq1_shift;
  logic [3:0]   rq1_stamp;
  logic [3:0]   rq1_row;
  logic [1:0]   rq1_group;
  logic [55:0]  shifted_low;
  logic [7:0]   shifted_large;
  logic [7:0]   shifted_negative;
  logic [7:0]   round_up;
  logic         rq2_valid;
  logic [1:0]   rq2_kind;
  logic [55:0]  rq2_low;         // bits 6:0 of the shifted value
  logic [7:0]   rq2_large;       // bits 22:7 not all zero
  logic [7:0]   rq2_negative;
  logic [7:0]   rq2_round_up;
  logic [3:0]   rq2_stamp;
  logic [3:0]   rq2_row;
  logic [1:0]   rq2_group;
  logic [63:0]  packed_bytes;
  logic [7:0]   positive;
  logic         wr_write;
  logic         flip_write;
  logic [3:0]   wr_stamp;
  logic         control_clk;
  logic         rq1_clk;
  logic         rq2_clk;
  logic         wr_clk;
  logic         flips_clk;
  logic [3:0]   latency;

  // RQ1 BIAS
  assign site_load = select_valid & (select_layer != 2'd3);
  assign rq1_load = site_load | drain_valid;
  assign load_kind = drain_valid ? KIND_FLIPS : select_layer;

  always_comb begin
    logic [23:0] operand;
    logic [23:0] bias;
    for (int e = 0; e < 8; e++) begin
      operand = drain_valid ? drain_value[24*e+:24] : select_value[24*e+:24];
      bias = biases[24*e+:24];
      if (select_layer == 2'd2)
        bias = biases[24*(8+e)+:24];
      if (drain_valid)
        bias = biases[24*(16+(e%2))+:24];
      biased[24*e+:24] = operand + bias;
    end
  end

  // RQ2 SHIFT
  always_comb begin
    logic signed [31:0] extended;
    logic signed [31:0] quotient;
    logic half;
    logic sticky;
    for (int e = 0; e < 8; e++) begin
      extended = 32'(signed'(rq1_value[24*e+:24]));
      quotient = extended >>> rq1_shift;
      half = 1'b0;
      sticky = 1'b0;
      if (rq1_shift != 5'd0) begin
        half = extended[rq1_shift-5'd1];
        sticky = (32'(extended) & ((32'd1 << (rq1_shift - 5'd1)) - 32'd1)) != 32'd0;
      end
      shifted_low[7*e+:7] = quotient[6:0];
      shifted_large[e] = quotient[22:7] != 16'd0;
      shifted_negative[e] = quotient[23];
      round_up[e] = half & (sticky | quotient[0]);
    end
  end

  // WR ROUND AND SATURATE
  // Only a positive value survives ReLU, so the shifted value is kept as its sign, its low seven bits
  // and a flag for anything above 127.
  always_comb begin
    logic [7:0] rounded;
    for (int e = 0; e < 8; e++) begin
      rounded = {1'b0, rq2_low[7*e+:7]} + 8'(rq2_round_up[e]);
      packed_bytes[8*e+:8] = rounded;
      if (rq2_large[e] || rounded[7])
        packed_bytes[8*e+:8] = 8'd127;
      if (rq2_negative[e])
        packed_bytes[8*e+:8] = 8'd0;
      positive[e] = !rq2_negative[e] && (rq2_large[e] || rounded != 8'd0);
    end
  end

  assign wr_write = rq2_valid & (rq2_kind != KIND_FLIPS);
  assign flip_write = rq2_valid & (rq2_kind == KIND_FLIPS);
  assign round_done = flip_write & (rq2_row == 4'd10) & (rq2_group == 2'd2);

  // CLOCK GATES
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rq1_load | rq1_valid | rq2_valid | wr_layer1 | wr_layer2 | write_restart),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (control_clk)
  );

  clock_gate u_rq1_gate (
    .clk         (clk),
    .enable      (rq1_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (rq1_clk)
  );

  clock_gate u_rq2_gate (
    .clk         (clk),
    .enable      (rq1_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (rq2_clk)
  );

  clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (wr_clk)
  );

  clock_gate u_flips_gate (
    .clk         (clk),
    .enable      (flip_write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (flips_clk)
  );

  // STAGE CONTROL
  always_ff @(posedge control_clk) begin
    if (reset) begin
      rq1_valid <= 1'b0;
      rq2_valid <= 1'b0;
      wr_layer1 <= 1'b0;
      wr_layer2 <= 1'b0;
      wr_address <= '0;
    end else begin
      rq1_valid <= rq1_load;
      rq2_valid <= rq1_valid;
      wr_layer1 <= wr_write & (rq2_kind == KIND_LAYER1);
      wr_layer2 <= wr_write & (rq2_kind == KIND_LAYER2);
      if (write_restart)
        wr_address <= '0;
      else if (wr_layer1 | wr_layer2)
        wr_address <= wr_address + 7'd1;
    end
  end

  // RQ1
  always_ff @(posedge rq1_clk) begin
    if (reset) begin
      rq1_kind <= '0;
      rq1_row <= '0;
      rq1_group <= '0;
    end else begin
      rq1_kind <= load_kind;
      rq1_row <= drain_row;
      rq1_group <= drain_group;
    end
  end

  always_ff @(posedge rq1_clk) begin
    rq1_value <= biased;
    rq1_shift <= shifts[4:0];
    if (load_kind == KIND_LAYER2)
      rq1_shift <= shifts[9:5];
    if (load_kind == KIND_FLIPS)
      rq1_shift <= shifts[14:10];
    rq1_stamp <= select_stamp;
  end

  // RQ2
  always_ff @(posedge rq2_clk) begin
    if (reset) begin
      rq2_kind <= '0;
      rq2_row <= '0;
      rq2_group <= '0;
    end else begin
      rq2_kind <= rq1_kind;
      rq2_row <= rq1_row;
      rq2_group <= rq1_group;
    end
  end

  always_ff @(posedge rq2_clk) begin
    rq2_low <= shifted_low;
    rq2_large <= shifted_large;
    rq2_negative <= shifted_negative;
    rq2_round_up <= round_up;
    rq2_stamp <= rq1_stamp;
  end

  // WR
  always_ff @(posedge wr_clk) begin
    wr_data <= packed_bytes;
    wr_stamp <= rq2_stamp;
  end

  // Output e of a drain group is qubit column 4 * group + e / 2, flip e % 2.
  always_ff @(posedge flips_clk) begin
    if (reset) begin
      flips_x <= '0;
      flips_z <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (4 * int'(rq2_group) + e / 2 <= 10) begin
          if (e % 2 == 0)
            flips_x[11*int'(rq2_row)+4*int'(rq2_group)+e/2] <= positive[e] & flips_enable;
          else
            flips_z[11*int'(rq2_row)+4*int'(rq2_group)+e/2] <= positive[e] & flips_enable;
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

  // READ TO WRITE LATENCY
  assign latency = stamp - wr_stamp;

  always_ff @(posedge clk) begin
    if (checks_on && !reset && (wr_layer1 || wr_layer2))
      assert (latency <= 4'd10) else $error("activation written %0d cycles after its last read", latency);
  end

endmodule
