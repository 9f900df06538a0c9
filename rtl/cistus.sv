// Real-time surface-code decoder for one distance-11 logical qubit.
module cistus #(
  parameter int LANE_SITES = 10    // sites per pass, 6 to 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         syn_valid,
  output logic         syn_ready,
  input  logic [127:0] syn_data,

  output logic         cor_valid,
  input  logic         cor_ready,
  output logic [127:0] cor_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // RESET
  logic reset;

  reset_sync u_reset_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (reset)
  );

  // FRONT END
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

  front_end u_front_end (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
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

  // HISTORY
  logic         hist_available;
  logic         hist_read;
  logic         hist_valid;
  logic [59:0]  hist_x;
  logic [59:0]  hist_z;

  syndrome_history u_history (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .round_valid    (round_valid),
    .round_ready    (round_ready),
    .round_x        (round_x),
    .round_z        (round_z),
    .hist_available (hist_available),
    .hist_read      (hist_read),
    .hist_valid     (hist_valid),
    .hist_x         (hist_x),
    .hist_z         (hist_z)
  );

  // PRE-DECODER
  logic         result_valid;
  logic         result_ready;
  logic [15:0]  result_round;
  logic [59:0]  result_x_events;
  logic [59:0]  result_z_events;
  logic [120:0] result_x_flips;
  logic [120:0] result_z_flips;

  predecoder #(
    .LANE_SITES (LANE_SITES)
  ) u_predecoder (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .hist_available  (hist_available),
    .hist_read       (hist_read),
    .hist_valid      (hist_valid),
    .hist_x          (hist_x),
    .hist_z          (hist_z),
    .cfg_write       (cfg_write),
    .cfg_bank        (cfg_bank),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .swap_request    (swap_request),
    .swap_round      (swap_round),
    .swap_done       (swap_done),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_round    (result_round),
    .result_x_events (result_x_events),
    .result_z_events (result_z_events),
    .result_x_flips  (result_x_flips),
    .result_z_flips  (result_z_flips)
  );

  // RESIDUAL
  logic         handoff_write;
  logic         handoff_ready;
  logic [59:0]  handoff_x;
  logic [59:0]  handoff_z;
  logic         flip_valid;
  logic         flip_ready;
  logic [3:0]   flip_round;
  logic [120:0] flip_x;
  logic [120:0] flip_z;

  residual_unit u_residual (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_round    (result_round),
    .result_x_events (result_x_events),
    .result_z_events (result_z_events),
    .result_x_flips  (result_x_flips),
    .result_z_flips  (result_z_flips),
    .handoff_write   (handoff_write),
    .handoff_ready   (handoff_ready),
    .handoff_x       (handoff_x),
    .handoff_z       (handoff_z),
    .flip_valid      (flip_valid),
    .flip_ready      (flip_ready),
    .flip_round      (flip_round),
    .flip_x          (flip_x),
    .flip_z          (flip_z)
  );

  // HAND-OFF
  logic [15:0]  rounds_written;
  logic         x_read_enable;
  logic [5:0]   x_read_address;
  logic [59:0]  x_read_data;
  logic [15:0]  x_window_base;
  logic         z_read_enable;
  logic [5:0]   z_read_address;
  logic [59:0]  z_read_data;
  logic [15:0]  z_window_base;

  handoff u_handoff (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .handoff_write  (handoff_write),
    .handoff_ready  (handoff_ready),
    .handoff_x      (handoff_x),
    .handoff_z      (handoff_z),
    .rounds_written (rounds_written),
    .x_read_enable  (x_read_enable),
    .x_read_address (x_read_address),
    .x_read_data    (x_read_data),
    .x_window_base  (x_window_base),
    .z_read_enable  (z_read_enable),
    .z_read_address (z_read_address),
    .z_read_data    (z_read_data),
    .z_window_base  (z_window_base)
  );

  // ENGINES
  logic         x_commit_valid;
  logic         x_commit_ready;
  logic [3:0]   x_commit_window;
  logic [120:0] x_commit_mask;
  logic         z_commit_valid;
  logic         z_commit_ready;
  logic [3:0]   z_commit_window;
  logic [120:0] z_commit_mask;

  uf_engine #(
    .Z_TYPE (0)
  ) u_x_engine (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_enable    (x_read_enable),
    .read_address   (x_read_address),
    .read_data      (x_read_data),
    .rounds_written (rounds_written),
    .window_base    (x_window_base),
    .commit_valid   (x_commit_valid),
    .commit_ready   (x_commit_ready),
    .commit_window  (x_commit_window),
    .commit_mask    (x_commit_mask)
  );

  uf_engine #(
    .Z_TYPE (1)
  ) u_z_engine (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_enable    (z_read_enable),
    .read_address   (z_read_address),
    .read_data      (z_read_data),
    .rounds_written (rounds_written),
    .window_base    (z_window_base),
    .commit_valid   (z_commit_valid),
    .commit_ready   (z_commit_ready),
    .commit_window  (z_commit_window),
    .commit_mask    (z_commit_mask)
  );

  // CORRECTION OUTPUT
  correction_output u_correction (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .flip_valid      (flip_valid),
    .flip_ready      (flip_ready),
    .flip_round      (flip_round),
    .flip_x          (flip_x),
    .flip_z          (flip_z),
    .x_commit_valid  (x_commit_valid),
    .x_commit_ready  (x_commit_ready),
    .x_commit_window (x_commit_window),
    .x_commit_mask   (x_commit_mask),
    .z_commit_valid  (z_commit_valid),
    .z_commit_ready  (z_commit_ready),
    .z_commit_window (z_commit_window),
    .z_commit_mask   (z_commit_mask),
    .status_valid    (status_valid),
    .status_ready    (status_ready),
    .status_accepted (status_accepted),
    .status_round    (status_round),
    .cor_valid       (cor_valid),
    .cor_ready       (cor_ready),
    .cor_data        (cor_data)
  );

endmodule
