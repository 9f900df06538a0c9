// Applies each round's pre-decoder flips to its events and passes the residual on.
module residual_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         result_valid,
  output logic         result_ready,
  input  logic [15:0]  result_round,
  input  logic [59:0]  result_x_events,
  input  logic [59:0]  result_z_events,
  input  logic [120:0] result_x_flips,
  input  logic [120:0] result_z_flips,

  output logic         handoff_write,
  input  logic         handoff_ready,
  output logic [59:0]  handoff_x,
  output logic [59:0]  handoff_z,

  output logic         flip_valid,
  input  logic         flip_ready,
  output logic [3:0]   flip_round,
  output logic [120:0] flip_x,
  output logic [120:0] flip_z
);

  // GEOMETRY
  // Plaquette kind: 0 none, 1 X stabilizer, 2 Z stabilizer
  function automatic int plaquette_kind(int y, int x);
    int kind;
    kind = ((y + x) % 2 == 0) ? 1 : 2;
    if (y >= 1 && y <= 10 && x >= 1 && x <= 10)
      return kind;
    if ((y == 0 || y == 11) && x >= 1 && x <= 10 && kind == 1)
      return kind;
    if ((x == 0 || x == 11) && y >= 1 && y <= 10 && kind == 2)
      return kind;
    return 0;
  endfunction

  // Data qubits at the corners of stabilizer number index of one kind
  function automatic logic [120:0] corner_mask(int kind, int index);
    logic [120:0] mask;
    int count;
    mask = '0;
    count = 0;
    for (int y = 0; y < 12; y++) begin
      for (int x = 0; x < 12; x++) begin
        if (plaquette_kind(y, x) == kind) begin
          if (count == index) begin
            for (int i = y - 1; i <= y; i++)
              for (int j = x - 1; j <= x; j++)
                if (i >= 0 && i <= 10 && j >= 0 && j <= 10)
                  mask[11 * i + j] = 1'b1;
          end
          count++;
        end
      end
    end
    return mask;
  endfunction

  // RESIDUAL
  // A Z flip toggles the X stabilizers at its qubit, an X flip the Z ones
  logic [59:0] residual_x;
  logic [59:0] residual_z;

  for (genvar index = 0; index < 60; index++) begin : g_toggle
    localparam logic [120:0] X_CORNERS = corner_mask(1, index);
    localparam logic [120:0] Z_CORNERS = corner_mask(2, index);
    assign residual_x[index] = result_x_events[index] ^ (^(result_z_flips & X_CORNERS));
    assign residual_z[index] = result_z_events[index] ^ (^(result_x_flips & Z_CORNERS));
  end

  // STAGE
  // The round leaves on both outputs, in either order, before the next one loads
  logic handoff_pending;
  logic flip_pending;
  logic take;
  logic handoff_done;
  logic flip_done;

  assign result_ready = ~handoff_pending & ~flip_pending;
  assign take = result_valid & result_ready;
  assign handoff_done = handoff_pending & handoff_ready;
  assign flip_done = flip_pending & flip_ready;

  assign handoff_write = handoff_done;
  assign flip_valid = flip_pending;

  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (take | handoff_done | flip_done),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      handoff_pending <= 1'b0;
      flip_pending <= 1'b0;
    end else if (take) begin
      handoff_pending <= 1'b1;
      flip_pending <= 1'b1;
    end else begin
      if (handoff_done)
        handoff_pending <= 1'b0;
      if (flip_done)
        flip_pending <= 1'b0;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      handoff_x <= '0;
      handoff_z <= '0;
      flip_round <= '0;
      flip_x <= '0;
      flip_z <= '0;
    end else begin
      handoff_x <= residual_x;
      handoff_z <= residual_z;
      flip_round <= result_round[3:0];
      flip_x <= result_x_flips;
      flip_z <= result_z_flips;
    end
  end

endmodule
