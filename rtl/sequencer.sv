// Round and layer sequencing, the token stream into site 0, swaps and the result handshake.
module sequencer #(
  parameter int LANE_SITES = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         next_ready,
  output logic         round_start,
  input  logic         swap_request,
  input  logic [15:0]  swap_round,
  output logic         swap_done,
  output logic         swap_start,
  output logic         flips_enable,
  output logic         read_enable,
  output logic [6:0]   read_address,
  output logic         entry_load,
  output logic         entry_layer1,
  output logic [95:0]  entry_tap,       // one copy per byte of the entry word
  output logic         copy_load,
  output logic [6:0]   copy_address,
  output logic         entry_valid,
  output logic [1:0]   entry_layer,
  output logic [6:0]   entry_step,
  output logic         entry_first,
  output logic         entry_last,
  output logic [3:0]   entry_row,
  output logic [3:0]   entry_column,
  output logic         fill_start,
  output logic         layer2_run,
  output logic         layer3_run,
  output logic [10:0]  layer_cycle,
  output logic         write_restart,
  output logic [7:0]   stamp,
  input  logic         round_done,
  output logic         result_load,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [15:0]  result_round
);

  localparam int PASSES = (120 + LANE_SITES - 1) / LANE_SITES;
  localparam int LAYER1_LENGTH = LANE_SITES > 9 ? LANE_SITES : 9;
  localparam int LAYER3_LENGTH = LANE_SITES > 8 ? LANE_SITES : 8;
  localparam int LAYER1_END = PASSES * LAYER1_LENGTH + LANE_SITES + 8;
  localparam int LAYER2_END = PASSES * 72 + LANE_SITES + 8;
  localparam int PREFILL_END = 35;
  localparam int COPY_WORDS = 37;
  localparam int SWAP_END = COPY_WORDS + 1;

  typedef enum logic [2:0] {
    IDLE,
    SWAP,
    LAYER1,
    PREFILL,
    LAYER2,
    WAIT3,
    LAYER3
  } state_t;

  state_t state;
  logic   swap_go;
  logic   result_busy;
  logic   control_clk;
  logic   stage_clk;

  // GEOMETRY
  function automatic logic [3:0] site_row(input logic [6:0] index);
    if (index < 7'd5)
      return 4'd0;
    if (index >= 7'd115)
      return 4'd11;
    return 4'(7'd1 + (index - 7'd5) / 7'd11);
  endfunction

  function automatic logic [3:0] site_column(input logic [6:0] index);
    logic [3:0] row;
    if (index < 7'd5)
      return 4'(7'd2 + 7'd2 * index);
    if (index >= 7'd115)
      return 4'(7'd1 + 7'd2 * (index - 7'd115));
    row = site_row(index);
    return 4'((index - 7'd5) % 7'd11) + (row[0] ? 4'd0 : 4'd1);
  endfunction

  // ROUND CONTROL
  logic [15:0] round_count;
  logic [15:0] current_round;
  logic [10:0] layer_end;

  assign swap_go = (state == IDLE) & swap_request & ~swap_done & (swap_round == round_count);
  assign swap_start = swap_go;
  assign round_start = (state == IDLE) & ~swap_go & next_ready;
  assign result_busy = result_valid & ~result_ready;
  assign layer2_run = state == LAYER2;
  assign layer3_run = state == LAYER3;
  assign fill_start = (state == LAYER1) & (layer_cycle == 11'(LAYER1_END - 1));
  assign write_restart = round_start | (state == PREFILL);
  assign result_load = (state == LAYER3) & round_done;

  always_comb begin
    layer_end = 11'(SWAP_END);
    case (state)
      LAYER1:  layer_end = 11'(LAYER1_END);
      PREFILL: layer_end = 11'(PREFILL_END);
      LAYER2:  layer_end = 11'(LAYER2_END);
      default: layer_end = 11'(SWAP_END);
    endcase
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      state <= IDLE;
      layer_cycle <= '0;
      round_count <= '0;
      current_round <= '0;
      swap_done <= 1'b0;
      flips_enable <= 1'b0;
      result_valid <= 1'b0;
      result_round <= '0;
      stamp <= '0;
    end else begin
      stamp <= stamp + 8'd1;
      layer_cycle <= layer_cycle + 11'd1;
      swap_done <= 1'b0;
      if (result_valid && result_ready)
        result_valid <= 1'b0;
      case (state)
        IDLE: begin
          layer_cycle <= '0;
          if (swap_go) begin
            state <= SWAP;
            flips_enable <= 1'b1;
          end else if (round_start) begin
            state <= LAYER1;
            current_round <= round_count;
            round_count <= round_count + 16'd1;
          end
        end
        SWAP: begin
          if (layer_cycle == layer_end) begin
            state <= IDLE;
            swap_done <= 1'b1;
          end
        end
        LAYER1: begin
          if (layer_cycle == layer_end) begin
            state <= PREFILL;
            layer_cycle <= '0;
          end
        end
        PREFILL: begin
          if (layer_cycle == layer_end) begin
            state <= LAYER2;
            layer_cycle <= '0;
          end
        end
        LAYER2: begin
          if (layer_cycle == layer_end) begin
            state <= result_busy ? WAIT3 : LAYER3;
            layer_cycle <= '0;
          end
        end
        WAIT3: begin
          layer_cycle <= '0;
          if (!result_busy)
            state <= LAYER3;
        end
        LAYER3: begin
          if (round_done) begin
            state <= IDLE;
            result_valid <= 1'b1;
            result_round <= current_round;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // STEP COUNT
  // Until the first swap the active bank has never been written, so it is not read.
  // Step i of pass n has its weight address at layer cycle n L + i + 1 and reaches site 0 at n L + i + 3.
  logic       run;
  logic [6:0] step;
  logic [4:0] pass;
  logic [6:0] base;
  logic       start;
  logic       now_run;
  logic [6:0] now_step;
  logic [4:0] now_pass;
  logic [6:0] now_base;
  logic [6:0] pass_length;
  logic [1:0] layer;

  always_comb begin
    layer = 2'd0;
    pass_length = 7'(LAYER1_LENGTH);
    if (state == LAYER1)
      layer = 2'd1;
    if (state == LAYER2) begin
      layer = 2'd2;
      pass_length = 7'd72;
    end
    if (state == LAYER3) begin
      layer = 2'd3;
      pass_length = 7'(LAYER3_LENGTH);
    end
  end

  assign start = (layer != 2'd0) & (layer_cycle == 11'd0);
  assign now_run = start | run;
  assign now_step = start ? 7'd0 : step;
  assign now_pass = start ? 5'd0 : pass;
  assign now_base = start ? 7'd0 : base;

  // STAGE A: weight address
  logic       a_valid;
  logic [1:0] a_layer;
  logic [6:0] a_step;
  logic       a_first;
  logic       a_last;
  logic [6:0] a_base;
  logic       a_copy;

  // STAGE B: weight data
  logic       b_valid;
  logic [1:0] b_layer;
  logic [6:0] b_step;
  logic       b_first;
  logic       b_last;
  logic [6:0] b_base;
  logic       b_copy;
  logic [3:0] b_step_copy [24];   // tap for the weight store

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (now_run | a_valid | b_valid | read_enable | a_copy | b_copy | entry_valid | (state == SWAP)),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      run <= 1'b0;
      step <= '0;
      pass <= '0;
      base <= '0;
      a_valid <= 1'b0;
      a_layer <= '0;
      a_step <= '0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_base <= '0;
      a_copy <= 1'b0;
      read_enable <= 1'b0;
      read_address <= '0;
      b_valid <= 1'b0;
      b_layer <= '0;
      b_step <= '0;
      b_first <= 1'b0;
      b_last <= 1'b0;
      b_base <= '0;
      b_copy <= 1'b0;
      for (int copy = 0; copy < 24; copy++)
        b_step_copy[copy] <= '0;
      copy_address <= '0;
      entry_valid <= 1'b0;
      entry_layer <= '0;
      entry_step <= '0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      entry_row <= '0;
      entry_column <= '0;
    end else begin
      // count
      run <= now_run & ~((now_step == pass_length - 7'd1) & (now_pass == 5'(PASSES - 1)));
      step <= now_step + 7'd1;
      pass <= now_pass;
      base <= now_base;
      if (now_step == pass_length - 7'd1) begin
        step <= '0;
        pass <= now_pass + 5'd1;
        base <= now_base + 7'(LANE_SITES);
      end

      // stage A
      a_valid <= 1'b0;
      a_copy <= 1'b0;
      read_enable <= 1'b0;
      read_address <= now_step;
      if (now_run && layer == 2'd1)
        a_valid <= now_step < 7'd9;
      if (now_run && layer == 2'd2) begin
        a_valid <= 1'b1;
        read_enable <= flips_enable;
        read_address <= 7'd27 + now_step;
      end
      if (now_run && layer == 2'd3) begin
        a_valid <= now_step < 7'd8;
        read_enable <= flips_enable & (now_step < 7'd8);
        read_address <= 7'd99 + now_step;
      end
      if (state == SWAP && layer_cycle < 11'(COPY_WORDS)) begin
        a_copy <= 1'b1;
        read_enable <= 1'b1;
        read_address <= layer_cycle < 11'd27 ? 7'(layer_cycle) : 7'(layer_cycle + 11'd80);
      end
      a_layer <= layer;
      a_step <= now_step;
      a_first <= now_step == 7'd0;
      a_last <= now_step == (layer == 2'd1 ? 7'd8 : (layer == 2'd2 ? 7'd71 : 7'd7));
      a_base <= now_base;

      // stage B
      b_valid <= a_valid;
      b_layer <= a_layer;
      b_step <= a_step;
      b_first <= a_first;
      b_last <= a_last;
      b_base <= a_base;
      b_copy <= a_copy;
      for (int copy = 0; copy < 24; copy++)
        b_step_copy[copy] <= a_step[3:0];
      copy_address <= read_address;

      // site 0 token
      entry_valid <= b_valid;
      entry_layer <= b_layer;
      entry_step <= b_step;
      entry_first <= b_first;
      entry_last <= b_last;
      entry_row <= site_row(b_base);
      entry_column <= site_column(b_base);
    end
  end

  assign entry_load = b_valid;
  assign entry_layer1 = b_layer == 2'd1;
  assign copy_load = b_copy;

  for (genvar copy = 0; copy < 24; copy++) begin : g_tap
    assign entry_tap[4*copy+:4] = b_step_copy[copy];
  end

endmodule
