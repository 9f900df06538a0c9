// Unit bench of the syndrome front end: packet order, the swap's completion and the first cycle after reset.
module front_end_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 117;

  logic clk;
  logic reset;

  initial begin
    clk = 1'b0;
    forever #0.357 clk = !clk;
  end

  // DEVICE
  logic         syn_valid;
  logic         syn_ready;
  logic [127:0] syn_data;
  logic         round_valid;
  logic         round_ready;
  logic [59:0]  round_x;
  logic [59:0]  round_z;
  logic         cfg_write;
  logic         cfg_bank;
  logic [6:0]   cfg_address;
  logic [63:0]  cfg_data;
  logic         swap_request;
  logic [15:0]  swap_round;
  logic         swap_done;
  logic         status_valid;
  logic         status_ready;
  logic         status_accepted;
  logic [15:0]  status_round;

  front_end dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .syn_valid       (syn_valid),
    .syn_ready       (syn_ready),
    .syn_data        (syn_data),
    .round_valid     (round_valid),
    .round_ready     (round_ready),
    .round_x         (round_x),
    .round_z         (round_z),
    .cfg_write       (cfg_write),
    .cfg_bank        (cfg_bank),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .swap_request    (swap_request),
    .swap_round      (swap_round),
    .swap_done       (swap_done),
    .status_valid    (status_valid),
    .status_ready    (status_ready),
    .status_accepted (status_accepted),
    .status_round    (status_round)
  );

  // PACKETS
  function automatic logic [127:0] round_packet(input int tag);
    return {2'd0, 6'd0, 60'(tag) ^ 60'h5a5_0000_0000_0000, 60'(tag)};
  endfunction

  function automatic logic [127:0] config_packet(input int address, input logic [63:0] data);
    return {2'd1, 55'd0, 7'(address), data};
  endfunction

  function automatic logic [127:0] swap_packet();
    return {2'd2, 126'd0};
  endfunction

  // SCOREBOARD
  // Every packet taken at the port must leave the buffer head in the order
  // taken: a round on the round port, a word in range as a bank write one
  // cycle later, a swap as a status packet.
  logic [127:0] taken [$];
  int errors = 0;
  int cycle = 0;
  logic expected_bank;

  function automatic logic [1:0] kind(input logic [127:0] packet);
    return packet[127:126];
  endfunction

  task automatic leave(input logic [1:0] packet_kind, input logic [127:0] seen, input logic [127:0] mask);
    logic [127:0] head;
    while (taken.size() > 0 && (kind(taken[0]) == 2'd3 || (kind(taken[0]) == 2'd1 && taken[0][70:64] >= 7'(WORDS)))) begin
      void'(taken.pop_front());
    end
    if (taken.size() == 0) begin
      $error("cycle %0d: a packet of type %0d left that was never taken", cycle, packet_kind);
      errors++;
      return;
    end
    head = taken.pop_front();
    if (kind(head) != packet_kind || ((head ^ seen) & mask) != '0) begin
      $error("cycle %0d: type %0d %h left, the next packet taken is %h", cycle, packet_kind, seen, head);
      errors++;
    end
  endtask

  int rounds_out = 0;
  int config_writes = 0;
  int statuses = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (syn_valid && syn_ready) begin
        taken.push_back(syn_data);
      end
      if (cfg_write) begin
        leave(2'd1, {57'd0, cfg_address, cfg_data}, {57'd0, {71{1'b1}}});
        config_writes++;
        if (cfg_bank != expected_bank) begin
          $error("cycle %0d: word %0d written to bank %0d, the shadow bank is %0d", cycle, cfg_address, cfg_bank, expected_bank);
          errors++;
        end
      end
      if (dut.take_config && dut.config_in_range)
        expected_bank = ~dut.active_bank;
      if (dut.take_config && swap_request) begin
        $error("cycle %0d: configuration packet taken while a swap is pending", cycle);
        errors++;
      end
      if (round_valid && round_ready) begin
        leave(2'd0, {8'd0, round_z, round_x}, {8'd0, {120{1'b1}}});
        rounds_out++;
      end
      if (dut.take_swap)
        leave(2'd2, swap_packet(), {2'b11, 126'd0});
      if (status_valid && status_ready)
        statuses++;
    end
  end

  // DRIVERS
  // Inputs change and syn_ready is sampled at the falling edge, so the
  // monitor above sees settled values at every rising edge.
  task automatic stream(input logic [127:0] packets [$]);
    int index;
    bit ready_now;
    index = 0;
    syn_valid = 1'b1;
    syn_data = packets[0];
    while (index < packets.size()) begin
      ready_now = syn_ready;
      @(negedge clk);
      if (ready_now) begin
        index++;
        if (index < packets.size())
          syn_data = packets[index];
      end
    end
    syn_valid = 1'b0;
  endtask

  task automatic send(input logic [127:0] packet);
    stream({packet});
  endtask

  task automatic settle();
    repeat (8) @(negedge clk);
  endtask

  // SEQUENCE
  int edges;
  int writes_before;
  logic [127:0] burst [$];

  initial begin
    syn_valid = 1'b0;
    syn_data = '0;
    round_ready = 1'b1;
    swap_done = 1'b0;
    status_ready = 1'b1;
    reset = 1'b1;
    repeat (4) @(negedge clk);

    // FIRST CYCLE AFTER RESET
    // The packet is offered from the cycle in which reset falls, and must be
    // taken at the first edge with syn_ready high.
    syn_valid = 1'b1;
    syn_data = round_packet(1);
    reset = 1'b0;
    edges = 1;
    while (!syn_ready) begin
      @(negedge clk);
      edges++;
    end
    @(negedge clk);
    syn_valid = 1'b0;
    settle();
    $display("STEP first packet after reset: taken at edge %0d after reset falls", edges);
    if (rounds_out != 1) begin
      $error("the packet offered in the first cycle after reset did not leave as a round");
      errors++;
    end

    // BACK TO BACK CONFIGURATION AND SYNDROME PACKETS
    burst = {};
    for (int word = 0; word < 40; word++) begin
      burst.push_back(config_packet(word, {32'(word), 32'hc0f1_0000 + 32'(word)}));
      burst.push_back(round_packet(100 + word));
    end
    edges = cycle;
    stream(burst);
    edges = cycle - edges;
    settle();
    $display("STEP %0d alternating configuration and round packets taken in %0d cycles", burst.size(), edges);
    if (edges != burst.size() || config_writes != 40 || rounds_out != 41) begin
      $error("back-to-back packets were not taken one a cycle");
      errors++;
    end

    // A round that cannot enter holds the configuration packets behind it.
    round_ready = 1'b0;
    writes_before = config_writes;
    burst = {round_packet(500), config_packet(40, 64'h40), config_packet(41, 64'h41), config_packet(42, 64'h42)};
    fork
      stream(burst);
    join_none
    repeat (12) @(negedge clk);
    if (config_writes != writes_before || syn_ready) begin
      $error("configuration packets overtook a waiting round, or the buffer kept taking packets");
      errors++;
    end
    round_ready = 1'b1;
    settle();
    if (config_writes != writes_before + 3 || rounds_out != 42) begin
      $error("the held packets did not leave once the round was taken");
      errors++;
    end

    // SWAP COMPLETION
    // The shadow bank is filled, a swap is accepted and a configuration
    // packet waits behind it. swap_done is a one-cycle pulse, as the sequencer
    // gives it; the packet must stay in the buffer through that cycle and be
    // written to the new shadow bank in the cycle after.
    for (int word = 43; word < WORDS; word++)
      send(config_packet(word, 64'(word)));
    send(swap_packet());
    settle();
    if (!swap_request || !status_accepted || swap_round != 16'd42) begin
      $error("the swap on a full shadow bank was not accepted for round 42");
      errors++;
    end
    send(config_packet(5, 64'hdead_beef));
    writes_before = config_writes;
    repeat (20) @(negedge clk);
    if (dut.packet_valid !== 1'b1 || config_writes != writes_before) begin
      $error("the configuration packet did not wait for the swap");
      errors++;
    end
    swap_done = 1'b1;
    #0.1;
    if (!dut.packet_valid || dut.take_config) begin
      $error("the configuration packet was taken in the cycle the swap completed");
      errors++;
    end
    @(negedge clk);
    swap_done = 1'b0;
    #0.1;
    if (!dut.take_config || dut.active_bank !== 1'b1) begin
      $error("the configuration packet was not taken in the cycle after the swap completed");
      errors++;
    end
    settle();
    $display("STEP configuration packet behind a swap: written to bank %0d", cfg_bank);
    if (cfg_bank !== 1'b0 || config_writes != writes_before + 1) begin
      $error("the configuration packet behind the swap was not written once to bank 0");
      errors++;
    end

    // SWAP BEHIND A PENDING SWAP
    // Bank 0 is filled and swapped in; the second swap waits at the head until
    // the first completes, and is then checked against bank 1, whose map was
    // filled before the first swap and stays full until reset.
    for (int word = 0; word < WORDS; word++)
      if (word != 5)
        send(config_packet(word, 64'(word) << 8));
    writes_before = statuses;
    stream({swap_packet(), swap_packet()});
    repeat (20) @(negedge clk);
    if (statuses != writes_before + 1 || !swap_request || dut.packet_valid !== 1'b1) begin
      $error("the second swap did not wait behind the pending one (%0d status packets)", statuses - writes_before);
      errors++;
    end
    swap_done = 1'b1;
    #0.1;
    if (dut.take_swap) begin
      $error("the second swap was taken in the cycle the first completed");
      errors++;
    end
    @(negedge clk);
    swap_done = 1'b0;
    #0.1;
    if (!dut.take_swap || !dut.shadow_complete) begin
      $error("the second swap was not taken, on a full bank 1, in the cycle after the first completed");
      errors++;
    end
    settle();
    swap_done = 1'b1;
    @(negedge clk);
    swap_done = 1'b0;
    settle();
    $display("STEP swap behind a pending swap: %0d status packets, the second %s", statuses - writes_before,
             status_accepted ? "accepted" : "refused");
    if (statuses != writes_before + 2 || !status_accepted || dut.active_bank !== 1'b1) begin
      $error("the two swaps did not both complete");
      errors++;
    end

    if (taken.size() != 0) begin
      $error("%0d packets taken and never seen to leave", taken.size());
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
