`timescale 1ns/1ps

`ifndef CISTUS_TOP
`define CISTUS_TOP cistus
`endif
`ifndef LANE_SITES
`define LANE_SITES 10
`endif
`ifndef ROUND_CYCLES
`define ROUND_CYCLES 1196
`endif

module reset_x_tb;

  localparam real PERIOD_NS = 0.714;
  localparam int RESET_CYCLES = 16;     // the specified minimum
  localparam int IDLE_CYCLES = 32;
  localparam int SETTLE_EDGES = 3;      // the synchronizer's two stages and the reset itself
  localparam int TRAFFIC_CYCLES = `ROUND_CYCLES + 604;  // in layer 2 of the second round

  // CLOCK AND PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         syn_valid;
  logic         syn_ready;
  logic [127:0] syn_data;
  logic         cor_valid;
  logic         cor_ready;
  logic [127:0] cor_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  // RESULTS
  // The probes bound into the RTL report through unknown_register when check fires.
  event check;
  string phase;
  int unknown_count;
  int probed_count;
  int port_faults;
  int data_notes;
  int edges;
  int reset_edges;
  int taken;
  int delivered;
  bit in_reset;
  bit watching;

  // Probe scopes end in the probe's own instance name, which is dropped
  function automatic string owner(input string scope);
    int cut;
    cut = scope.len() - 14;
    if (cut > 0 && scope.substr(cut, scope.len() - 1) == ".u_reset_probe")
      return scope.substr(0, cut - 1);
    return scope;
  endfunction

  task automatic unknown_register(input string scope, input string name);
    unknown_count++;
    if (unknown_count <= 40)
      $display("UNKNOWN %s: %s.%s", phase, owner(scope), name);
  endtask

  task automatic wrong_register(input string scope, input string name);
    unknown_count++;
    if (unknown_count <= 40)
      $display("NOT RESET %s: %s.%s differs from its reset value", phase, owner(scope), name);
  endtask

  task automatic probed(input int count);
    probed_count += count;
  endtask

  task automatic port_fault(input string text);
    port_faults++;
    if (port_faults <= 20)
      $display("FAULT edge %0d: %s", edges, text);
  endtask

  // PORT MONITOR
  // Control outputs are sampled between edges from the third edge of reset on.
  always @(posedge core_clk) begin
    edges <= edges + 1;
    if (core_rst_n === 1'b1 && syn_valid === 1'b1 && syn_ready === 1'b1)
      taken <= taken + 1;
    if (core_rst_n === 1'b1 && cor_valid === 1'b1 && cor_ready === 1'b1)
      delivered <= delivered + 1;
    reset_edges <= core_rst_n === 1'b1 ? 0 : reset_edges + 1;
  end

  always @(negedge core_clk) begin
    if (watching) begin
      if ($isunknown(syn_ready))
        port_fault($sformatf("syn_ready is %b", syn_ready));
      if ($isunknown(cor_valid))
        port_fault($sformatf("cor_valid is %b", cor_valid));
      if ($isunknown(scan_out))
        port_fault($sformatf("scan_out is %b", scan_out));
      if (reset_edges >= SETTLE_EDGES && (syn_ready !== 1'b0 || cor_valid !== 1'b0))
        port_fault("syn_ready or cor_valid high in reset");
      if (cor_valid === 1'b1 && $isunknown(cor_data))
        port_fault("cor_data unknown while cor_valid is high");
    end
  end

  // Registers and enables, and the data bus whose valid is low
  task automatic check_state(input string name);
    int unknown_before;
    phase = name;
    unknown_before = unknown_count;
    probed_count = 0;
    -> check;
    #0;
    if (probed_count == 0)
      unknown_register("reset_x_tb", "no probe answered");
    if ($isunknown(dut.u_reset_sync.first_n) || $isunknown(dut.u_reset_sync.second_n))
      unknown_register("reset_x_tb.dut.u_reset_sync", "first_n, second_n");
    $display("STEP %s: %0d of %0d control registers and enables unknown or off their reset value",
             name, unknown_count - unknown_before, probed_count);
    if (cor_valid === 1'b0 && $isunknown(cor_data)) begin
      data_notes++;
      $display("NOTE %s: cor_data has %0d unknown bits while cor_valid is low", name, $countbits(cor_data, 1'bx, 1'bz));
    end
  endtask

  // SEQUENCE
  initial begin
    core_rst_n = 1'b0;
    syn_valid = 1'b0;
    syn_data = '0;
    cor_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    edges = 0;
    reset_edges = 0;
    taken = 0;
    delivered = 0;
    unknown_count = 0;
    probed_count = 0;
    port_faults = 0;
    data_notes = 0;
    in_reset = 1'b1;
    watching = 1'b0;

    $display("SITES elaborated %0d, %0d asked for, %0d cycles a round", dut.LANE_SITES, `LANE_SITES, `ROUND_CYCLES);
    if (dut.LANE_SITES != `LANE_SITES)
      port_fault($sformatf("%0d lane sites elaborated, %0d asked for", dut.LANE_SITES, `LANE_SITES));

    wait (edges == SETTLE_EDGES);
    watching = 1'b1;
    wait (edges == RESET_CYCLES);
    @(negedge core_clk);
    check_state("end of reset");

    // The run means nothing unless memories and datapath registers start unknown
    if (!$isunknown(dut.u_predecoder.u_activations.u_layer1_bank.u_macro.mem[0]) ||
        !$isunknown(dut.u_predecoder.u_lanes.g_site[0].u_site.op_weight))
      unknown_register("reset_x_tb", "memory word or datapath register known at the end of reset, the run is not four-state");

    // Release a quarter period after the falling edge, away from both edges
    #(PERIOD_NS / 4.0);
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (IDLE_CYCLES) @(negedge core_clk);
    check_state($sformatf("%0d idle cycles after release", IDLE_CYCLES));

    // TRAFFIC
    // Rounds run on weights that were never written, and cor_ready toggles, so that unknown
    // activations pass the lanes and packets wait in the buffers when the reset comes.
    for (int cycle = 0; cycle < TRAFFIC_CYCLES + RESET_CYCLES; cycle++) begin
      syn_valid = 1'b1;
      syn_data = '0;
      for (int event_bit = 0; event_bit < 120; event_bit++)
        syn_data[event_bit] = $urandom % 16 == 0;
      cor_ready = $urandom % 2;
      if (cycle == TRAFFIC_CYCLES) begin
        $display("STEP reset inside traffic: %0d packets taken, %0d delivered, pre-decoder in %s",
                 taken, delivered, dut.u_predecoder.u_sequencer.state.name());
        if (taken == 0 || delivered == 0 || dut.u_predecoder.u_sequencer.state == 0)
          port_fault("the reset did not fall inside a round with packets under way");
        #(PERIOD_NS / 4.0);
        core_rst_n = 1'b0;
        in_reset = 1'b1;
      end
      @(negedge core_clk);
    end
    check_state("end of a reset inside a round");

    syn_valid = 1'b0;
    syn_data = '0;
    cor_ready = 1'b1;
    #(PERIOD_NS / 4.0);
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (IDLE_CYCLES) @(negedge core_clk);
    check_state($sformatf("%0d idle cycles after the second release", IDLE_CYCLES));

    $display("SUMMARY resets of %0d cycles from power-up and after %0d cycles of traffic, %0d unknown or unreset registers and enables, %0d port faults, %0d data notes",
             RESET_CYCLES, TRAFFIC_CYCLES, unknown_count, port_faults, data_notes);
    if (unknown_count == 0 && port_faults == 0)
      $display("RESET_X PASS");
    else begin
      $display("RESET_X FAIL");
      $error("control state unknown after reset");
    end
    $finish;
  end

endmodule
