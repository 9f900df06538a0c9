// Events of the next, current and two previous rounds, and the prefetch from the history.
module round_events (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         hist_available,
  output logic         hist_read,
  input  logic         hist_valid,
  input  logic [59:0]  hist_x,
  input  logic [59:0]  hist_z,
  input  logic         round_start,
  output logic         next_ready,
  input  logic         result_load,
  output logic [59:0]  result_x_events,
  output logic [59:0]  result_z_events,
  output logic [143:0] events_newest,
  output logic [143:0] events_middle,
  output logic [143:0] events_oldest
);

  logic         read_pending;
  logic [119:0] next_events;
  logic [119:0] newest;          // round r, X then Z
  logic [119:0] middle;
  logic [119:0] oldest;
  logic         control_clk;
  logic         next_clk;
  logic         shift_clk;
  logic         result_clk;

  // GEOMETRY
  function automatic bit is_stabilizer(int y, int x);
    if (y >= 1 && y <= 10 && x >= 1 && x <= 10)
      return 1'b1;
    if ((y == 0 || y == 11) && x >= 1 && x <= 10)
      return (y + x) % 2 == 0;
    if ((x == 0 || x == 11) && y >= 1 && y <= 10)
      return (y + x) % 2 == 1;
    return 1'b0;
  endfunction

  // Bit of the 120-bit event word (X index, then 60 + Z index) at plaquette (y, x).
  function automatic int event_bit(int y, int x);
    int count;
    count = 0;
    for (int position = 0; position < 12 * y + x; position++)
      if (is_stabilizer(position / 12, position % 12) && (position / 12 + position % 12) % 2 == (y + x) % 2)
        count++;
    return (y + x) % 2 == 0 ? count : 60 + count;
  endfunction

  for (genvar y = 0; y < 12; y++) begin : g_row
    for (genvar x = 0; x < 12; x++) begin : g_column
      if (is_stabilizer(y, x)) begin : g_site
        assign events_newest[12*y+x] = newest[event_bit(y, x)];
        assign events_middle[12*y+x] = middle[event_bit(y, x)];
        assign events_oldest[12*y+x] = oldest[event_bit(y, x)];
      end else begin : g_empty
        assign events_newest[12*y+x] = 1'b0;
        assign events_middle[12*y+x] = 1'b0;
        assign events_oldest[12*y+x] = 1'b0;
      end
    end
  end

  // CLOCK GATES
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (hist_read | hist_valid | round_start | (hist_available & ~next_ready & ~read_pending)),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (control_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (hist_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (next_clk)
  );

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (round_start),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (shift_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (result_clk)
  );

  // PREFETCH
  always_ff @(posedge control_clk) begin
    if (reset) begin
      hist_read <= 1'b0;
      read_pending <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      hist_read <= hist_available & ~next_ready & ~read_pending & ~hist_read;
      if (hist_read)
        read_pending <= 1'b1;
      if (hist_valid)
        read_pending <= 1'b0;
      if (hist_valid)
        next_ready <= 1'b1;
      else if (round_start)
        next_ready <= 1'b0;
    end
  end

  always_ff @(posedge next_clk) begin
    if (reset)
      next_events <= '0;
    else
      next_events <= {hist_z, hist_x};
  end

  // ROUND SHIFT
  always_ff @(posedge shift_clk) begin
    if (reset) begin
      newest <= '0;
      middle <= '0;
      oldest <= '0;
    end else begin
      newest <= next_events;
      middle <= newest;
      oldest <= middle;
    end
  end

  // RESULT EVENTS
  always_ff @(posedge result_clk) begin
    if (reset) begin
      result_x_events <= '0;
      result_z_events <= '0;
    end else begin
      result_x_events <= newest[59:0];
      result_z_events <= newest[119:60];
    end
  end

endmodule
