// Pre-decoder: the three-layer network on each round's events, giving its X and Z flips.
module predecoder #(
  parameter int LANE_SITES = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         hist_available,
  output logic         hist_read,
  input  logic         hist_valid,
  input  logic [59:0]  hist_x,
  input  logic [59:0]  hist_z,
  input  logic         cfg_write,
  input  logic         cfg_bank,
  input  logic [6:0]   cfg_address,
  input  logic [63:0]  cfg_data,
  input  logic         swap_request,
  input  logic [15:0]  swap_round,
  output logic         swap_done,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [15:0]  result_round,
  output logic [59:0]  result_x_events,
  output logic [59:0]  result_z_events,
  output logic [120:0] result_x_flips,
  output logic [120:0] result_z_flips
);

  localparam int PORTS = (LANE_SITES + 7) / 8;

  // SEQUENCER
  logic         next_ready;
  logic         round_start;
  logic         swap_start;
  logic         flips_enable;
  logic         read_enable;
  logic [6:0]   read_address;
  logic         entry_load;
  logic         entry_layer1;
  logic [95:0]  entry_tap;
  logic         copy_load;
  logic [6:0]   copy_address;
  logic         entry_valid;
  logic [1:0]   entry_layer;
  logic [6:0]   entry_step;
  logic         entry_first;
  logic         entry_last;
  logic [3:0]   entry_row;
  logic [3:0]   entry_column;
  logic         fill_start;
  logic         layer2_run;
  logic         layer3_run;
  logic [10:0]  layer_cycle;
  logic         write_restart;
  logic [7:0]   stamp;
  logic         round_done;
  logic         result_load;

  sequencer #(
    .LANE_SITES (LANE_SITES)
  ) u_sequencer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .next_ready    (next_ready),
    .round_start   (round_start),
    .swap_request  (swap_request),
    .swap_round    (swap_round),
    .swap_done     (swap_done),
    .swap_start    (swap_start),
    .flips_enable  (flips_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .entry_load    (entry_load),
    .entry_layer1  (entry_layer1),
    .entry_tap     (entry_tap),
    .copy_load     (copy_load),
    .copy_address  (copy_address),
    .entry_valid   (entry_valid),
    .entry_layer   (entry_layer),
    .entry_step    (entry_step),
    .entry_first   (entry_first),
    .entry_last    (entry_last),
    .entry_row     (entry_row),
    .entry_column  (entry_column),
    .fill_start    (fill_start),
    .layer2_run    (layer2_run),
    .layer3_run    (layer3_run),
    .layer_cycle   (layer_cycle),
    .write_restart (write_restart),
    .stamp         (stamp),
    .round_done    (round_done),
    .result_load   (result_load),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_round  (result_round)
  );

  // EVENTS
  logic [143:0] events_newest;
  logic [143:0] events_middle;
  logic [143:0] events_oldest;

  round_events u_events (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .hist_available  (hist_available),
    .hist_read       (hist_read),
    .hist_valid      (hist_valid),
    .hist_x          (hist_x),
    .hist_z          (hist_z),
    .round_start     (round_start),
    .next_ready      (next_ready),
    .result_load     (result_load),
    .result_x_events (result_x_events),
    .result_z_events (result_z_events),
    .events_newest   (events_newest),
    .events_middle   (events_middle),
    .events_oldest   (events_oldest)
  );

  // WEIGHTS
  logic [191:0] entry_weight;
  logic [431:0] biases;
  logic [14:0]  shifts;

  weight_store u_weights (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .cfg_write    (cfg_write),
    .cfg_bank     (cfg_bank),
    .cfg_address  (cfg_address),
    .cfg_data     (cfg_data),
    .swap_start   (swap_start),
    .read_enable  (read_enable),
    .read_address (read_address),
    .entry_load   (entry_load),
    .entry_layer1 (entry_layer1),
    .entry_tap    (entry_tap),
    .copy_load    (copy_load),
    .copy_address (copy_address),
    .entry_weight (entry_weight),
    .biases       (biases),
    .shifts       (shifts)
  );

  // WINDOW
  logic               fill_valid;
  logic               fill_read;
  logic [6:0]         fill_address;
  logic [6:0]         fill_slot;
  logic               fill_zero;
  logic [2*PORTS-1:0] port_load;
  logic [6*PORTS-1:0] port_row;
  logic [12*PORTS-1:0] port_column;
  logic [PORTS-1:0]   port_zero;
  logic               layer3_read;
  logic [6:0]         layer3_address;
  logic [14*PORTS-1:0] port_from_bank;
  logic [63:0]        layer1_word;
  logic [63:0]        layer2_word;
  logic [64*PORTS-1:0] port_words;

  window_sequencer #(
    .LANE_SITES (LANE_SITES)
  ) u_window_sequencer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .fill_start     (fill_start),
    .layer2_run     (layer2_run),
    .layer3_run     (layer3_run),
    .layer_cycle    (layer_cycle),
    .fill_valid     (fill_valid),
    .fill_read      (fill_read),
    .fill_address   (fill_address),
    .fill_slot      (fill_slot),
    .fill_zero      (fill_zero),
    .port_load      (port_load),
    .port_row       (port_row),
    .port_column    (port_column),
    .port_zero      (port_zero),
    .layer3_read    (layer3_read),
    .layer3_address (layer3_address),
    .port_from_bank (port_from_bank)
  );

  operand_window #(
    .PORTS (PORTS)
  ) u_window (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_zero      (fill_zero),
    .layer1_word    (layer1_word),
    .layer2_word    (layer2_word),
    .port_load      (port_load),
    .port_row       (port_row),
    .port_column    (port_column),
    .port_zero      (port_zero),
    .port_from_bank (port_from_bank),
    .port_words     (port_words)
  );

  // LANES
  logic         select_valid;
  logic [1:0]   select_layer;
  logic [3:0]   select_row;
  logic [3:0]   select_column;
  logic [7:0]   select_stamp;
  logic [191:0] select_value;

  lane_array #(
    .LANE_SITES (LANE_SITES)
  ) u_lanes (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .entry_valid   (entry_valid),
    .entry_layer   (entry_layer),
    .entry_step    (entry_step),
    .entry_first   (entry_first),
    .entry_last    (entry_last),
    .entry_row     (entry_row),
    .entry_column  (entry_column),
    .entry_weight  (entry_weight),
    .port_words    (port_words),
    .events_newest (events_newest),
    .events_middle (events_middle),
    .events_oldest (events_oldest),
    .stamp         (stamp),
    .select_valid  (select_valid),
    .select_layer  (select_layer),
    .select_row    (select_row),
    .select_column (select_column),
    .select_stamp  (select_stamp),
    .select_value  (select_value)
  );

  // OUTPUT
  logic         drain_valid;
  logic [31:0]  drain_select;
  logic [1:0]   drain_present;
  logic [13:0]  drain_qubit;
  logic         drain_last;
  logic [7:0]   drain_stamp;
  logic [95:0]  drain_value;
  logic         wr_layer1;
  logic         wr_layer2;
  logic [6:0]   wr_address;
  logic [63:0]  wr_data;

  partial_sum_buffer u_partial_sums (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .select_valid  (select_valid),
    .select_layer  (select_layer),
    .select_row    (select_row),
    .select_column (select_column),
    .select_stamp  (select_stamp),
    .select_value  (select_value),
    .drain_valid   (drain_valid),
    .drain_select  (drain_select),
    .drain_present (drain_present),
    .drain_qubit   (drain_qubit),
    .drain_last    (drain_last),
    .drain_stamp   (drain_stamp),
    .drain_value   (drain_value)
  );

  output_requantize u_requantize (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .select_valid  (select_valid),
    .select_layer  (select_layer),
    .select_stamp  (select_stamp),
    .select_value  (select_value),
    .drain_valid   (drain_valid),
    .drain_select  (drain_select),
    .drain_present (drain_present),
    .drain_qubit   (drain_qubit),
    .drain_last    (drain_last),
    .drain_stamp   (drain_stamp),
    .drain_value   (drain_value),
    .biases        (biases),
    .shifts        (shifts),
    .stamp         (stamp),
    .write_restart (write_restart),
    .flips_enable  (flips_enable),
    .wr_layer1     (wr_layer1),
    .wr_layer2     (wr_layer2),
    .wr_address    (wr_address),
    .wr_data       (wr_data),
    .flips_x       (result_x_flips),
    .flips_z       (result_z_flips),
    .round_done    (round_done)
  );

  // ACTIVATIONS
  activation_store u_activations (
    .clk            (clk),
    .reset          (reset),
    .wr_layer1      (wr_layer1),
    .wr_layer2      (wr_layer2),
    .wr_address     (wr_address),
    .wr_data        (wr_data),
    .fill_read      (fill_read),
    .fill_address   (fill_address),
    .layer3_read    (layer3_read),
    .layer3_address (layer3_address),
    .layer1_word    (layer1_word),
    .layer2_word    (layer2_word)
  );

endmodule
