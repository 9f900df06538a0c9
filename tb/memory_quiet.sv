`timescale 1ns/1ps

`ifndef CISTUS_TOP
`define CISTUS_TOP cistus
`endif

package memory_quiet;

  localparam int MODELS = 4;
  localparam int PORTS = 64;            // probed macro ports, 14 in the block
  localparam int SHOWN = 8;

  typedef enum int {SRAM_128X64, SRAM_256X64, SRAM_2048X39, REGFILE_64X64} model_t;

  const string MODEL_NAMES [MODELS] = '{"fakeram7_128x64", "fakeram_256x64", "fakeram7_2048x39", "fakeregfile_64x64"};
  const int MODEL_INSTANCES [MODELS] = '{4, 4, 2, 2};

  // MACRO PORTS
  int ports = 0;
  string port_macro [PORTS];
  model_t port_model [PORTS];
  longint unsigned port_reads [PORTS];
  longint unsigned port_writes [PORTS];
  longint unsigned idle_reads [PORTS];
  longint unsigned idle_writes [PORTS];
  int idle_shown = 0;

  // EDGE STORES, X AND Z
  int edge_probes [2] = '{0, 0};
  string edge_macro [2];
  longint unsigned edge_reads [2];
  longint unsigned fetch_reads [2];
  longint unsigned idle_state_reads [2];
  longint unsigned commit_state_reads [2];
  longint unsigned other_stray_reads [2];
  longint unsigned block_idle_reads [2];
  longint unsigned stray_reads [2] = '{0, 0};
  longint unsigned unknown_enables [2] = '{0, 0};
  int stray_shown = 0;

  // IDLE SPANS
  longint unsigned idle_edges = 0;
  int spans = 0;
  realtime span_start [SHOWN];
  longint unsigned span_edges [SHOWN];

  // The path of the probe without its own instance name is the macro's
  function automatic string parent_of(string path);
    for (int position = path.len() - 1; position > 0; position--)
      if (path[position] == ".")
        return path.substr(0, position - 1);
    return path;
  endfunction

  function automatic int enrol_port(string path, model_t model);
    if (ports >= PORTS) begin
      $display("FAULT memory: more than %0d macro ports, %s is not probed", PORTS, path);
      return PORTS;
    end
    port_macro[ports] = parent_of(path);
    port_model[ports] = model;
    port_reads[ports] = 0;
    port_writes[ports] = 0;
    idle_reads[ports] = 0;
    idle_writes[ports] = 0;
    ports++;
    return ports - 1;
  endfunction

  function automatic void clear_port(int port);
    if (port >= PORTS)
      return;
    port_reads[port] = 0;
    port_writes[port] = 0;
  endfunction

  function automatic void clear_engine(int engine);
    edge_reads[engine] = 0;
    fetch_reads[engine] = 0;
    idle_state_reads[engine] = 0;
    commit_state_reads[engine] = 0;
    other_stray_reads[engine] = 0;
    block_idle_reads[engine] = 0;
  endfunction

  function automatic string engine_name(int engine);
    return engine == 0 ? "X" : "Z";
  endfunction

  function automatic string ratio(longint unsigned count, longint unsigned total);
    return total == 0 ? "-" : $sformatf("%0.1f", real'(count) / real'(total));
  endfunction

  // Accesses that the memory model counted itself since the last reset
  function automatic void model_counts(string macro, output longint unsigned reads, output longint unsigned writes,
                                       output bit found);
    reads = 0;
    writes = 0;
    found = 1'b0;
    for (int slot = 0; slot < memory_activity::instances; slot++)
      if (memory_activity::names[slot] == macro) begin
        reads = memory_activity::reads[slot];
        writes = memory_activity::writes[slot];
        found = 1'b1;
      end
  endfunction

  // REPORT
  function automatic int verdict();
    int faults;
    int instances [MODELS];
    longint unsigned reads [MODELS];
    longint unsigned writes [MODELS];
    longint unsigned quiet_reads [MODELS];
    longint unsigned quiet_writes [MODELS];
    longint unsigned windows;
    longint unsigned model_reads;
    longint unsigned model_writes;
    longint unsigned probe_reads;
    longint unsigned probe_writes;
    bit found;
    bit seen;
    int agreed;
    int macros;
    faults = 0;

    // Idle accesses by model
    for (int model = 0; model < MODELS; model++) begin
      instances[model] = 0;
      reads[model] = 0;
      writes[model] = 0;
      quiet_reads[model] = 0;
      quiet_writes[model] = 0;
    end
    for (int port = 0; port < ports; port++) begin
      seen = 1'b0;
      for (int earlier = 0; earlier < port; earlier++)
        if (port_macro[earlier] == port_macro[port])
          seen = 1'b1;
      if (!seen)
        instances[port_model[port]]++;
      reads[port_model[port]] += port_reads[port];
      writes[port_model[port]] += port_writes[port];
      quiet_reads[port_model[port]] += idle_reads[port];
      quiet_writes[port_model[port]] += idle_writes[port];
    end
    $display("MEMORY block idle at %0d edges in %0d span%s", idle_edges, spans, spans == 1 ? "" : "s");
    for (int span = 0; span < spans && span < SHOWN; span++)
      $display("MEMORY idle span %0d from %0.3f ns, %0d edges", span + 1, span_start[span], span_edges[span]);
    if (idle_edges == 0) begin
      $display("FAULT memory: the block was never idle, so no idle access was judged");
      faults++;
    end
    for (int model = 0; model < MODELS; model++) begin
      $display("MEMORY %-18s %0d instances, %0d reads, %0d writes, while idle %0d reads, %0d writes",
               MODEL_NAMES[model], instances[model], reads[model], writes[model], quiet_reads[model],
               quiet_writes[model]);
      if (instances[model] != MODEL_INSTANCES[model]) begin
        $display("FAULT memory: %0d %s instances probed, the block has %0d", instances[model], MODEL_NAMES[model],
                 MODEL_INSTANCES[model]);
        faults++;
      end
      if (quiet_reads[model] + quiet_writes[model] != 0) begin
        $display("FAULT memory: %0d accesses of %s while the block is idle", quiet_reads[model] + quiet_writes[model],
                 MODEL_NAMES[model]);
        faults++;
      end
    end

    // Probes against the models' own counts
    agreed = 0;
    macros = 0;
    for (int port = 0; port < ports; port++) begin
      seen = 1'b0;
      for (int earlier = 0; earlier < port; earlier++)
        if (port_macro[earlier] == port_macro[port])
          seen = 1'b1;
      if (seen)
        continue;
      macros++;
      probe_reads = 0;
      probe_writes = 0;
      for (int other = port; other < ports; other++)
        if (port_macro[other] == port_macro[port]) begin
          probe_reads += port_reads[other];
          probe_writes += port_writes[other];
        end
      model_counts(port_macro[port], model_reads, model_writes, found);
      if (!found)
        $display("FAULT memory: %s is probed but did not enrol with its model counts", port_macro[port]);
      else if (probe_reads != model_reads || probe_writes != model_writes)
        $display("FAULT memory: %s, the probe counts %0d reads and %0d writes, the model %0d and %0d",
                 port_macro[port], probe_reads, probe_writes, model_reads, model_writes);
      else
        agreed++;
    end
    $display("MEMORY probe counts equal the models' own at %0d of %0d macros", agreed, macros);
    if (agreed != macros || macros != memory_activity::instances) begin
      $display("FAULT memory: %0d macros probed, %0d agree, %0d enrolled with the models", macros, agreed,
               memory_activity::instances);
      faults++;
    end

    // Edge reads by engine
    for (int engine = 0; engine < 2; engine++) begin
      windows = activity::taken[2 + engine];
      if (edge_probes[engine] != 1) begin
        $display("FAULT memory: %0d probes on the edge store of engine %s, one expected", edge_probes[engine],
                 engine_name(engine));
        faults++;
        continue;
      end
      model_counts(edge_macro[engine], model_reads, model_writes, found);
      $display("MEMORY edge %s %0d reads, %0d in fetches, %0d outside (%0d in IDLE, %0d in COMMIT, %0d other), %0d while the block is idle",
               engine_name(engine), edge_reads[engine], fetch_reads[engine],
               idle_state_reads[engine] + commit_state_reads[engine] + other_stray_reads[engine],
               idle_state_reads[engine], commit_state_reads[engine], other_stray_reads[engine],
               block_idle_reads[engine]);
      $display("MEMORY edge %s %0d windows, %s reads a window (%s in fetches); %0d rounds, %s reads a round (%s in fetches)",
               engine_name(engine), windows, ratio(edge_reads[engine], windows), ratio(fetch_reads[engine], windows),
               activity::rounds, ratio(edge_reads[engine], activity::rounds),
               ratio(fetch_reads[engine], activity::rounds));
      if (!found || model_reads != edge_reads[engine]) begin
        $display("FAULT memory: engine %s counts %0d edge reads, the model of %s %0d", engine_name(engine),
                 edge_reads[engine], edge_macro[engine], model_reads);
        faults++;
      end
      if (stray_reads[engine] != 0) begin
        $display("FAULT memory: %0d edge store reads of engine %s outside a fetch", stray_reads[engine],
                 engine_name(engine));
        faults++;
      end
      if (unknown_enables[engine] != 0) begin
        $display("FAULT memory: %0d edges with an unknown edge store enable in engine %s", unknown_enables[engine],
                 engine_name(engine));
        faults++;
      end
      if (windows == 0) begin
        $display("FAULT memory: engine %s committed no window", engine_name(engine));
        faults++;
      end
    end
    if (activity::rounds == 0) begin
      $display("FAULT memory: no round was taken");
      faults++;
    end
    return faults;
  endfunction

