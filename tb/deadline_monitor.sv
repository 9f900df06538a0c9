// Deadline monitor for sustained arrival, bound into the block under test.
`ifndef CISTUS_TOP
`define CISTUS_TOP cistus
`endif

// ENGINE WINDOWS
module engine_watch #(
  parameter int Z_TYPE = 0
) (
  input logic clk,
  input logic reset,
  input logic start,
  input logic commit_valid,
  input logic commit_ready
);

  longint unsigned round_interval;    // cycles between offered rounds, +round_interval
  longint unsigned deadline;
  longint unsigned cycle;
  longint unsigned started;
  longint unsigned total;
  longint unsigned worst;
  int              worst_window;
  int              windows;
  int              late;               // windows longer than 11 round intervals
  bit              busy;
  string           name;

  initial begin
    if (!$value$plusargs("round_interval=%d", round_interval))
      round_interval = 1400;
    deadline = 11 * round_interval;
    name = Z_TYPE ? "Z" : "X";
    cycle = 0;
    total = 0;
    worst = 0;
    worst_window = -1;
    windows = 0;
    late = 0;
    busy = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      busy <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        started <= cycle;
      end
      if (busy && commit_valid && commit_ready) begin
        longint unsigned length;
        length = cycle - started + 1;
        $display("WINDOW engine %s window %0d cycles %0d", name, windows, length);
        total += length;
        if (length > worst) begin
          worst = length;
          worst_window = windows;
        end
        if (length > deadline)
          late++;
        windows++;
        busy <= 1'b0;
      end
    end
  end

  final
    $display("DEADLINE engine %s windows %0d mean %0d worst %0d (window %0d) over %0d cycles %0d",
             name, windows, windows ? total / longint'(windows) : 0, worst, worst_window, deadline, late);

endmodule

// HAND-OFF OCCUPANCY
module handoff_watch (
  input logic        clk,
  input logic        reset,
  input logic        handoff_write,
  input logic [59:0] handoff_x,
  input logic [59:0] handoff_z,
  input logic [15:0] rounds_written,
  input logic [15:0] x_window_base,
  input logic [15:0] z_window_base
);

  logic [15:0] x_held;
  logic [15:0] z_held;
  int          peak;
  longint unsigned full_cycles;
  longint unsigned x_events;         // residual defects written
  longint unsigned z_events;

  assign x_held = rounds_written - x_window_base;
  assign z_held = rounds_written - z_window_base;

  initial begin
    peak = 0;
    full_cycles = 0;
    x_events = 0;
    z_events = 0;
  end

  always @(posedge clk)
    if (!reset) begin
      if (handoff_write) begin
        x_events += longint'($countones(handoff_x));
        z_events += longint'($countones(handoff_z));
      end
      if (int'(x_held) > peak)
        peak = int'(x_held);
      if (int'(z_held) > peak)
        peak = int'(z_held);
      if (x_held >= 16'd64 || z_held >= 16'd64)
        full_cycles++;
    end

  final begin
    $display("DEADLINE hand-off peak %0d of 64 rounds, full %0d cycles, %0d rounds written", peak, full_cycles,
             rounds_written);
    $display("DEADLINE residual defects X %0d Z %0d", x_events, z_events);
  end

endmodule

// HISTORY OCCUPANCY
module history_watch (
  input logic       clk,
  input logic       reset,
  input logic [8:0] stored
);

  int peak;

  initial peak = 0;

  always @(posedge clk)
    if (!reset && int'(stored) > peak)
      peak = int'(stored);

  final
    $display("DEADLINE history peak %0d of 256 rounds", peak);

endmodule

// SYNDROME PORT
// syn_ready is low through reset and for two edges after it, so falls are
// counted only once it has been seen high.
module ready_watch (
  input logic clk,
  input logic reset,
  input logic syn_ready
);

  bit              seen_high;
  bit              last;
  int              falls;
  longint unsigned low_cycles;
  longint unsigned cycle;
  longint unsigned first_fall;

  initial begin
    seen_high = 1'b0;
    last = 1'b0;
    falls = 0;
    low_cycles = 0;
    cycle = 0;
    first_fall = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      seen_high = 1'b0;
    end else begin
      if (seen_high && !syn_ready)
        low_cycles++;
      if (seen_high && last && !syn_ready) begin
        if (falls == 0)
          first_fall = cycle;
        falls++;
      end
      if (syn_ready)
        seen_high = 1'b1;
    end
    last = syn_ready;
  end

  final begin
    $display("DEADLINE syn_ready fell %0d times, low %0d cycles, first at cycle %0d", falls, low_cycles, first_fall);
    if (falls == 0 && seen_high)
      $display("DEADLINE PASS");
    else
      $display("DEADLINE FAIL");
  end

endmodule

bind uf_engine engine_watch #(.Z_TYPE(Z_TYPE)) u_engine_watch (
  .clk          (clk),
  .reset        (reset),
  .start        (start),
  .commit_valid (commit_valid),
  .commit_ready (commit_ready)
);

bind handoff handoff_watch u_handoff_watch (
  .clk            (clk),
  .reset          (reset),
  .handoff_write  (handoff_write),
  .handoff_x      (handoff_x),
  .handoff_z      (handoff_z),
  .rounds_written (rounds_written),
  .x_window_base  (x_window_base),
  .z_window_base  (z_window_base)
);

bind syndrome_history history_watch u_history_watch (
  .clk    (clk),
  .reset  (reset),
  .stored (stored)
);

bind `CISTUS_TOP ready_watch u_ready_watch (
  .clk       (core_clk),
  .reset     (reset),
  .syn_ready (syn_ready)
);
