// Rings of 64 residual rounds between the residual unit and the two union-find engines.
module handoff (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        handoff_write,
  output logic        handoff_ready,
  input  logic [59:0] handoff_x,
  input  logic [59:0] handoff_z,

  output logic [15:0] rounds_written,

  input  logic        x_read_enable,
  input  logic [5:0]  x_read_address,
  output logic [59:0] x_read_data,
  input  logic [15:0] x_window_base,

  input  logic        z_read_enable,
  input  logic [5:0]  z_read_address,
  output logic [59:0] z_read_data,
  input  logic [15:0] z_window_base
);

  // A round is written only while both engines leave a free slot, so a round
  // still inside either window is never overwritten. The ready register looks
  // at the bases one cycle late, which only errs on the safe side because a
  // base never moves back.
  logic [15:0] x_held;
  logic [15:0] z_held;
  logic [15:0] limit;
  logic        ready;

  assign x_held = rounds_written - x_window_base;
  assign z_held = rounds_written - z_window_base;
  assign limit = handoff_write ? 16'd63 : 16'd64;
  assign handoff_ready = ready;

  logic ready_clk;

  clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (~ready | handoff_write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (reset)
      ready <= 1'b0;
    else
      ready <= (x_held < limit) & (z_held < limit);
  end

  // WRITE COUNT
  // Split increment, so the carry crosses the upper byte once
  logic [15:0] count_next;

  assign count_next[7:0] = rounds_written[7:0] + 8'd1;
  assign count_next[15:8] = rounds_written[15:8] + {7'd0, &rounds_written[7:0]};

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (handoff_write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset)
      rounds_written <= '0;
    else
      rounds_written <= count_next;
  end

  // RINGS
  logic [63:0] x_word;
  logic [63:0] z_word;

  regfile_64x64 u_x_ring (
    .clk           (clk),
    .read_enable   (x_read_enable),
    .read_address  (x_read_address),
    .read_data     (x_word),
    .write_enable  (handoff_write),
    .write_address (rounds_written[5:0]),
    .write_data    ({4'd0, handoff_x})
  );

  regfile_64x64 u_z_ring (
    .clk           (clk),
    .read_enable   (z_read_enable),
    .read_address  (z_read_address),
    .read_data     (z_word),
    .write_enable  (handoff_write),
    .write_address (rounds_written[5:0]),
    .write_data    ({4'd0, handoff_z})
  );

  assign x_read_data = x_word[59:0];
  assign z_read_data = z_word[59:0];

endmodule