endpackage

// MACRO PORT
// A port is enabled where its enable is anything but 0, so that an unknown
// enable while the block is idle fails as well. The counts follow the model.
module memory_port_watch #(
  parameter memory_quiet::model_t MODEL = memory_quiet::SRAM_128X64
) (
  input logic clk,
  input logic enable,
  input logic write
);

  string path;
  int port;

  initial begin
    path = $sformatf("%m");
    port = memory_quiet::enrol_port(path, MODEL);
  end

  always @(posedge clk)
    if (!memory_activity::counting)
      memory_quiet::clear_port(port);
    else if (port < memory_quiet::PORTS) begin
      if (enable === 1'b1 && write === 1'b1)
        memory_quiet::port_writes[port]++;
      else if (enable === 1'b1)
        memory_quiet::port_reads[port]++;
      if (memory_activity::idle && enable !== 1'b0) begin
        if (write !== 1'b0)
          memory_quiet::idle_writes[port]++;
        else
          memory_quiet::idle_reads[port]++;
        if (memory_quiet::idle_shown < memory_quiet::SHOWN)
          $display("FAULT memory: %s %s while the block is idle at %0.3f ns, %s",
                   memory_quiet::MODEL_NAMES[MODEL], write !== 1'b0 ? "written" : "read", $realtime,
                   memory_quiet::port_macro[port]);
        memory_quiet::idle_shown++;
      end
    end

endmodule

// EDGE STORE
// A read is allowed only with fetch_issue high, clearing low and the state neither IDLE nor COMMIT
module edge_fetch_watch #(
  parameter int Z_TYPE = 0
) (
  input logic clk,
  input logic chip_enable,              // at the macro pins
  input logic write_enable,
  input logic fetch_issue,
  input logic clearing,
  input logic idle_state,
  input logic commit_state
);

  logic read;
  logic fetching;

  assign read = chip_enable === 1'b1 && write_enable === 1'b0;
  assign fetching = fetch_issue === 1'b1 && clearing === 1'b0 && idle_state === 1'b0 && commit_state === 1'b0;

  initial begin
    memory_quiet::edge_probes[Z_TYPE]++;
    memory_quiet::edge_macro[Z_TYPE] = {memory_quiet::parent_of($sformatf("%m")), ".u_edge_store.u_macro"};
    memory_quiet::clear_engine(Z_TYPE);
  end

  always @(posedge clk)
    if (!memory_activity::counting)
      memory_quiet::clear_engine(Z_TYPE);
    else begin
      if ($isunknown({chip_enable, write_enable}))
        memory_quiet::unknown_enables[Z_TYPE]++;
      if (read) begin
        memory_quiet::edge_reads[Z_TYPE]++;
        if (memory_activity::idle)
          memory_quiet::block_idle_reads[Z_TYPE]++;
        if (fetching)
          memory_quiet::fetch_reads[Z_TYPE]++;
        else begin
          if (idle_state === 1'b1)
            memory_quiet::idle_state_reads[Z_TYPE]++;
          else if (commit_state === 1'b1)
            memory_quiet::commit_state_reads[Z_TYPE]++;
          else
            memory_quiet::other_stray_reads[Z_TYPE]++;
          memory_quiet::stray_reads[Z_TYPE]++;
          if (memory_quiet::stray_shown < memory_quiet::SHOWN)
            $display("FAULT memory: edge store of engine %s read outside a fetch at %0.3f ns, %s",
                     memory_quiet::engine_name(Z_TYPE), $realtime,
                     idle_state === 1'b1 ? "in IDLE" : commit_state === 1'b1 ? "in COMMIT" :
                     clearing !== 1'b0 ? "while clearing" : "with no fetch issued");
          memory_quiet::stray_shown++;
        end
      end
    end

endmodule

// VERDICT
module memory_quiet_report (
  input logic clk,
  input int   sites
);

  bit was_idle = 1'b0;

  initial #0 activity::rtl_sites = sites;

  always @(posedge clk) begin
    if (memory_activity::counting && memory_activity::idle) begin
      if (!was_idle) begin
        if (memory_quiet::spans < memory_quiet::SHOWN) begin
          memory_quiet::span_start[memory_quiet::spans] = $realtime;
          memory_quiet::span_edges[memory_quiet::spans] = 0;
        end
        memory_quiet::spans++;
      end
      if (memory_quiet::spans <= memory_quiet::SHOWN)
        memory_quiet::span_edges[memory_quiet::spans - 1]++;
      memory_quiet::idle_edges++;
    end
    was_idle = memory_activity::counting && memory_activity::idle;
  end

  final begin
    int faults;
    faults = memory_quiet::verdict();
    if (faults == 0)
      $display("MEMORY_QUIET PASS");
    else begin
      $display("MEMORY_QUIET FAIL %0d faults", faults);
      $error("memory activity: %0d faults", faults);
    end
  end

endmodule

bind fakeram7_128x64 memory_port_watch #(.MODEL(memory_quiet::SRAM_128X64)) u_quiet (
  .clk(clk), .enable(ce_in), .write(we_in));
bind fakeram_256x64 memory_port_watch #(.MODEL(memory_quiet::SRAM_256X64)) u_quiet (
  .clk(clk), .enable(ce_in), .write(we_in));
bind fakeram7_2048x39 memory_port_watch #(.MODEL(memory_quiet::SRAM_2048X39)) u_quiet (
  .clk(clk), .enable(ce_in), .write(we_in));
bind fakeregfile_64x64 memory_port_watch #(.MODEL(memory_quiet::REGFILE_64X64)) u_quiet_read (
  .clk(rclk), .enable(ren_in), .write(1'b0));
bind fakeregfile_64x64 memory_port_watch #(.MODEL(memory_quiet::REGFILE_64X64)) u_quiet_write (
  .clk(wclk), .enable(wen_in), .write(1'b1));

bind uf_engine edge_fetch_watch #(.Z_TYPE(Z_TYPE)) u_edge_fetch_watch (
  .clk          (clk),
  .chip_enable  (u_edge_store.u_macro.ce_in),
  .write_enable (u_edge_store.u_macro.we_in),
  .fetch_issue  (fetch_issue),
  .clearing     (clearing),
  .idle_state   (state == IDLE),
  .commit_state (state == COMMIT)
);

bind `CISTUS_TOP memory_quiet_report u_memory_quiet (.clk(core_clk), .sites(LANE_SITES));
