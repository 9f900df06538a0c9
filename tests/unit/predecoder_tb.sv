// Unit bench of the pre-decoder against the network model's flips.
`timescale 1ns / 1ps

module predecoder_tb #(
  parameter int LANE_SITES = 12
);

  localparam int CONFIG = 1;
  localparam int SWAP = 2;
  localparam int ROUND = 3;
  localparam int EXPECT = 4;
  localparam int WAIT_SWAP = 5;
  localparam int MEASURE = 6;
  localparam int END = 7;
  localparam int LINES = 4096;
  localparam int HISTORY_LATENCY = 3;

  logic         clk;
  logic         reset;
  logic         hist_available;
  logic         hist_read;
  logic         hist_valid;
  logic [59:0]  hist_x;
  logic [59:0]  hist_z;
  logic         cfg_write;
  logic         cfg_bank;
  logic [6:0]   cfg_address;
  logic [63:0]  cfg_data;
  logic         swap_request;
  logic [15:0]  swap_round;
  logic         swap_done;
  logic         result_valid;
  logic         result_ready;
  logic [15:0]  result_round;
  logic [59:0]  result_x_events;
  logic [59:0]  result_z_events;
  logic [120:0] result_x_flips;
  logic [120:0] result_z_flips;

  predecoder #(
    .LANE_SITES (LANE_SITES)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .hist_available  (hist_available),
    .hist_read       (hist_read),
    .hist_valid      (hist_valid),
    .hist_x          (hist_x),
    .hist_z          (hist_z),
    .cfg_write       (cfg_write),
    .cfg_bank        (cfg_bank),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .swap_request    (swap_request),
    .swap_round      (swap_round),
    .swap_done       (swap_done),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_round    (result_round),
    .result_x_events (result_x_events),
    .result_z_events (result_z_events),
    .result_x_flips  (result_x_flips),
    .result_z_flips  (result_z_flips)
  );

  // CLOCK AND RESET
  real period_ns;
  int unsigned cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // STREAM
  logic [255:0] lines [LINES];
  logic [119:0] history [$];
  logic [241:0] expected [$];
  logic [119:0] sent_events [$];
  int rounds_sent;
  int errors;
  int checked;
  int measure_from;
  int last_result_cycle;
  int measured;
  int expected_cycles;
  bit stall;
  bit active_bank;
  bit swap_pending;
  bit finished;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/unit/predecoder.hex";
    stall = $test$plusargs("stall");
    if (!$value$plusargs("round_cycles=%d", expected_cycles))
      expected_cycles = 0;
    for (int i = 0; i < LINES; i++)
      lines[i] = '0;
    $readmemh(path, lines);
  end

  // driver
  initial begin
    reset = 1'b1;
    cfg_write = 1'b0;
    cfg_bank = 1'b0;
    cfg_address = '0;
    cfg_data = '0;
    swap_request = 1'b0;
    swap_round = '0;
    rounds_sent = 0;
    errors = 0;
    checked = 0;
    measure_from = -1;
    measured = 0;
    active_bank = 1'b0;
    swap_pending = 1'b0;
    finished = 1'b0;
    repeat (20) @(negedge clk);
    reset = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      int op;
      op = int'(lines[i][255:248]);
      if (op == CONFIG) begin
        while (swap_pending)
          @(negedge clk);
        cfg_write = 1'b1;
        cfg_bank = ~active_bank;
        cfg_address = lines[i][70:64];
        cfg_data = lines[i][63:0];
        @(negedge clk);
        cfg_write = 1'b0;
      end else if (op == SWAP) begin
        swap_request = 1'b1;
        swap_round = 16'(rounds_sent);
        swap_pending = 1'b1;
      end else if (op == WAIT_SWAP) begin
        while (swap_pending)
          @(negedge clk);
      end else if (op == ROUND) begin
        history.push_back(lines[i][119:0]);
        sent_events.push_back(lines[i][119:0]);
        rounds_sent++;
      end else if (op == EXPECT) begin
        expected.push_back(lines[i][241:0]);
      end else if (op == MEASURE) begin
        measure_from = rounds_sent;
      end else if (op == END) begin
        break;
      end
    end
    while (expected.size() != 0)
      @(negedge clk);
    finished = 1'b1;
  end

  // swap acknowledge, as the front end does
  always @(posedge clk) begin
    if (!reset && swap_done) begin
      if (!swap_pending)
        $error("swap_done without a request");
      swap_request <= 1'b0;
      swap_pending <= 1'b0;
      active_bank <= ~active_bank;
    end
  end

  // HISTORY
  int hist_countdown;
  logic [119:0] hist_word;

  assign hist_available = history.size() != 0;

  always @(posedge clk) begin
    hist_valid <= 1'b0;
    if (reset) begin
      hist_countdown <= 0;
    end else begin
      if (hist_read) begin
        if (history.size() == 0)
          $error("hist_read with no round stored");
        else
          hist_word <= history.pop_front();
        hist_countdown <= HISTORY_LATENCY;
      end else if (hist_countdown > 1) begin
        hist_countdown <= hist_countdown - 1;
      end else if (hist_countdown == 1) begin
        hist_countdown <= 0;
        hist_valid <= 1'b1;
        hist_x <= hist_word[59:0];
        hist_z <= hist_word[119:60];
      end
    end
  end

  // RESULTS
  always @(negedge clk)
    result_ready <= stall ? ($urandom_range(0, 799) == 0) : 1'b1;

  always @(posedge clk) begin
    if (!reset && result_valid && result_ready) begin
      logic [241:0] want;
      logic [119:0] events;
      if (expected.size() == 0) begin
        $error("result with no expected round");
      end else begin
        want = expected.pop_front();
        events = sent_events.pop_front();
        if (result_round !== 16'(checked)) begin
          $error("round %0d: result_round %0d", checked, result_round);
          errors++;
        end
        if ({result_z_events, result_x_events} !== events) begin
          $error("round %0d: events differ", checked);
          errors++;
        end
        if (result_x_flips !== want[120:0] || result_z_flips !== want[241:121]) begin
          $error("round %0d: flips differ, x %0d of %0d and z %0d of %0d bits set, %0d bits wrong", checked,
                 $countones(result_x_flips), $countones(want[120:0]),
                 $countones(result_z_flips), $countones(want[241:121]),
                 $countones({result_z_flips, result_x_flips} ^ want));
          errors++;
        end
        if (!stall && measure_from >= 0 && checked > measure_from) begin
          if (measured != 0 && measured != int'(cycle) - last_result_cycle)
            $error("round %0d took %0d cycles after %0d", checked, int'(cycle) - last_result_cycle, measured);
          measured = int'(cycle) - last_result_cycle;
        end
        last_result_cycle = int'(cycle);
        checked++;
      end
    end
  end

  // END
  initial begin
    int limit;
    limit = 200000;
    while (!finished && cycle < limit)
      @(posedge clk);
    if (!finished) begin
      $display("BENCH FAIL watchdog at cycle %0d, %0d rounds checked", cycle, checked);
      $error("watchdog");
      $finish;
    end
    $display("rounds checked %0d, errors %0d", checked, errors);
    if (!stall) begin
      $display("FIGURE round_cycles %0d", measured);
      if (expected_cycles != 0 && measured != expected_cycles) begin
        $display("round cycles %0d, schedule model %0d", measured, expected_cycles);
        errors++;
      end
    end
    if (errors == 0 && checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
