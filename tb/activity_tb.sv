`timescale 1ns/1ps

`ifndef LANE_SITES
`define LANE_SITES 10
`endif

package activity;

  // FIGURES FROM THE SITE COUNT
  localparam int LANE_SITES = `LANE_SITES;
  localparam int SITES = 120;
  localparam int PASSES = (SITES + LANE_SITES - 1) / LANE_SITES;
  localparam int ROUND_WEIGHT_READS = (72 + 8) * PASSES;
  localparam int SWAP_WEIGHT_READS = 27 + 10;
  localparam int WEIGHT_WORDS = 117;
  localparam int WINDOW_ROUNDS = 22;
  localparam int WINDOW_STEP = 11;
  localparam int LOAD_ROOT_WRITES = 22 * 60;
  localparam int CLEAR_EDGE_WRITES = 255;
  localparam int IDLE_EDGES = 2;        // edges from the last packet to the idle rule
  localparam int SHOWN = 8;

  typedef enum int {
    WEIGHT_0, WEIGHT_1, LAYER1, LAYER2, HISTORY_X, HISTORY_Z, HANDOFF_X, HANDOFF_Z,
    ROOT_X, ROOT_Z, EDGE_X, EDGE_Z, UNKNOWN_MEMORY
  } memory_t;

  typedef enum int {
    EVENT_CONTROL, EVENT_NEXT, EVENT_SHIFT, EVENT_RESULT, HANDOFF_COUNT, OTHER_GATE
  } gate_t;

  bit judged;                           // this run's activity is compared
  bit live;                             // the synchronized reset is low at the coming edge

  // Gate counts come only from the probes of the gate check, which binds them
  // to the kit's clock-gate cell; the sign-off runs leave them out.
  bit gates_counted = 1'b0;
  longint unsigned gate_edges [OTHER_GATE + 1];
  longint unsigned idle_gate_edges;

  // SITES SEEN AT THE LAYER-2 BANK
  // A layer-2 pass writes one word a site in consecutive cycles, and the
  // passes are 72 steps apart, so the longest run of writes is the site count.
  int layer2_slot = -1;
  longint unsigned layer2_writes;
  int write_run;
  int longest_run;
  int rtl_sites = 0;                    // LANE_SITES of the RTL, where a probe can read it

  // PORT TRAFFIC SINCE THE LAST RESET
  longint unsigned rounds;
  longint unsigned config_words;
  longint unsigned swap_packets;
  longint unsigned swaps_accepted;
  longint unsigned first_swap_round;
  longint unsigned taken [5];

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The macro instance names are the same in the RTL and in every netlist,
  // where they are flattened into one escaped name.
  function automatic memory_t memory_of(string path);
    if (contains(path, "u_weights.g_bank[0]")) return WEIGHT_0;
    if (contains(path, "u_weights.g_bank[1]")) return WEIGHT_1;
    if (contains(path, "u_activations.u_layer1_bank")) return LAYER1;
    if (contains(path, "u_activations.u_layer2_bank")) return LAYER2;
    if (contains(path, "u_history.u_x_ring")) return HISTORY_X;
    if (contains(path, "u_history.u_z_ring")) return HISTORY_Z;
    if (contains(path, "u_handoff.u_x_ring")) return HANDOFF_X;
    if (contains(path, "u_handoff.u_z_ring")) return HANDOFF_Z;
    if (contains(path, "u_x_engine.u_root_store")) return ROOT_X;
    if (contains(path, "u_z_engine.u_root_store")) return ROOT_Z;
    if (contains(path, "u_x_engine.u_edge_store")) return EDGE_X;
    if (contains(path, "u_z_engine.u_edge_store")) return EDGE_Z;
    return UNKNOWN_MEMORY;
  endfunction

  function automatic gate_t gate_of(string path);
    if (contains(path, "u_events.u_control_gate")) return EVENT_CONTROL;
    if (contains(path, "u_events.u_next_gate")) return EVENT_NEXT;
    if (contains(path, "u_events.u_shift_gate")) return EVENT_SHIFT;
    if (contains(path, "u_events.u_result_gate")) return EVENT_RESULT;
    if (contains(path, "u_handoff.u_count_gate")) return HANDOFF_COUNT;
    return OTHER_GATE;
  endfunction

  // The control banks of the sequencer and the window sequencer are clocked every cycle
  function automatic bit always_open(string path);
    return contains(path, "u_sequencer.u_control_gate") || contains(path, "u_window_sequencer.u_control_gate");
  endfunction

  function automatic void clear();
    memory_activity::clear();
    for (int gate = 0; gate <= OTHER_GATE; gate++)
      gate_edges[gate] = 0;
    idle_gate_edges = 0;
    rounds = 0;
    config_words = 0;
    swap_packets = 0;
    swaps_accepted = 0;
    first_swap_round = 0;
    for (int kind = 0; kind < 5; kind++)
      taken[kind] = 0;
  endfunction

  function automatic longint unsigned windows();
    return rounds >= WINDOW_ROUNDS ? (rounds - WINDOW_ROUNDS) / WINDOW_STEP + 1 : 0;
  endfunction

  // Every packet that the accepted rounds and swaps give has left
  function automatic bit drained();
    return taken[0] == rounds && taken[1] == rounds && taken[2] == windows() && taken[3] == windows() &&
           taken[4] == swap_packets;
  endfunction

  function automatic void watch_layer2();
    longint unsigned writes;
    if (layer2_slot < 0)
      for (int slot = 0; slot < memory_activity::instances; slot++)
        if (memory_of(memory_activity::names[slot]) == LAYER2)
          layer2_slot = slot;
    if (layer2_slot < 0)
      return;
    writes = memory_activity::writes[layer2_slot];
    write_run = writes > layer2_writes ? write_run + 1 : 0;
    if (write_run > longest_run)
      longest_run = write_run;
    layer2_writes = writes;
  endfunction

  // REPORT
  function automatic int site_verdict();
    int missed;
    missed = 0;
    $display("SITES elaborated %0d, from the longest run of layer-2 bank writes; %0d asked for", longest_run,
             LANE_SITES);
    if (rtl_sites != 0)
      $display("SITES elaborated %0d, the RTL's LANE_SITES", rtl_sites);
    if (longest_run != LANE_SITES) begin
      $display("FAULT sites: %0d lane sites elaborated, %0d asked for", longest_run, LANE_SITES);
      missed++;
    end
    if (rtl_sites != 0 && rtl_sites != LANE_SITES) begin
      $display("FAULT sites: the RTL has LANE_SITES = %0d, %0d asked for", rtl_sites, LANE_SITES);
      missed++;
    end
    return missed;
  endfunction

  function automatic int compare(string name, longint unsigned measured, longint unsigned expected, bit at_least);
    bit met;
    met = at_least ? measured >= expected : measured == expected;
    $display("ACTIVITY %-24s %8d %s %8d %s", name, measured, at_least ? "at least" : "of      ", expected,
             met ? "met" : "MISSED");
    return met ? 0 : 1;
  endfunction

  function automatic int verdict();
    longint unsigned reads [UNKNOWN_MEMORY + 1];
    longint unsigned writes [UNKNOWN_MEMORY + 1];
    longint unsigned weighted;
    memory_t memory;
    int missed;
    int idle_faults;
    if (!judged)
      return 0;
    missed = 0;
    idle_faults = 0;
    for (int index = 0; index <= UNKNOWN_MEMORY; index++) begin
      reads[index] = 0;
      writes[index] = 0;
    end
    for (int slot = 0; slot < memory_activity::instances; slot++) begin
      memory = memory_of(memory_activity::names[slot]);
      reads[memory] += memory_activity::reads[slot];
      writes[memory] += memory_activity::writes[slot];

      // An engine that stops with an edge fetch under way keeps reading its edge store
      if (memory_activity::idle_accesses[slot] != 0 &&
          ((memory != EDGE_X && memory != EDGE_Z) || memory_activity::idle_writes[slot] != 0)) begin
        idle_faults++;
        $display("FAULT activity: %0d accesses while the block is idle at %s", memory_activity::idle_accesses[slot],
                 memory_activity::names[slot]);
      end
    end
    if (reads[UNKNOWN_MEMORY] + writes[UNKNOWN_MEMORY] != 0) begin
      $display("FAULT activity: accesses of a memory that the specification does not list");
      missed++;
    end

    weighted = swaps_accepted == 0 || first_swap_round >= rounds ? 0 : rounds - first_swap_round;
    missed += compare("weight bank reads", reads[WEIGHT_0] + reads[WEIGHT_1],
                      ROUND_WEIGHT_READS * weighted + SWAP_WEIGHT_READS * swaps_accepted, 1'b0);
    missed += compare("weight bank writes", writes[WEIGHT_0] + writes[WEIGHT_1], config_words, 1'b0);
    missed += compare("layer-1 bank reads", reads[LAYER1], SITES * rounds, 1'b0);
    missed += compare("layer-1 bank writes", writes[LAYER1], SITES * rounds, 1'b0);
    missed += compare("layer-2 bank reads", reads[LAYER2], SITES * rounds, 1'b0);
    missed += compare("layer-2 bank writes", writes[LAYER2], SITES * rounds, 1'b0);
    missed += compare("history X reads", reads[HISTORY_X], rounds, 1'b0);
    missed += compare("history X writes", writes[HISTORY_X], rounds, 1'b0);
    missed += compare("history Z reads", reads[HISTORY_Z], rounds, 1'b0);
    missed += compare("history Z writes", writes[HISTORY_Z], rounds, 1'b0);
    missed += compare("hand-off X reads", reads[HANDOFF_X], WINDOW_ROUNDS * taken[2], 1'b0);
    missed += compare("hand-off X writes", writes[HANDOFF_X], rounds, 1'b0);
    missed += compare("hand-off Z reads", reads[HANDOFF_Z], WINDOW_ROUNDS * taken[3], 1'b0);
    missed += compare("hand-off Z writes", writes[HANDOFF_Z], rounds, 1'b0);
    missed += compare("X root writes", writes[ROOT_X], LOAD_ROOT_WRITES * taken[2], 1'b1);
    missed += compare("Z root writes", writes[ROOT_Z], LOAD_ROOT_WRITES * taken[3], 1'b1);
    missed += compare("X edge writes", writes[EDGE_X], CLEAR_EDGE_WRITES * taken[2], 1'b1);
    missed += compare("Z edge writes", writes[EDGE_Z], CLEAR_EDGE_WRITES * taken[3], 1'b1);
    if (gates_counted) begin
      missed += compare("round-event control gate", gate_edges[EVENT_CONTROL], 4 * rounds, 1'b0);
      missed += compare("round-event next gate", gate_edges[EVENT_NEXT], rounds, 1'b0);
      missed += compare("round-event shift gate", gate_edges[EVENT_SHIFT], rounds, 1'b0);
      missed += compare("round-event result gate", gate_edges[EVENT_RESULT], rounds, 1'b0);
      missed += compare("hand-off count gate", gate_edges[HANDOFF_COUNT], rounds, 1'b0);
      missed += compare("gate edges while idle", idle_gate_edges, 0, 1'b0);
    end
    if (!memory_activity::idle) begin
      $display("FAULT activity: the run did not end idle");
      missed++;
    end
    $display("ACTIVITY %0d rounds, %0d X and %0d Z windows, %0d words, %0d of %0d swaps",
             rounds, taken[2], taken[3], config_words, swaps_accepted, swap_packets);
    missed += idle_faults;
    if (missed != 0)
      $display("FAULT activity: %0d figures missed", missed);
    return missed;
  endfunction

endpackage

// PORT MONITOR
module activity_monitor (
  input logic         clk,
  input logic         reset_n,
  input logic         syn_valid,
  input logic         syn_ready,
  input logic [127:0] syn_data,
  input logic         cor_valid,
  input logic         cor_ready,
  input logic [127:0] cor_data
);

  string test_name;
  logic [1:0] samples;                  // core_rst_n at the last two edges
  int quiet_edges;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    activity::judged = test_name == "workload" || test_name == "config_swap";
    activity::live = 1'b0;
    memory_activity::counting = 1'b0;
    memory_activity::idle = 1'b0;
    activity::clear();
    activity::layer2_writes = 0;
    activity::write_run = 0;
    activity::longest_run = 0;
    samples = 2'b00;
    quiet_edges = 0;
  end

  always @(posedge clk) begin
    samples <= {samples[0], reset_n === 1'b1};
    if (activity::live) begin
      if (syn_valid === 1'b1 && syn_ready === 1'b1) begin
        case (syn_data[127:126])
          2'd0: activity::rounds++;
          2'd1: if (syn_data[70:64] < activity::WEIGHT_WORDS) activity::config_words++;
          2'd2: activity::swap_packets++;
          default: ;
        endcase
      end
      if (cor_valid === 1'b1 && cor_ready === 1'b1 && cor_data[127:125] < 3'd5) begin
        activity::taken[cor_data[127:125]]++;
        if (cor_data[127:125] == 3'd4 && cor_data[0]) begin
          if (activity::swaps_accepted == 0)
            activity::first_swap_round = longint'(cor_data[31:16]);
          activity::swaps_accepted++;
        end
      end
      quiet_edges <= activity::drained() && syn_valid !== 1'b1 ? quiet_edges + 1 : 0;
    end else
      quiet_edges <= 0;
  end

  // The synchronized reset at an edge is core_rst_n as sampled two edges earlier
  always @(negedge clk) begin
    activity::watch_layer2();
    activity::live = samples[1];
    if (!activity::live)
      activity::clear();
    memory_activity::counting = activity::live;
    memory_activity::idle = activity::live && activity::judged && quiet_edges >= activity::IDLE_EDGES;
  end

endmodule
