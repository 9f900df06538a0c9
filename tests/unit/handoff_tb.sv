// Unit bench of the hand-off rings between a writer at full rate and both union-find engines.
module handoff_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_WORDS = 512;

  logic clk;
  logic reset;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = !clk;
  end

  // VECTORS
  logic [127:0] vectors [MAX_WORDS];
  string        test_name;
  int           round_total;
  int           window_total;
  bit           stall;

  // HAND-OFF
  logic              handoff_write;
  logic              handoff_ready;
  logic [15:0]       rounds_written;
  logic [1:0]        read_enable;
  logic [1:0][5:0]   read_address;
  logic [1:0][59:0]  read_data;
  logic [1:0][15:0]  window_base;
  logic [1:0]        commit_valid;
  logic [1:0]        commit_ready;
  logic [1:0][3:0]   commit_window;
  logic [1:0][120:0] commit_mask;
  logic [119:0]      write_round;

  assign write_round = vectors[2 + rounds_written][119:0];
  assign handoff_write = !reset && handoff_ready && (int'(rounds_written) < round_total);

  handoff u_handoff (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .handoff_write  (handoff_write),
    .handoff_ready  (handoff_ready),
    .handoff_x      (write_round[59:0]),
    .handoff_z      (write_round[119:60]),
    .rounds_written (rounds_written),
    .x_read_enable  (read_enable[0]),
    .x_read_address (read_address[0]),
    .x_read_data    (read_data[0]),
    .x_window_base  (window_base[0]),
    .z_read_enable  (read_enable[1]),
    .z_read_address (read_address[1]),
    .z_read_data    (read_data[1]),
    .z_window_base  (window_base[1])
  );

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

  // RING ENTRY CHECKS
  // Each engine reads the rounds of its window, which lie from its base up to
  // the rounds written. A write must land on an entry whose round both engines
  // have left, and never on the entry being read in the same cycle.
  int errors = 0;
  int writes_full = 0;
  int closest = 0;
  logic [1:0][15:0] read_round;

  always @(posedge clk) begin
    if (!reset) begin
      for (int z = 0; z < 2; z++) begin
        if (read_enable[z]) begin
          if (read_address[z] != read_round[z][5:0] ||
              (rounds_written - read_round[z]) > 16'd64 || read_round[z] >= rounds_written) begin
            $error("engine %0d reads entry %0d outside its rounds %0d to %0d", z, read_address[z],
                   window_base[z], rounds_written);
            errors++;
          end
          if (handoff_write && read_address[z] == rounds_written[5:0]) begin
            $error("engine %0d reads entry %0d in the cycle it is written", z, read_address[z]);
            errors++;
          end
        end
        if (handoff_write) begin
          if ((rounds_written - window_base[z]) >= 16'd64) begin
            $error("round %0d written over round %0d, still in the window of engine %0d at base %0d",
                   rounds_written, rounds_written - 16'd64, z, window_base[z]);
            errors++;
          end
          if (int'(rounds_written - window_base[z]) > closest)
            closest = int'(rounds_written - window_base[z]);
          if ((rounds_written - window_base[z]) == 16'd63)
            writes_full++;
        end
      end
    end
  end

  // The engine reads its window's rounds in order from its base.
  always_ff @(posedge clk) begin
    for (int z = 0; z < 2; z++) begin
      if (reset || (commit_valid[z] && commit_ready[z]))
        read_round[z] <= reset ? 16'd0 : window_base[z] + 16'd11;
      else if (read_enable[z])
        read_round[z] <= (read_round[z] == window_base[z] + 16'd21) ? window_base[z] : read_round[z] + 16'd1;
    end
  end

  // ROOT STORE ORDER
  // The root memory has one port and writes its array at the edge, so a read
  // of a node in the cycle after its write must return the word written.
  int write_then_read [2] = '{0, 0};
  int read_then_write [2] = '{0, 0};

  for (genvar z = 0; z < 2; z++) begin : g_root
    logic        enable;
    logic        write;
    logic [10:0] address;
    logic [38:0] data;
    logic        last_write;
    logic        last_read;
    logic [10:0] last_address;
    logic [38:0] last_data;
    logic        expect_word;
    logic [38:0] expected_word;

    assign enable = g_engine[z].dut.root_enable;
    assign write = g_engine[z].dut.root_write;
    assign address = g_engine[z].dut.root_address;
    assign data = g_engine[z].dut.root_write_data;

    always @(posedge clk) begin
      if (reset) begin
        last_write <= 1'b0;
        last_read <= 1'b0;
        expect_word <= 1'b0;
      end else begin
        if (expect_word && g_engine[z].dut.root_read_data !== expected_word) begin
          $error("engine %0d: node %0d read in the cycle after its write gave %h, written %h", z, last_address,
                 g_engine[z].dut.root_read_data, expected_word);
          errors++;
        end
        expect_word <= 1'b0;
        if (enable && !write && last_write && address == last_address) begin
          write_then_read[z]++;
          expect_word <= 1'b1;
          expected_word <= last_data;
        end
        if (enable && write && last_read && address == last_address)
          read_then_write[z]++;
        last_write <= enable && write;
        last_read <= enable && !write;
        last_address <= address;
        last_data <= data;
      end
    end
  end

  // COMMIT CHECK
  int commits [2] = '{0, 0};
  int commits_held = 0;

  // With +stall each engine's commits are refused for 1,500 cycles out of
  // every 3,000, the two engines in turn, so a window waits long enough at
  // its commit for the ring to fill behind it.
  int stall_cycle = 0;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_ready <= '0;
    end else begin
      stall_cycle <= stall_cycle + 1;
      for (int z = 0; z < 2; z++)
        commit_ready[z] <= !stall || ((stall_cycle / 1500) % 2 == z);
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      for (int z = 0; z < 2; z++) begin
        if (commit_valid[z] && !commit_ready[z])
          commits_held++;
        if (commit_valid[z] && commit_ready[z]) begin
          if (commits[z] >= window_total) begin
            $error("engine %0d: commit beyond the last window", z);
            errors++;
          end else if ((commit_window[z] != 4'(commits[z])) ||
                       (commit_mask[z] != vectors[2 + round_total + z * window_total + commits[z]][120:0])) begin
            $error("engine %0d window %0d: got %0d %h, expected %h", z, commits[z], commit_window[z], commit_mask[z],
                   vectors[2 + round_total + z * window_total + commits[z]][120:0]);
            errors++;
          end
          commits[z]++;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sparse";
    stall = $test$plusargs("stall");
    $readmemh({"tests/unit/uf_", test_name, ".hex"}, vectors);
    round_total = int'(vectors[0]);
    window_total = int'(vectors[1]);
    reset = 1'b1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    fork
      wait ((commits[0] == window_total) && (commits[1] == window_total));
      begin
        repeat (200000 * window_total) @(posedge clk);
        $error("watchdog: %0d and %0d of %0d windows committed", commits[0], commits[1], window_total);
      end
    join_any
    repeat (20) @(posedge clk);
    $display("test %s%s: %0d rounds, %0d windows, at most %0d rounds held behind a base when written, %0d writes into the last free entry, %0d cycles of a commit held",
             test_name, stall ? " stalled" : "", round_total, window_total, closest, writes_full, commits_held);
    $display("test %s: root store, one node written then read in consecutive cycles X %0d Z %0d, read then written X %0d Z %0d",
             test_name, write_then_read[0], write_then_read[1], read_then_write[0], read_then_write[1]);
    if (errors == 0 && commits[0] == window_total && commits[1] == window_total)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
