// Unit bench of the X and Z union-find engines against the reference model's masks.
module uf_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_WORDS = 512;

  logic clk;
  logic reset;
  real  period_ns = 0.714;

  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // VECTORS
  logic [127:0] vectors [MAX_WORDS];
  string        test_name;
  int           round_total;
  int           window_total;
  bit           stall;

  // HAND-OFF MODEL
  logic [119:0] ring [64];
  logic [15:0]  rounds_written;
  logic [1:0]   read_enable;
  logic [1:0][5:0]   read_address;
  logic [1:0][59:0]  read_data;
  logic [1:0][15:0]  window_base;
  logic [1:0]        commit_valid;
  logic [1:0]        commit_ready;
  logic [1:0][3:0]   commit_window;
  logic [1:0][120:0] commit_mask;

  for (genvar z = 0; z < 2; z++) begin : g_engine
    uf_engine #(.Z_TYPE(z)) dut (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (1'b0),
      .read_enable    (read_enable[z]),
      .read_address   (read_address[z]),
      .read_data      (read_data[z]),
      .rounds_written (rounds_written),
      .window_base    (window_base[z]),
      .commit_valid   (commit_valid[z]),
      .commit_ready   (commit_ready[z]),
      .commit_window  (commit_window[z]),
      .commit_mask    (commit_mask[z])
    );
  end

  always_ff @(posedge clk) begin
    for (int z = 0; z < 2; z++) begin
      if (read_enable[z]) begin
        read_data[z] <= ring[read_address[z]][60 * z +: 60];
      end
    end
  end

  // stream writer, held 64 rounds ahead of the slower engine
  logic [15:0] oldest_base;

  assign oldest_base = ((window_base[0] - window_base[1]) < 16'h8000) ? window_base[1] : window_base[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      rounds_written <= '0;
    end else if ((int'(rounds_written) < round_total) && ((rounds_written - oldest_base) < 16'd64)) begin
      ring[rounds_written[5:0]] <= vectors[2 + rounds_written][119:0];
      rounds_written <= rounds_written + 16'd1;
    end
  end

  // COMMIT CHECK
  int commits [2];
  int errors;
  int last_commit [2];
  int cycle;
  int worst_cycles [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_ready <= '0;
    end else begin
      for (int z = 0; z < 2; z++) begin
        commit_ready[z] <= stall ? ($urandom_range(0, 3) == 0) : 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      for (int z = 0; z < 2; z++) begin
        if (commit_valid[z] && commit_ready[z]) begin
          if (commits[z] >= window_total) begin
            $error("engine %0d: commit beyond the last window", z);
            errors++;
          end else if ((commit_window[z] != 4'(commits[z])) || (commit_mask[z] != vectors[2 + round_total + z * window_total + commits[z]][120:0])) begin
            $error("engine %0d window %0d: got %0d %h, expected %h", z, commits[z], commit_window[z], commit_mask[z],
                   vectors[2 + round_total + z * window_total + commits[z]][120:0]);
            errors++;
          end
          if (!stall) begin
            $display("engine %0d window %0d cycles %0d", z, commits[z], cycle - last_commit[z]);
            if ((commits[z] > 0) && (cycle - last_commit[z] > worst_cycles[z])) begin
              worst_cycles[z] = cycle - last_commit[z];
            end
          end
          last_commit[z] = cycle;
          commits[z]++;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sparse";
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    stall = $test$plusargs("stall");
    $readmemh({"tests/unit/uf_", test_name, ".hex"}, vectors);
    round_total = int'(vectors[0]);
    window_total = int'(vectors[1]);
    cycle = 0;
    errors = 0;
    commits = '{0, 0};
    worst_cycles = '{0, 0};
    reset = 1'b1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    last_commit = '{cycle, cycle};
    fork
      begin
        wait ((commits[0] == window_total) && (commits[1] == window_total));
      end
      begin
        repeat (200000 * window_total) @(posedge clk);
        $error("watchdog: %0d and %0d of %0d windows committed", commits[0], commits[1], window_total);
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);
    if (commit_valid != 2'b00) begin
      $error("commit after the last window");
      errors++;
    end
    $display("test %s: %0d windows, worst cycles per window X %0d Z %0d", test_name, window_total, worst_cycles[0], worst_cycles[1]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
