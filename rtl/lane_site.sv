// One site of the lane array: token hop, operand select and eight lanes.
module lane_site (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [1:0]   in_layer,
  input  logic [6:0]   in_step,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [3:0]   in_row,
  input  logic [3:0]   in_column,
  input  logic         in_site_valid,
  input  logic [191:0] in_weight,
  output logic         op_valid,
  output logic [1:0]   op_layer,
  output logic [6:0]   op_step,
  output logic         op_first,
  output logic         op_last,
  output logic [3:0]   op_row,
  output logic [3:0]   op_column,
  output logic         op_site_valid,
  output logic [191:0] op_weight,
  input  logic [63:0]  port_word,
  input  logic [143:0] events_newest,
  input  logic [143:0] events_middle,
  input  logic [143:0] events_oldest,
  input  logic [7:0]   stamp,
  output logic         done,
  output logic [1:0]   done_layer,
  output logic [3:0]   done_row,
  output logic [3:0]   done_column,
  output logic [7:0]   done_stamp,
  output logic [191:0] done_value
);

  logic         control_enable;
  logic         control_clk;
  logic         operand_clk;
  logic         last_enable;
  logic         last_clk;
  logic         mul1_clk;
  logic         mul2_clk;
  logic         acc_clk;

  logic [7:0]   operand_byte;
  logic [11:0]  digits;
  logic         load_word;
  logic [2:0]   event_bits;
  logic [3:0]   next_row;
  logic [3:0]   next_column;
  logic         next_valid;

  logic [31:0]  op_layer1;       // four copies per lane
  logic [11:0]  op_digits [8];   // one copy per lane
  logic [55:0]  op_rest;         // bytes 1 to 7 of the neighbour word
  logic         last_site_valid;
  logic         mul1_valid;
  logic         mul1_first;
  logic         mul1_last;
  logic         mul2_valid;
  logic [31:0]  mul2_first;      // four copies per lane
  logic         mul2_last;
  logic [15:0]  done_lanes;      // two copies per lane
  logic [191:0] acc_values;

  // LAYER-1 OPERAND
  always_comb begin
    logic [3:0] tap;
    logic [4:0] tap_row;
    logic [4:0] tap_column;
    logic [4:0] neighbour_row;
    logic [4:0] neighbour_column;
    logic [7:0] position;
    tap = in_step[3:0];
    tap_row = 5'd0;
    if (tap >= 4'd3)
      tap_row = 5'd1;
    if (tap >= 4'd6)
      tap_row = 5'd2;
    tap_column = 5'(tap) - 5'd3 * tap_row;
    neighbour_row = 5'(in_row) + tap_row - 5'd1;
    neighbour_column = 5'(in_column) + tap_column - 5'd1;
    position = 8'(neighbour_row) * 8'd12 + 8'(neighbour_column);
    event_bits = '0;
    if (neighbour_row < 5'd12 && neighbour_column < 5'd12) begin
      event_bits[0] = events_newest[position];
      event_bits[1] = events_middle[position];
      event_bits[2] = events_oldest[position];
    end
  end

  // LAYER-2 AND LAYER-3 OPERAND
  assign load_word = in_step[2:0] == 3'd0;
  assign operand_byte = load_word ? port_word[7:0] : op_rest[7:0];

  // BOOTH RECODING
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    case (bits)
      3'b001: booth_digit = 3'b001;
      3'b010: booth_digit = 3'b001;
      3'b011: booth_digit = 3'b010;
      3'b100: booth_digit = 3'b110;
      3'b101: booth_digit = 3'b101;
      3'b110: booth_digit = 3'b101;
      default: booth_digit = 3'b000;
    endcase
  endfunction

  always_comb begin
    if (in_layer == 2'd1) begin
      digits = '0;
      digits[0] = event_bits[0];
      digits[3] = event_bits[1];
      digits[6] = event_bits[2];
    end else begin
      digits[2:0] = booth_digit({operand_byte[1:0], 1'b0});
      digits[5:3] = booth_digit(operand_byte[3:1]);
      digits[8:6] = booth_digit(operand_byte[5:3]);
      digits[11:9] = booth_digit({1'b0, operand_byte[6:5]});
    end
  end

  // NEXT STABILIZER
  always_comb begin
    next_row = in_row;
    next_column = in_column;
    next_valid = in_site_valid;
    if (in_row == 4'd0 || in_row == 4'd11) begin
      next_column = in_column + 4'd2;
      if (in_row == 4'd0 && in_column == 4'd10) begin
        next_row = 4'd1;
        next_column = 4'd0;
      end
      if (in_row == 4'd11 && in_column == 4'd9)
        next_valid = 1'b0;
    end else begin
      next_column = in_column + 4'd1;
      if (in_column == (in_row[0] ? 4'd10 : 4'd11)) begin
        next_row = in_row + 4'd1;
        next_column = in_row[0] ? 4'd1 : 4'd0;
        if (in_row == 4'd10)
          next_column = 4'd1;
      end
    end
  end

  // CLOCK GATES
  assign control_enable = in_valid | op_valid | mul1_valid | mul2_valid | done;
  assign last_enable = in_valid & in_last;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (control_clk)
  );

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (operand_clk)
  );

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (last_clk)
  );

  clock_gate u_mul1_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (mul1_clk)
  );

  clock_gate u_mul2_gate (
    .clk         (clk),
    .enable      (mul1_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (mul2_clk)
  );

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (mul2_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (acc_clk)
  );

  // STAGE CONTROL
  always_ff @(posedge control_clk) begin
    if (reset) begin
      op_valid <= 1'b0;
      mul1_valid <= 1'b0;
      mul1_first <= 1'b0;
      mul1_last <= 1'b0;
      mul2_valid <= 1'b0;
      mul2_first <= '0;
      mul2_last <= 1'b0;
      done <= 1'b0;
      done_lanes <= '0;
    end else begin
      op_valid <= in_valid;
      mul1_valid <= op_valid;
      mul1_first <= op_first;
      mul1_last <= op_last;
      mul2_valid <= mul1_valid;
      mul2_first <= {32{mul1_first}};
      mul2_last <= mul1_last;
      done <= mul2_valid & mul2_last & last_site_valid;
      done_lanes <= {16{mul2_valid & mul2_last & last_site_valid}};
    end
  end

  // OP
  always_ff @(posedge operand_clk) begin
    if (reset) begin
      op_layer <= '0;
      op_step <= '0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      op_row <= '0;
      op_column <= '0;
      op_site_valid <= 1'b0;
      op_layer1 <= '0;
    end else begin
      op_layer <= in_layer;
      op_step <= in_step;
      op_first <= in_first;
      op_last <= in_last;
      op_row <= next_row;
      op_column <= next_column;
      op_site_valid <= next_valid;
      op_layer1 <= {32{in_layer == 2'd1}};
    end
  end

  // OP DATA
  always_ff @(posedge operand_clk) begin
    op_weight <= in_weight;
    op_rest <= load_word ? port_word[63:8] : {8'd0, op_rest[55:8]};
    for (int c = 0; c < 8; c++)
      op_digits[c] <= digits;
  end

  // RESULT TAG
  always_ff @(posedge last_clk) begin
    if (reset)
      last_site_valid <= 1'b0;
    else
      last_site_valid <= in_site_valid;
  end

  always_ff @(posedge last_clk) begin
    done_layer <= in_layer;
    done_row <= in_row;
    done_column <= in_column;
    done_stamp <= stamp;
  end

  // LANES
  for (genvar c = 0; c < 8; c++) begin : g_lane
    lane u_lane (
      .mul1_clk    (mul1_clk),
      .mul2_clk    (mul2_clk),
      .acc_clk     (acc_clk),
      .op_layer1   (op_layer1[4*c+:4]),
      .op_digits   (op_digits[c]),
      .op_weight0  (op_weight[8*c+:8]),
      .op_weight1  (op_weight[64+8*c+:8]),
      .op_weight2  (op_weight[128+8*c+:8]),
      .mul2_first  (mul2_first[4*c+:4]),
      .acc_value   (acc_values[24*c+:24])
    );

    assign done_value[24*c+:24] = acc_values[24*c+:24] & {{12{done_lanes[2*c+1]}}, {12{done_lanes[2*c]}}};
  end

endmodule
