// Shared requantizer: bias, shift, rounding and saturation of eight outputs a cycle.
module output_requantize (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         select_valid,
  input  logic [1:0]   select_layer,
  input  logic [7:0]   select_stamp,
  input  logic [191:0] select_value,
  input  logic         drain_valid,
  input  logic [31:0]  drain_select,    // copies of drain_valid, four per select
  input  logic [1:0]   drain_present,
  input  logic [13:0]  drain_qubit,
  input  logic         drain_last,
  input  logic [7:0]   drain_stamp,
  input  logic [95:0]  drain_value,
  input  logic [431:0] biases,          // 18 x INT24, contract order
  input  logic [14:0]  shifts,          // layer 3, 2, 1
  input  logic [7:0]   stamp,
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
  logic [4:0]   next_shift;
  logic [22:0]  next_low_mask;
  logic [22:7]  next_high_mask;
  logic         rq1_valid;
  logic [1:0]   rq1_kind;
  logic [191:0] rq1_value;
  logic [4:0]   rq1_shift [24];   // three copies per output
  logic [22:0]  rq1_low_mask;     // value bits below the half bit
  logic [22:7]  rq1_high_mask;    // value bits at 128 and above after the shift
  logic [7:0]   rq1_stamp;
  logic [1:0]   rq1_present;
  logic [13:0]  rq1_qubit;
  logic         rq1_last;
  logic [63:0]  packed_bytes;
  logic [7:0]   positive;
  logic         wr_write;
  logic         flip_write;
  logic         address_restart;
  logic [7:0]   wr_stamp;
  logic         control_clk;
  logic         rq1_clk;
  logic         wr_clk;
  logic         flips_clk;

  // RQ1 BIAS
  assign site_load = select_valid & (select_layer != 2'd3);
  assign rq1_load = site_load | drain_valid;
  assign load_kind = drain_valid ? KIND_FLIPS : select_layer;

  // A drain uses outputs 0 to 3 only, so outputs 4 to 7 ignore it.
  always_comb begin
    logic [23:0] operand;
    logic [23:0] bias;
    for (int e = 0; e < 8; e++) begin
      operand = select_value[24*e+:24];
      bias = biases[24*e+:24];
      if (select_layer == 2'd2)
        bias = biases[24*(8+e)+:24];
      for (int g = 0; g < 4; g++) begin
        if (e < 4 && drain_select[8*e+g])
          operand[6*g+:6] = drain_value[24*e+6*g+:6];
        if (e < 4 && drain_select[8*e+4+g])
          bias[6*g+:6] = biases[24*(16+(e%2))+6*g+:6];
      end
      biased[24*e+:24] = operand + bias;
    end
  end

  // RQ1 SHIFT MASKS
  // The masks depend on the shift alone, so they are decoded here beside the bias add and leave the
  // second stage with only the value's own logic.
  always_comb begin
    next_shift = shifts[4:0];
    if (load_kind == KIND_LAYER2)
      next_shift = shifts[9:5];
    if (load_kind == KIND_FLIPS)
      next_shift = shifts[14:10];
  end

  always_comb begin
    for (int i = 0; i < 23; i++)
      next_low_mask[i] = 6'(i) + 6'd1 < 6'(next_shift);
    for (int i = 7; i < 23; i++)
      next_high_mask[i] = 6'(next_shift) + 6'd7 <= 6'(i);
  end

  // WR SHIFT, ROUND AND SATURATE
  // A negative value ends as zero after ReLU whatever its rounding, so the shifter takes bits 22:0
  // with zero fill and the sign only forces the result. The shifter is written out stage by stage
  // with a guard bit below the quotient, which ends as the half bit, and bit i of a stage takes its
  // select from shift copy i / 8. The sticky bit and the flag for a quotient above 127 are masks on
  // the value, in parallel with the shifter.
  always_comb begin
    logic [23:0] guarded;
    logic [23:0] stage;
    logic [39:0] padded;
    logic [6:0]  quotient;
    logic [7:0]  rounded;
    logic        negative;
    logic        half;
    logic        sticky;
    logic        overflow;
    logic        round_up;
    for (int e = 0; e < 8; e++) begin
      guarded = {rq1_value[24*e+:23], 1'b0};
      for (int level = 4; level >= 0; level--) begin
        padded = {16'd0, guarded};
        stage = guarded;
        for (int i = 0; i < 24; i++) begin
          if (rq1_shift[3*e+i/8][level])
            stage[i] = padded[i+(1<<level)];
        end
        guarded = stage;
      end
      negative = rq1_value[24*e+23];
      quotient = guarded[7:1];
      half = guarded[0];
      sticky = (rq1_value[24*e+:23] & rq1_low_mask) != 23'd0;
      overflow = (rq1_value[24*e+7+:16] & rq1_high_mask) != 16'd0;
      round_up = half & (sticky | quotient[0]);
      rounded = {1'b0, quotient} + 8'(round_up);
      packed_bytes[8*e+:8] = rounded;
      if (overflow || rounded[7])
        packed_bytes[8*e+:8] = 8'd127;
      if (negative)
        packed_bytes[8*e+:8] = 8'd0;
      positive[e] = !negative && (overflow || rounded != 8'd0);
    end
  end

  assign wr_write = rq1_valid & (rq1_kind != KIND_FLIPS);
  assign flip_write = rq1_valid & (rq1_kind == KIND_FLIPS);
  assign round_done = flip_write & rq1_last;

  // CLOCK GATES
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rq1_load | rq1_valid | wr_layer1 | wr_layer2 | write_restart | address_restart),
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
  // The restart is registered beside the address counter, so that the sequencer's compare and state
  // decode end at a register of their own. It acts one cycle late, in the first cycle of layer 1 or
  // layer 2, when no word is written.
  always_ff @(posedge control_clk) begin
    if (reset) begin
      rq1_valid <= 1'b0;
      wr_layer1 <= 1'b0;
      wr_layer2 <= 1'b0;
      address_restart <= 1'b0;
      wr_address <= '0;
    end else begin
      rq1_valid <= rq1_load;
      wr_layer1 <= wr_write & (rq1_kind == KIND_LAYER1);
      wr_layer2 <= wr_write & (rq1_kind == KIND_LAYER2);
      address_restart <= write_restart;
      if (address_restart)
        wr_address <= '0;
      else if (wr_layer1 | wr_layer2)
        wr_address <= wr_address + 7'd1;
    end
  end

  // RQ1
  always_ff @(posedge rq1_clk) begin
    if (reset) begin
      rq1_kind <= '0;
      rq1_present <= '0;
      rq1_qubit <= '0;
      rq1_last <= 1'b0;
    end else begin
      rq1_kind <= load_kind;
      rq1_present <= drain_present & {2{drain_valid}};
      rq1_qubit <= drain_qubit;
      rq1_last <= drain_last;
    end
  end

  always_ff @(posedge rq1_clk) begin
    rq1_value <= biased;
    for (int copy = 0; copy < 24; copy++)
      rq1_shift[copy] <= next_shift;
    rq1_low_mask <= next_low_mask;
    rq1_high_mask <= next_high_mask;
    rq1_stamp <= drain_valid ? drain_stamp : select_stamp;
  end

  // WR
  always_ff @(posedge wr_clk) begin
    wr_data <= packed_bytes;
    wr_stamp <= rq1_stamp;
  end

  // Output 2q + f of a drain is flip f of qubit q of the drain.
  always_ff @(posedge flips_clk) begin
    if (reset) begin
      flips_x <= '0;
      flips_z <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (rq1_present[q]) begin
          flips_x[rq1_qubit[7*q+:7]] <= positive[2*q] & flips_enable;
          flips_z[rq1_qubit[7*q+:7]] <= positive[2*q+1] & flips_enable;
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
  // A flip counts as written in the cycle after its register is loaded. The stamp wraps at 256,
  // far above any latency the pipeline can reach.
  logic       flip_written = 1'b0;
  logic [7:0] flip_stamp;
  logic [7:0] word_latency;
  logic [7:0] flip_latency;

  always_ff @(posedge clk) begin
    flip_written <= flip_write;
    flip_stamp <= rq1_stamp;
  end

  assign word_latency = stamp - wr_stamp;
  assign flip_latency = stamp - flip_stamp;

  always_ff @(posedge clk) begin
    if (checks_on && !reset && (wr_layer1 || wr_layer2))
      assert (word_latency <= 8'd10) else $error("activation written %0d cycles after its last read", word_latency);
    if (checks_on && !reset && flip_written)
      assert (flip_latency <= 8'd10) else $error("flip written %0d cycles after its last read", flip_latency);
  end

endmodule
