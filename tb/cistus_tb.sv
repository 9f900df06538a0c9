`timescale 1ns/1ps

`ifndef CISTUS_TOP
`define CISTUS_TOP cistus
`endif

module cistus_tb;

  localparam int DEPTH = 32768;
  localparam int EPOCHS = 32;
  localparam int KINDS = 5;
  localparam int ARRIVALS = 4096;
  localparam int SHOWN = 8;             // mismatches printed in full
  localparam longint unsigned WAIT_LIMIT = 64'd3000000;

  localparam logic [7:0] OP_HEADER = 8'hC1;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_READY = 8'h03;
  localparam logic [7:0] OP_RESET = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_STALL = 8'h06;
  localparam logic [7:0] OP_FIGURE = 8'h08;
  localparam logic [7:0] OP_STALLS = 8'h0A;
  localparam logic [7:0] OP_PACE = 8'h0B;
  localparam logic [7:0] OP_EPOCH = 8'hE0;
  localparam logic [7:0] OP_PACKET = 8'hF0;

  localparam logic [1:0] READY_HIGH = 2'd0;
  localparam logic [1:0] READY_LOW = 2'd1;
  localparam logic [1:0] READY_RANDOM = 2'd2;

  // CLOCK AND RESET
  real period_ns;
  real sample_ns;
  logic core_clk;
  logic core_rst_n;
  longint unsigned cycle;
  longint unsigned watchdog_cycles;

  // PORTS
  logic syn_valid;
  logic syn_ready;
  logic [127:0] syn_data;
  logic cor_valid;
  logic cor_ready;
  logic [127:0] cor_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `CISTUS_TOP dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .syn_valid  (syn_valid),
    .syn_ready  (syn_ready),
    .syn_data   (syn_data),
    .cor_valid  (cor_valid),
    .cor_ready  (cor_ready),
    .cor_data   (cor_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // VECTORS
  logic [167:0] vectors [0:DEPTH-1];
  string test_name;
  string case_folder;
  int stim_count;
  int epoch_total;
  int epoch_base [EPOCHS][KINDS];
  int epoch_count [EPOCHS][KINDS];

  // STATE
  int epoch;                            // -1 until the first reset is released
  bit judging;                          // outputs are judged once reset has acted
  bit in_reset;
  int reset_edges;                      // rising edges seen with core_rst_n low
  int received [KINDS];
  longint unsigned arrival [KINDS][ARRIVALS];
  longint unsigned stall_cycles;        // syn_valid high and syn_ready low
  int mismatches;
  int faults;
  longint unsigned accepted;
  longint unsigned delivered;
  logic [1:0] ready_mode;
  int ready_percent;
  longint unsigned ready_hold;          // cycles left of a timed cor_ready low
  logic held_valid;
  logic [127:0] held_data;
  real rise_time;
  longint unsigned release_cycle;
  bit timing_first;                     // report when the first packet after a reset is taken
  bit rising;                           // syn_ready must rise at the second edge after release
  logic [1:0] reset_samples;            // core_rst_n at the last two edges, the older in bit 1
  int half_ps;
  int sample_ps;                        // where the port checks stand in a cycle, after the falling edge
  bit edge_ready;                       // syn_ready at the last rising edge
  longint unsigned edge_cycle;
  longint unsigned reset_offers;        // edges in reset with syn_valid high
  longint unsigned reset_receives;      // edges in reset with cor_ready high

  // MEMORY ACTIVITY
  activity_monitor u_activity (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .syn_valid (syn_valid),
    .syn_ready (syn_ready),
    .syn_data  (syn_data),
    .cor_valid (cor_valid),
    .cor_ready (cor_ready),
    .cor_data  (cor_data)
  );

  // FAULT REPORTING
  task automatic fault(input string text);
    faults++;
    if (faults <= SHOWN)
      $display("FAULT cycle %0d epoch %0d: %s", cycle, epoch, text);
  endtask

  task automatic finish_run();
    $display("STEP cycle %0d: %0d edges in reset with syn_valid high, %0d with cor_ready high",
             cycle, reset_offers, reset_receives);
    faults += activity::verdict();
    faults += activity::site_verdict();
    $display("SUMMARY test=%s cycles %0d accepted %0d delivered %0d mismatches %0d faults %0d",
             test_name, cycle, accepted, delivered, mismatches, faults);
    $display("FIGURE cycles %0d", cycle);
    if (mismatches == 0 && faults == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches, %0d other faults", mismatches, faults);
    $finish;
  endtask

  // CLOCK
  initial begin
    core_clk = 1'b0;
    rise_time = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    sample_ns = period_ns / 4.0;
    half_ps = int'(period_ns * 500.0);
    sample_ps = int'(sample_ns * 1000.0);
    forever begin
      #(period_ns / 2.0);
      check_edge();
      rise_time = $realtime;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    reset_samples <= {reset_samples[0], core_rst_n};
    if (core_rst_n !== 1'b1)
      reset_edges <= reset_edges + 1;
    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      $display("FAULT cycle %0d: watchdog expired", cycle);
      faults++;
      finish_run();
    end
  end

  // OUTPUTS CHANGE ONLY AT CLOCK EDGES
  // The clock process stamps each rising edge before it raises the clock, so
  // an output that a register drives sees its own edge's stamp.
  always @(syn_ready or cor_valid)
    if (judging && $realtime != rise_time)
      fault($sformatf("syn_ready or cor_valid changed at %0.3f ns, between clock edges", $realtime));

  // COR_READY DRIVER
  always @(negedge core_clk) begin
    if (ready_hold != 0) begin
      ready_hold <= ready_hold - 1;
      cor_ready <= 1'b0;
    end else if (ready_mode == READY_LOW)
      cor_ready <= 1'b0;
    else if (ready_mode == READY_RANDOM)
      cor_ready <= ($urandom % 100) < ready_percent;
    else
      cor_ready <= 1'b1;
  end

  // CORRECTION PORT MONITOR
  task automatic take_packet();
    int kind;
    int index;
    logic [127:0] expected;
    kind = int'(cor_data[127:125]);
    delivered++;
    if (epoch < 0)
      return;
    if (kind >= KINDS) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("MISMATCH cycle %0d epoch %0d: packet of unknown kind %0d: %032h", cycle, epoch, kind, cor_data);
      return;
    end
    index = received[kind];
    received[kind]++;
    if (index < ARRIVALS)
      arrival[kind][index] = cycle;
    if (index >= epoch_count[epoch][kind]) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("MISMATCH cycle %0d epoch %0d: kind %0d packet %0d beyond the %0d expected: %032h",
                 cycle, epoch, kind, index, epoch_count[epoch][kind], cor_data);
      return;
    end
    expected = vectors[epoch_base[epoch][kind] + index][127:0];
    if (cor_data !== expected) begin
      mismatches++;
      if (mismatches <= SHOWN) begin
        $display("MISMATCH cycle %0d epoch %0d: kind %0d packet %0d", cycle, epoch, kind, index);
        $display("  got      %032h", cor_data);
        $display("  expected %032h", expected);
        $display("  differ   %032h", cor_data ^ expected);
      end
    end
  endtask

  // PORT CHECKS
  // The clock process runs these just before each rising edge, so they take
  // no time step of their own. Inputs change only at falling edges and outputs
  // only at rising edges, so the values are those of the sample point a
  // quarter period after the falling edge. Only core_rst_n can change in
  // between, and the reset task then updates its flags after the edge.

  // No transfer in reset
  // The internal reset is worked out from core_rst_n, so that the check runs
  // on netlists as well: the registers take the reset at every edge that
  // follows, by two edges, one that sampled core_rst_n low. It also covers the
  // first reset, whose effect on the ports does not depend on the start state.
  task automatic check_reset_transfers();
    if (reset_samples[1] === 1'b0) begin
      if (syn_valid === 1'b1)
        reset_offers++;
      if (cor_ready === 1'b1)
        reset_receives++;
      if (syn_valid === 1'b1 && syn_ready === 1'b1)
        fault($sformatf("syndrome packet taken at edge %0d, with the internal reset in effect", cycle + 1));
      if (cor_valid === 1'b1 && cor_ready === 1'b1)
        fault($sformatf("correction packet delivered at edge %0d, with the internal reset in effect", cycle + 1));
    end
  endtask

  // Port protocol and scoreboard
  task automatic check_ports();
    if (judging) begin
      if ($isunknown(cor_valid) || $isunknown(syn_ready))
        fault($sformatf("unknown value on syn_ready (%b) or cor_valid (%b)", syn_ready, cor_valid));
      if (in_reset && reset_edges >= 2 && (cor_valid !== 1'b0 || syn_ready !== 1'b0))
        fault("syn_ready or cor_valid high after the second edge of reset");
      if (rising && cycle - release_cycle < 3 && syn_ready !== 1'b0)
        fault($sformatf("syn_ready high %0d edges after the release, before edge B+2", cycle - release_cycle - 1));
      if (rising && cycle - release_cycle >= 3) begin
        if (syn_ready !== 1'b1)
          fault("syn_ready still low at edge B+2 after the release");
        rising = 1'b0;
      end
      if (syn_valid === 1'b1 && syn_ready !== 1'b1 && !in_reset)
        stall_cycles++;
      if (cor_valid === 1'b1 && cor_ready === 1'b1)
        take_packet();
      if (held_valid && cor_valid !== 1'b1 && !in_reset)
        fault("cor_valid fell before its packet was taken");
      if (held_valid && cor_valid === 1'b1 && cor_data !== held_data && !in_reset)
        fault("cor_data changed while its packet waited for cor_ready");
      held_valid = cor_valid === 1'b1 && cor_ready !== 1'b1 && !in_reset;
      held_data = cor_data;
    end
  endtask

  task automatic check_edge();
    edge_ready = syn_ready === 1'b1;
    edge_cycle = cycle;
    check_reset_transfers();
    check_ports();
  endtask

  // A change of core_rst_n between the sample point and the rising edge
  // reaches the checks only after that edge.
  task automatic pass_sample_point(input int offset_ps);
    if (offset_ps >= sample_ps && offset_ps < half_ps)
      @(posedge core_clk);
  endtask

  // STIMULUS
  task automatic next_edge();
    @(negedge core_clk);
  endtask

  // Offer one syndrome packet. With a stall limit, give up once syn_ready has
  // stayed low that many cycles and leave the packet offered.
  task automatic offer(input logic [127:0] data, input longint unsigned stall_limit, output bit taken);
    longint unsigned waited;
    waited = 0;
    taken = 1'b0;
    syn_valid = 1'b1;
    syn_data = data;
    forever begin
      next_edge();
      if (edge_ready) begin
        taken = 1'b1;
        accepted++;
        if (timing_first)
          $display("STEP cycle %0d: first packet after reset taken %0d cycles after release",
                   edge_cycle, edge_cycle - release_cycle);
        timing_first = 1'b0;
        syn_valid = 1'b0;
        return;
      end
      waited++;
      if (stall_limit != 0 && waited >= stall_limit)
        return;
      if (waited > WAIT_LIMIT) begin
        fault($sformatf("packet %032h not taken after %0d cycles", data, waited));
        finish_run();
      end
    end
  endtask

  task automatic start_epoch();
    epoch++;
    for (int kind = 0; kind < KINDS; kind++)
      received[kind] = 0;
    if (epoch >= epoch_total) begin
      $display("FAULT: vectors hold %0d epochs, the stimulus starts more", epoch_total);
      faults++;
      finish_run();
    end
  endtask

  // Assert core_rst_n at a random phase and release it at least the given
  // number of cycles later, at another random phase. Neither edge falls on a
  // clock edge. The next packet is offered from the release on, or from
  // before the assertion on, in which case the port may take it before the
  // internal reset acts and must take it again after the release.
  task automatic apply_reset(input int cycles, input bit offer_next, input bit offer_through,
                             input logic [127:0] next_data);
    int period_ps;
    int assert_ps;
    int release_ps;
    longint unsigned released;
    period_ps = int'(period_ns * 1000.0);
    assert_ps = 0;
    if (offer_through) begin
      syn_valid = 1'b1;
      syn_data = next_data;
    end
    if (core_rst_n !== 1'b0) begin
      assert_ps = 1 + int'($urandom % (period_ps - 2));
      if (assert_ps == period_ps / 2)
        assert_ps++;
      #(assert_ps * 0.001);
      core_rst_n = 1'b0;
      $display("STEP cycle %0d: reset asserted", cycle);
    end
    reset_edges = 0;
    pass_sample_point(assert_ps);
    in_reset = 1'b1;
    held_valid = 1'b0;
    repeat (cycles) next_edge();
    syn_valid = offer_next | offer_through;
    syn_data = offer_next | offer_through ? next_data : '0;
    release_ps = assert_ps + 1 + int'($urandom % (period_ps - 1 - assert_ps));
    if (release_ps == period_ps / 2)
      release_ps++;
    if (release_ps >= period_ps)
      release_ps = period_ps - 1;
    #(release_ps * 0.001);
    core_rst_n = 1'b1;
    judging = 1'b1;
    released = cycle;
    pass_sample_point(release_ps);
    in_reset = 1'b0;
    release_cycle = released;
    rising = 1'b1;
    start_epoch();
    next_edge();
  endtask

  task automatic drain(input longint unsigned limit);
    longint unsigned waited;
    bit done;
    waited = 0;
    forever begin
      done = 1'b1;
      for (int kind = 0; kind < KINDS; kind++)
        if (received[kind] < epoch_count[epoch][kind])
          done = 1'b0;
      if (done)
        return;
      if (waited >= limit) begin
        for (int kind = 0; kind < KINDS; kind++)
          if (received[kind] < epoch_count[epoch][kind])
            fault($sformatf("drain timed out: kind %0d has %0d of %0d packets",
                            kind, received[kind], epoch_count[epoch][kind]));
        finish_run();
      end
      waited++;
      next_edge();
    end
  endtask

  // Steady-state cycles per round. Every round is offered at once and
  // cor_ready stays high, so neither the port nor the history holds the
  // pre-decoder back. The pre-decoder's rate is the spacing of the X flip
  // packets between two round indices. The engines' rate is the spacing of
  // the later of the X and Z commits between two windows, over 11 rounds a
  // window. The figure is the slower of the two, which is what a stream
  // longer than the hand-off could sustain.
  function automatic longint unsigned spacing(input longint unsigned span, input longint unsigned steps);
    return (span + steps / 2) / steps;
  endfunction

  task automatic report_figure(input logic [127:0] bounds);
    int first_round;
    int last_round;
    int first_window;
    int last_window;
    longint unsigned predecoder;
    longint unsigned engines;
    longint unsigned start;
    longint unsigned stop;
    first_round = int'(bounds[15:0]);
    last_round = int'(bounds[31:16]);
    first_window = int'(bounds[47:32]);
    last_window = int'(bounds[63:48]);
    if (last_round <= first_round || last_round >= ARRIVALS || received[0] <= last_round ||
        last_window <= first_window || received[2] <= last_window || received[3] <= last_window) begin
      fault("round_cycles needs more flip or commit packets than arrived");
      return;
    end
    predecoder = spacing(arrival[0][last_round] - arrival[0][first_round], longint'(last_round - first_round));
    start = arrival[2][first_window] > arrival[3][first_window] ? arrival[2][first_window] : arrival[3][first_window];
    stop = arrival[2][last_window] > arrival[3][last_window] ? arrival[2][last_window] : arrival[3][last_window];
    engines = spacing(stop - start, 11 * longint'(last_window - first_window));
    $display("STEP cycle %0d: pre-decoder %0d cycles a round, engines %0d cycles a round", cycle, predecoder, engines);
    $display("FIGURE round_cycles %0d", predecoder > engines ? predecoder : engines);
  endtask

  // Flip packets that leave slower than the pre-decoder can make them show
  // that the hand-off is full and the engines hold the pre-decoder back.
  task automatic check_pace(input logic [127:0] bounds);
    int first;
    int last;
    longint unsigned slowest;
    longint unsigned pace;
    first = int'(bounds[15:0]);
    last = int'(bounds[31:16]);
    slowest = longint'(bounds[63:32]);
    if (last <= first || last >= ARRIVALS || received[0] <= last) begin
      fault("the pace check needs more flip packets than arrived");
      return;
    end
    pace = spacing(arrival[0][last] - arrival[0][first], longint'(last - first));
    if (pace < slowest)
      fault($sformatf("X flip packets %0d to %0d left every %0d cycles, the engines never held the pre-decoder back",
                      first, last, pace));
    else
      $display("STEP cycle %0d: X flip packets %0d to %0d left every %0d cycles", cycle, first, last, pace);
  endtask

  // VECTOR TABLE
  task automatic load_vectors();
    int position;
    logic [167:0] word;
    $readmemh({case_folder, "/", test_name, ".hex"}, vectors);
    word = vectors[0];
    if (word[167:160] !== OP_HEADER) begin
      $display("FAULT: %s/%s.hex has no header", case_folder, test_name);
      faults++;
      finish_run();
    end
    stim_count = int'(word[31:0]);
    epoch_total = int'(word[63:32]);
    watchdog_cycles = longint'(word[127:64]);
    if (epoch_total > EPOCHS) begin
      $display("FAULT: %0d epochs, the bench holds %0d", epoch_total, EPOCHS);
      faults++;
      finish_run();
    end
    position = stim_count + 1;
    for (int index = 0; index < epoch_total; index++) begin
      word = vectors[position];
      if (word[167:160] !== OP_EPOCH) begin
        $display("FAULT: epoch %0d header missing at word %0d", index, position);
        faults++;
        finish_run();
      end
      position++;
      for (int kind = 0; kind < KINDS; kind++) begin
        epoch_count[index][kind] = int'(word[16*kind +: 16]);
        epoch_base[index][kind] = position;
        for (int offset = 0; offset < epoch_count[index][kind]; offset++)
          if (vectors[position + offset][167:160] !== (OP_PACKET | 8'(kind))) begin
            $display("FAULT: word %0d should hold an expected kind %0d packet", position + offset, kind);
            faults++;
            finish_run();
          end
        position += epoch_count[index][kind];
      end
    end
  endtask

  // SEQUENCER
  initial begin
    logic [167:0] command;
    logic [31:0] argument;
    bit taken;
    bit stalled;

    core_rst_n = 1'b0;
    syn_valid = 1'b0;
    syn_data = '0;
    cor_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    watchdog_cycles = 0;
    epoch = -1;
    judging = 1'b0;
    in_reset = 1'b1;
    reset_edges = 0;
    mismatches = 0;
    faults = 0;
    accepted = 0;
    delivered = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_hold = 0;
    held_valid = 1'b0;
    held_data = '0;
    stalled = 1'b0;
    release_cycle = 0;
    stall_cycles = 0;
    timing_first = 1'b0;
    reset_samples = 2'b11;
    reset_offers = 0;
    reset_receives = 0;
    for (int kind = 0; kind < KINDS; kind++)
      received[kind] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    load_vectors();
    $display("RUN test=%s period %0.3f ns, %0d commands, %0d epochs", test_name, period_ns, stim_count, epoch_total);

    next_edge();
    for (int index = 1; index <= stim_count; index++) begin
      command = vectors[index];
      argument = command[159:128];
      if (stalled && command[167:160] != OP_RESET)
        continue;
      case (command[167:160])
        OP_SEND: begin
          offer(command[127:0], 0, taken);
        end
        OP_STALL: begin
          offer(command[127:0], argument, taken);
          stalled = !taken;
        end
        OP_IDLE: begin
          syn_valid = 1'b0;
          repeat (argument) next_edge();
        end
        OP_READY: begin
          ready_mode = argument[1:0];
          ready_percent = int'(argument[15:8]);
          ready_hold = longint'(argument[31:16]) * 16;
        end
        OP_RESET: begin
          if (argument[30] && !stalled)
            fault("the front end took every packet before the reset, no back-pressure was seen");
          if (index + 1 <= stim_count)
            apply_reset(int'(argument[23:0]), argument[31], argument[29], vectors[index + 1][127:0]);
          else
            apply_reset(int'(argument[23:0]), 1'b0, 1'b0, '0);
          timing_first = 1'b1;
          stalled = 1'b0;
        end
        OP_DRAIN: begin
          drain(longint'(argument) * 16);
        end
        OP_FIGURE: begin
          report_figure(command[127:0]);
        end
        OP_PACE: begin
          check_pace(command[127:0]);
        end
        OP_STALLS: begin
          if (stall_cycles < longint'(argument))
            fault($sformatf("syn_ready held the port back %0d cycles, at least %0d expected", stall_cycles, argument));
          else
            $display("STEP cycle %0d: syn_ready held the port back %0d cycles", cycle, stall_cycles);
          stall_cycles = 0;
        end
        default: begin
          $display("FAULT: unknown command %02h at word %0d", command[167:160], index);
          faults++;
          finish_run();
        end
      endcase
    end
    if (stalled)
      fault("the stimulus ended on a packet that was never taken");
    finish_run();
  end

endmodule
