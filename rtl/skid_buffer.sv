// Two-entry buffer whose ready and valid outputs come from registers and close during reset.
module skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             tail_valid;
  logic             ready;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;

  logic push;
  logic pop;
  logic head_valid_next;
  logic tail_valid_next;
  logic head_load;
  logic tail_load;
  logic control_load;

  // The handshake is closed from the cycle in which reset rises, one edge
  // before the registers clear, so that no transfer meets the reset edge.
  assign in_ready = ready & ~reset;
  assign out_valid = head_valid & ~reset;
  assign out_data = head_data;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // NEXT STATE
  always_comb begin
    if (pop) begin
      head_valid_next = tail_valid | push;
      tail_valid_next = tail_valid & push;
      head_load = tail_valid | push;
      tail_load = tail_valid & push;
    end else begin
      head_valid_next = head_valid | push;
      tail_valid_next = tail_valid | (head_valid & push);
      head_load = ~head_valid & push;
      tail_load = head_valid & push;
    end
  end

  assign control_load = push | pop | ~ready;

  // CONTROL
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready <= ~tail_valid_next;
    end
  end

  // HEAD ENTRY
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (head_clk)
  );

  // The head loads from the tail exactly when the tail is full, so the
  // select is a register and the far side's ready only reaches the gate.
  always_ff @(posedge head_clk) begin
    if (reset)
      head_data <= '0;
    else if (tail_valid)
      head_data <= tail_data;
    else
      head_data <= in_data;
  end

  // TAIL ENTRY
  logic tail_clk;

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (reset)
      tail_data <= '0;
    else
      tail_data <= in_data;
  end

endmodule
