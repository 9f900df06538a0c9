`timescale 1ns/1ps

`ifndef CISTUS_TOP
`define CISTUS_TOP cistus
`endif
`ifndef LANE_SITES
`define LANE_SITES 10
`endif

module lane_latency_tb;

  localparam int DEPTH = 32768;
  localparam int EPOCHS = 16;
  localparam int KINDS = 5;
  localparam int SITES = 120;
  localparam int QUBITS = 121;
  localparam longint unsigned WAIT_LIMIT = 64'd3000000;

  localparam logic [7:0] OP_HEADER = 8'hC1;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_READY = 8'h03;
  localparam logic [7:0] OP_RESET = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_STALL = 8'h06;
  localparam logic [7:0] OP_EPOCH = 8'hE0;

  // CLOCK AND PORTS
  real period_ns;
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
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // GEOMETRY
  // Site index of each stabilizer plaquette, -1 elsewhere
  int site_of [12][12];

  function automatic bit stabilizer(input int y, input int x);
    if (y >= 1 && y <= 10 && x >= 1 && x <= 10)
      return 1'b1;
    if ((y == 0 || y == 11) && x >= 1 && x <= 10)
      return (y + x) % 2 == 0;
    if ((x == 0 || x == 11) && y >= 1 && y <= 10)
      return (y + x) % 2 == 1;
    return 1'b0;
  endfunction

  // MEASUREMENT
  // A site's last operand read is the cycle its last step enters the site. A word counts as written
  // in the cycle its bank write is issued, a flip in the first cycle its register holds it.
  longint cycle;
  longint last_read [1:3][SITES];
  longint last_write [1:3][SITES];
  longint flip_written [QUBITS];
  longint worst [1:3];
  longint total [1:3];
  longint outputs [1:3];
  longint reads [1:3];
  int faults;
  int shown;

  task automatic fault(input string text);
    faults++;
    if (faults <= 10)
      $display("FAULT cycle %0d: %s", cycle, text);
  endtask

  task automatic record(input int layer, input longint latency);
    outputs[layer]++;
    total[layer] += latency;
    if (latency > worst[layer])
      worst[layer] = latency;
  endtask

  task automatic clear_tables();
    for (int layer = 1; layer <= 3; layer++)
      for (int site = 0; site < SITES; site++) begin
        last_read[layer][site] = -1;
        last_write[layer][site] = -1;
      end
    for (int qubit = 0; qubit < QUBITS; qubit++)
      flip_written[qubit] = -1;
  endtask

  // Reads, taken from the token at each site's input
  always @(posedge core_clk) begin
    int site;
    int layer;
    if (dut.reset !== 1'b1)
      for (int k = 0; k < $size(dut.u_predecoder.u_lanes.done); k++)
        if (dut.u_predecoder.u_lanes.chain_valid[k] === 1'b1 && dut.u_predecoder.u_lanes.chain_last[k] === 1'b1 &&
            dut.u_predecoder.u_lanes.chain_site_valid[k] === 1'b1) begin
          layer = int'(dut.u_predecoder.u_lanes.chain_layer[k]);
          site = site_of[dut.u_predecoder.u_lanes.chain_row[k]][dut.u_predecoder.u_lanes.chain_column[k]];
          if (layer < 1 || layer > 3 || site < 0)
            fault($sformatf("site %0d read layer %0d at an unknown plaquette", k, layer));
          else begin
            last_read[layer][site] = cycle;
            reads[layer]++;
          end
        end
  end

  // Layer-1 and layer-2 words
  always @(posedge core_clk) begin
    int layer;
    int site;
    cycle <= cycle + 1;
    if (dut.reset === 1'b1)
      clear_tables();
    else if (dut.u_predecoder.u_requantize.wr_layer1 === 1'b1 || dut.u_predecoder.u_requantize.wr_layer2 === 1'b1) begin
      layer = dut.u_predecoder.u_requantize.wr_layer1 === 1'b1 ? 1 : 2;
      site = int'(dut.u_predecoder.u_requantize.wr_address);
      if (site >= SITES)
        fault($sformatf("layer-%0d word written at address %0d", layer, site));
      else if (last_read[layer][site] <= last_write[layer][site])
        fault($sformatf("layer-%0d word of site %0d written with no read since its last write", layer, site));
      else begin
        record(layer, cycle - last_read[layer][site]);
        last_write[layer][site] = cycle;
      end
    end
  end

  // Flips, from the reads of every site that touches the qubit
  always @(posedge core_clk) begin
    logic [1:0] present;
    logic [13:0] qubits;
    present = dut.u_predecoder.u_requantize.rq1_present;
    qubits = dut.u_predecoder.u_requantize.rq1_qubit;
    if (dut.reset !== 1'b1 && dut.u_predecoder.u_requantize.flip_write === 1'b1)
      for (int q = 0; q < 2; q++)
        if (present[q])
          flip_loaded(int'(qubits[7*q+:7]));
  end

  task automatic flip_loaded(input int qubit);
    int row;
    int column;
    longint newest;
    bit stale;
    if (qubit >= QUBITS) begin
      fault($sformatf("flip written for qubit %0d", qubit));
      return;
    end
    row = qubit / 11;
    column = qubit % 11;
    newest = -1;
    stale = 1'b0;
    for (int y = row; y <= row + 1; y++)
      for (int x = column; x <= column + 1; x++)
        if (site_of[y][x] >= 0) begin
          if (last_read[3][site_of[y][x]] <= flip_written[qubit])
            stale = 1'b1;
          if (last_read[3][site_of[y][x]] > newest)
            newest = last_read[3][site_of[y][x]];
        end
    if (stale)
      fault($sformatf("flip of qubit %0d written before every site touching it was read", qubit));
    else
      record(3, cycle + 1 - newest);
    flip_written[qubit] = cycle + 1;
  endtask

  // VECTORS
  logic [167:0] vectors [0:DEPTH-1];
  string test_name;
  string case_folder;
  int stim_count;
  int epoch_total;
  int epoch;
  int epoch_count [EPOCHS][KINDS];
  int received [KINDS];
  logic [1:0] ready_mode;
  int ready_percent;
  longint unsigned ready_hold;

  task automatic load_vectors();
    int position;
    logic [167:0] word;
    $readmemh({case_folder, "/", test_name, ".hex"}, vectors);
    word = vectors[0];
    if (word[167:160] !== OP_HEADER) begin
      $error("%s/%s.hex has no header", case_folder, test_name);
      $finish;
    end
    stim_count = int'(word[31:0]);
    epoch_total = int'(word[63:32]);
    position = stim_count + 1;
    for (int index = 0; index < epoch_total && index < EPOCHS; index++) begin
      word = vectors[position];
      if (word[167:160] !== OP_EPOCH) begin
        $error("epoch %0d header missing at word %0d", index, position);
        $finish;
      end
      position++;
      for (int kind = 0; kind < KINDS; kind++) begin
        epoch_count[index][kind] = int'(word[16*kind +: 16]);
        position += epoch_count[index][kind];
      end
    end
  endtask

  // PORT DRIVERS
  always @(negedge core_clk) begin
    if (ready_hold != 0) begin
      ready_hold <= ready_hold - 1;
      cor_ready <= 1'b0;
    end else if (ready_mode == 2'd1)
      cor_ready <= 1'b0;
    else if (ready_mode == 2'd2)
      cor_ready <= ($urandom % 100) < ready_percent;
    else
      cor_ready <= 1'b1;
  end

  always @(posedge core_clk)
    if (core_rst_n === 1'b1 && cor_valid === 1'b1 && cor_ready === 1'b1 && int'(cor_data[127:125]) < KINDS)
      received[int'(cor_data[127:125])]++;

  task automatic offer(input logic [127:0] data, input longint unsigned stall_limit, output bit taken);
    longint unsigned waited;
    waited = 0;
    taken = 1'b0;
    syn_valid = 1'b1;
    syn_data = data;
    forever begin
      #(period_ns / 4.0);
      if (syn_ready === 1'b1) begin
        taken = 1'b1;
        @(negedge core_clk);
        syn_valid = 1'b0;
        return;
      end
      waited++;
      @(negedge core_clk);
      if ((stall_limit != 0 && waited >= stall_limit) || waited > WAIT_LIMIT)
        return;
    end
  endtask

  task automatic apply_reset(input int cycles, input bit offer_next, input logic [127:0] next_data);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    syn_valid = offer_next;
    syn_data = offer_next ? next_data : '0;
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    epoch++;
    for (int kind = 0; kind < KINDS; kind++)
      received[kind] = 0;
    @(negedge core_clk);
  endtask

  task automatic drain(input longint unsigned limit);
    longint unsigned waited;
    bit done;
    waited = 0;
    forever begin
      done = 1'b1;
      for (int kind = 0; kind < KINDS; kind++)
        if (epoch >= 0 && epoch < EPOCHS && received[kind] < epoch_count[epoch][kind])
          done = 1'b0;
      if (done)
        return;
      if (waited >= limit) begin
        fault("drain timed out");
        return;
      end
      waited++;
      @(negedge core_clk);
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
    epoch = -1;
    faults = 0;
    ready_mode = 2'd0;
    ready_percent = 100;
    ready_hold = 0;
    stalled = 1'b0;
    for (int kind = 0; kind < KINDS; kind++)
      received[kind] = 0;
    for (int layer = 1; layer <= 3; layer++) begin
      worst[layer] = 0;
      total[layer] = 0;
      outputs[layer] = 0;
      reads[layer] = 0;
    end
    for (int y = 0; y < 12; y++)
      for (int x = 0; x < 12; x++)
        site_of[y][x] = -1;
    begin
      int next;
      next = 0;
      for (int y = 0; y < 12; y++)
        for (int x = 0; x < 12; x++)
          if (stabilizer(y, x)) begin
            site_of[y][x] = next;
            next++;
          end
    end
    clear_tables();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    load_vectors();
    $display("SITES elaborated %0d, %0d asked for", dut.LANE_SITES, `LANE_SITES);
    if (dut.LANE_SITES != `LANE_SITES)
      fault($sformatf("%0d lane sites elaborated, %0d asked for", dut.LANE_SITES, `LANE_SITES));

    @(negedge core_clk);
    for (int index = 1; index <= stim_count; index++) begin
      command = vectors[index];
      argument = command[159:128];
      if (stalled && command[167:160] != OP_RESET)
        continue;
      case (command[167:160])
        OP_SEND:
          offer(command[127:0], 0, taken);
        OP_STALL: begin
          offer(command[127:0], argument, taken);
          stalled = !taken;
        end
        OP_IDLE: begin
          syn_valid = 1'b0;
          repeat (argument) @(negedge core_clk);
        end
        OP_READY: begin
          ready_mode = argument[1:0];
          ready_percent = int'(argument[15:8]);
          ready_hold = longint'(argument[31:16]) * 16;
        end
        OP_RESET: begin
          if (index + 1 <= stim_count && argument[31])
            apply_reset(int'(argument[23:0]), 1'b1, vectors[index + 1][127:0]);
          else
            apply_reset(int'(argument[23:0]), 1'b0, '0);
          stalled = 1'b0;
        end
        OP_DRAIN:
          drain(longint'(argument) * 16);
        default: ;
      endcase
    end

    // REPORT
    for (int layer = 1; layer <= 3; layer++) begin
      $display("LATENCY test=%s layer %0d reads %0d outputs %0d worst %0d mean %0.2f", test_name, layer,
               reads[layer], outputs[layer], worst[layer], outputs[layer] ? real'(total[layer]) / outputs[layer] : 0.0);
      if (outputs[layer] == 0)
        fault($sformatf("no layer-%0d output was written", layer));
    end
    if (outputs[1] != reads[1] || outputs[2] != reads[2])
      fault($sformatf("layer 1 or 2: %0d and %0d sites read, %0d and %0d words written",
                      reads[1], reads[2], outputs[1], outputs[2]));
    if (outputs[3] % QUBITS != 0)
      fault($sformatf("%0d flips written, not a whole number of rounds", outputs[3]));
    $display("SUMMARY test=%s cycles %0d faults %0d", test_name, cycle, faults);
    if (faults != 0)
      $error("latency measurement faults");
    $finish;
  end

endmodule
