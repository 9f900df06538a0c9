// Merges flip, commit and status packets onto the correction port.
module correction_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         flip_valid,
  output logic         flip_ready,
  input  logic [3:0]   flip_round,
  input  logic [120:0] flip_x,
  input  logic [120:0] flip_z,

  input  logic         x_commit_valid,
  output logic         x_commit_ready,
  input  logic [3:0]   x_commit_window,
  input  logic [120:0] x_commit_mask,

  input  logic         z_commit_valid,
  output logic         z_commit_ready,
  input  logic [3:0]   z_commit_window,
  input  logic [120:0] z_commit_mask,

  input  logic         status_valid,
  output logic         status_ready,
  input  logic         status_accepted,
  input  logic [15:0]  status_round,

  output logic         cor_valid,
  input  logic         cor_ready,
  output logic [127:0] cor_data
);

  localparam int FLIP = 0;
  localparam int X_COMMIT = 1;
  localparam int Z_COMMIT = 2;
  localparam int STATUS = 3;

  // PACKETS
  // A flip round leaves as kind 0 then kind 1, both from the residual
  // unit's own registers, and is released after the second.
  logic         z_phase;
  logic [127:0] packet [4];

  assign packet[FLIP] = z_phase ? {3'd1, flip_round, flip_z} : {3'd0, flip_round, flip_x};
  assign packet[X_COMMIT] = {3'd2, x_commit_window, x_commit_mask};
  assign packet[Z_COMMIT] = {3'd3, z_commit_window, z_commit_mask};
  assign packet[STATUS] = {3'd4, 93'd0, status_round, 15'd0, status_accepted};

  // ARBITER
  // Round robin: the source after the last one granted has priority
  logic [3:0]   request;
  logic [3:0]   grant;
  logic [1:0]   last;
  logic         space;
  logic         send;
  logic [127:0] selected;

  assign request = {status_valid, z_commit_valid, x_commit_valid, flip_valid};

  always_comb begin
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      if (grant == '0 && request[2'(last + 2'(step))])
        grant[2'(last + 2'(step))] = 1'b1;
    end
  end

  always_comb begin
    selected = '0;
    for (int source = 0; source < 4; source++)
      selected = selected | ({128{grant[source]}} & packet[source]);
  end

  assign send = space & (request != '0);

  assign flip_ready = send & grant[FLIP] & z_phase;
  assign x_commit_ready = send & grant[X_COMMIT];
  assign z_commit_ready = send & grant[Z_COMMIT];
  assign status_ready = send & grant[STATUS];

  logic arbiter_clk;

  clock_gate u_arbiter_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (arbiter_clk)
  );

  always_ff @(posedge arbiter_clk) begin
    if (reset) begin
      last <= 2'd3;
      z_phase <= 1'b0;
    end else begin
      for (int source = 0; source < 4; source++)
        if (grant[source])
          last <= 2'(source);
      if (grant[FLIP])
        z_phase <= ~z_phase;
    end
  end

  // OUTPUT BUFFER
  skid_buffer #(
    .WIDTH (128)
  ) u_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (send),
    .in_ready  (space),
    .in_data   (selected),
    .out_valid (cor_valid),
    .out_ready (cor_ready),
    .out_data  (cor_data)
  );

endmodule
