// Syndrome port front end: skid buffer, packet decode, written maps and the swap handshake.
module front_end (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         syn_valid,
  output logic         syn_ready,
  input  logic [127:0] syn_data,

  output logic         round_valid,
  input  logic         round_ready,
  output logic [59:0]  round_x,
  output logic [59:0]  round_z,

  output logic         cfg_write,
  output logic         cfg_bank,
  output logic [6:0]   cfg_address,
  output logic [63:0]  cfg_data,
  output logic         swap_request,
  output logic [15:0]  swap_round,
  input  logic         swap_done,

  output logic         status_valid,
  input  logic         status_ready,
  output logic         status_accepted,
  output logic [15:0]  status_round
);

  localparam logic [1:0] TYPE_ROUND = 2'd0;
  localparam logic [1:0] TYPE_CONFIG = 2'd1;
  localparam logic [1:0] TYPE_SWAP = 2'd2;
  localparam int WORDS = 117;

  // SKID BUFFER
  logic         packet_valid;
  logic         packet_taken;
  logic [127:0] packet;

  skid_buffer #(
    .WIDTH (128)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (syn_valid),
    .in_ready  (syn_ready),
    .in_data   (syn_data),
    .out_valid (packet_valid),
    .out_ready (packet_taken),
    .out_data  (packet)
  );

  // DECODE
  logic [1:0]  packet_type;
  logic [6:0]  packet_address;
  logic        is_round;
  logic        is_config;
  logic        is_swap;
  logic        swap_pending;
  logic        status_full;
  logic        active_bank;
  logic        shadow_bank;
  logic [15:0] rounds_accepted;
  logic [WORDS-1:0] written_map [2];

  assign packet_type = packet[127:126];
  assign packet_address = packet[70:64];
  assign is_round = packet_type == TYPE_ROUND;
  assign is_config = packet_type == TYPE_CONFIG;
  assign is_swap = packet_type == TYPE_SWAP;
  assign shadow_bank = ~active_bank;

  // Config and swap packets hold the buffer head while a swap is pending.
  // Rounds and reserved packets never wait for the swap.
  logic take_round;
  logic take_config;
  logic take_swap;
  logic take_other;
  logic shadow_complete;
  logic config_in_range;

  assign take_round = packet_valid & is_round & round_ready;
  assign take_config = packet_valid & is_config & ~swap_pending;
  assign take_swap = packet_valid & is_swap & ~swap_pending & ~status_full;
  assign take_other = packet_valid & ~is_round & ~is_config & ~is_swap;
  assign packet_taken = take_round | take_config | take_swap | take_other;

  assign shadow_complete = &written_map[shadow_bank];
  assign config_in_range = packet_address < 7'(WORDS);

  assign round_valid = packet_valid & is_round;
  assign round_x = packet[59:0];
  assign round_z = packet[119:60];

  // ROUND COUNT
  // Split increment, so the carry crosses the upper byte once
  logic [15:0] count_next;

  assign count_next[7:0] = rounds_accepted[7:0] + 8'd1;
  assign count_next[15:8] = rounds_accepted[15:8] + {7'd0, &rounds_accepted[7:0]};

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (take_round),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset)
      rounds_accepted <= '0;
    else
      rounds_accepted <= count_next;
  end

  // WRITTEN MAPS
  logic             map_write;
  logic [WORDS-1:0] word_select;

  assign map_write = take_config & config_in_range;

  always_comb begin
    for (int word = 0; word < WORDS; word++)
      word_select[word] = packet_address == 7'(word);
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_map
    logic             map_clk;
    logic [WORDS-1:0] map;

    clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_write & (shadow_bank == bank[0])),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (reset)
        map <= '0;
      else
        map <= map | word_select;
    end

    assign written_map[bank] = map;
  end

  // WEIGHT WRITE
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (map_write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      cfg_bank <= 1'b0;
      cfg_address <= '0;
      cfg_data <= '0;
    end else begin
      cfg_bank <= shadow_bank;
      cfg_address <= packet_address;
      cfg_data <= packet[63:0];
    end
  end

  logic pulse_clk;

  clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (map_write | cfg_write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (pulse_clk)
  );

  always_ff @(posedge pulse_clk) begin
    if (reset)
      cfg_write <= 1'b0;
    else
      cfg_write <= map_write;
  end

  // SWAP
  logic swap_load;

  assign swap_load = (take_swap & shadow_complete) | swap_done;

  logic swap_clk;

  clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (swap_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    if (reset) begin
      swap_pending <= 1'b0;
      active_bank <= 1'b0;
      swap_round <= '0;
    end else if (swap_done) begin
      swap_pending <= 1'b0;
      active_bank <= ~active_bank;
    end else begin
      swap_pending <= 1'b1;
      swap_round <= rounds_accepted;
    end
  end

  assign swap_request = swap_pending;

  // STATUS
  logic status_load;

  assign status_load = take_swap | (status_full & status_ready);

  logic status_clk;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset) begin
      status_full <= 1'b0;
      status_accepted <= 1'b0;
      status_round <= '0;
    end else if (take_swap) begin
      status_full <= 1'b1;
      status_accepted <= shadow_complete;
      status_round <= rounds_accepted;
    end else begin
      status_full <= 1'b0;
    end
  end

  assign status_valid = status_full;

endmodule
