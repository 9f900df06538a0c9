// Chain of lane sites and the select of the one site that finishes in a cycle.
module lane_array #(
  parameter int LANE_SITES = 12,
  parameter int PORTS = (LANE_SITES + 7) / 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              entry_valid,
  input  logic [1:0]        entry_layer,
  input  logic [6:0]        entry_step,
  input  logic              entry_first,
  input  logic              entry_last,
  input  logic [3:0]        entry_row,
  input  logic [3:0]        entry_column,
  input  logic [191:0]      entry_weight,
  input  logic [64*PORTS-1:0] port_words,
  input  logic [143:0]      events_newest,
  input  logic [143:0]      events_middle,
  input  logic [143:0]      events_oldest,
  input  logic [7:0]        stamp,
  output logic              select_valid,
  output logic [1:0]        select_layer,
  output logic [3:0]        select_row,
  output logic [3:0]        select_column,
  output logic [7:0]        select_stamp,
  output logic [191:0]      select_value
);

  logic               chain_valid      [LANE_SITES+1];
  logic [1:0]         chain_layer      [LANE_SITES+1];
  logic [6:0]         chain_step       [LANE_SITES+1];
  logic               chain_first      [LANE_SITES+1];
  logic               chain_last       [LANE_SITES+1];
  logic [3:0]         chain_row        [LANE_SITES+1];
  logic [3:0]         chain_column     [LANE_SITES+1];
  logic               chain_site_valid [LANE_SITES+1];
  logic [191:0]       chain_weight     [LANE_SITES+1];

  logic [LANE_SITES-1:0] done;
  logic [1:0]         done_layer  [LANE_SITES];
  logic [3:0]         done_row    [LANE_SITES];
  logic [3:0]         done_column [LANE_SITES];
  logic [7:0]         done_stamp  [LANE_SITES];
  logic [191:0]       done_value  [LANE_SITES];

  // ENTRY
  assign chain_valid[0] = entry_valid;
  assign chain_layer[0] = entry_layer;
  assign chain_step[0] = entry_step;
  assign chain_first[0] = entry_first;
  assign chain_last[0] = entry_last;
  assign chain_row[0] = entry_row;
  assign chain_column[0] = entry_column;
  assign chain_site_valid[0] = 1'b1;
  assign chain_weight[0] = entry_weight;

  // SITES
  for (genvar k = 0; k < LANE_SITES; k++) begin : g_site
    lane_site u_site (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .in_valid       (chain_valid[k]),
      .in_layer       (chain_layer[k]),
      .in_step        (chain_step[k]),
      .in_first       (chain_first[k]),
      .in_last        (chain_last[k]),
      .in_row         (chain_row[k]),
      .in_column      (chain_column[k]),
      .in_site_valid  (chain_site_valid[k]),
      .in_weight      (chain_weight[k]),
      .op_valid       (chain_valid[k+1]),
      .op_layer       (chain_layer[k+1]),
      .op_step        (chain_step[k+1]),
      .op_first       (chain_first[k+1]),
      .op_last        (chain_last[k+1]),
      .op_row         (chain_row[k+1]),
      .op_column      (chain_column[k+1]),
      .op_site_valid  (chain_site_valid[k+1]),
      .op_weight      (chain_weight[k+1]),
      .port_word      (port_words[64*(k/8)+:64]),
      .events_newest  (events_newest),
      .events_middle  (events_middle),
      .events_oldest  (events_oldest),
      .stamp          (stamp),
      .done           (done[k]),
      .done_layer     (done_layer[k]),
      .done_row       (done_row[k]),
      .done_column    (done_column[k]),
      .done_stamp     (done_stamp[k]),
      .done_value     (done_value[k])
    );
  end

  // RESULT SELECT
  always_comb begin
    select_layer = '0;
    select_row = '0;
    select_column = '0;
    select_stamp = '0;
    select_value = '0;
    for (int k = 0; k < LANE_SITES; k++) begin
      if (done[k]) begin
        select_layer = select_layer | done_layer[k];
        select_row = select_row | done_row[k];
        select_column = select_column | done_column[k];
        select_stamp = select_stamp | done_stamp[k];
      end
      select_value = select_value | done_value[k];
    end
  end

  assign select_valid = |done;

  // CHECKS
  // The check flag starts clear and is set by the first reset, so that a random start state cannot
  // fire the assertions before the reset synchronizer has settled. It feeds only assertions and is
  // dropped by synthesis.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset)
      assert ($onehot0(done)) else $error("two sites finished in one cycle");
  end

endmodule
