// Rings of 256 rounds of X and Z detection events between the front end and the pre-decoder.
module syndrome_history (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        round_valid,
  output logic        round_ready,
  input  logic [59:0] round_x,
  input  logic [59:0] round_z,

  output logic        hist_available,
  input  logic        hist_read,
  output logic        hist_valid,
  output logic [59:0] hist_x,
  output logic [59:0] hist_z
);

  logic [8:0] write_count;   // one bit wider than the ring address
  logic [8:0] read_count;
  logic       read_issue;    // SRAM read cycle, one after hist_read
  logic       read_returned; // SRAM data valid, captured this cycle
  logic       full;          // 256 rounds stored and not yet read
  logic       write;
  logic [8:0] stored;
  logic       full_next;

  assign hist_available = write_count != read_count;

  // The pre-decoder's read has the SRAM first. A round offered in the read
  // cycle waits one cycle with round_ready low.
  assign round_ready = ~full & ~read_issue;
  assign write = round_valid & round_ready;

  // Compare first so that write and hist_read arrive at the last gate
  assign stored = write_count - read_count;
  assign full_next = ~hist_read & ((stored == 9'd256) | ((stored == 9'd255) & write));

  // POINTERS
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset)
      write_count <= '0;
    else
      write_count <= write_count + 9'd1;
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (hist_read),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset)
      read_count <= '0;
    else
      read_count <= read_count + 9'd1;
  end

  logic full_clk;

  clock_gate u_full_gate (
    .clk         (clk),
    .enable      (write | hist_read),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (full_clk)
  );

  always_ff @(posedge full_clk) begin
    if (reset)
      full <= 1'b0;
    else
      full <= full_next;
  end

  // READ PIPELINE
  logic [7:0] read_address;
  logic       pipe_load;

  assign pipe_load = hist_read | read_issue | read_returned | hist_valid;

  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      read_issue <= 1'b0;
      read_returned <= 1'b0;
      hist_valid <= 1'b0;
      read_address <= '0;
    end else begin
      read_issue <= hist_read;
      read_returned <= read_issue;
      hist_valid <= read_returned;
      if (hist_read)
        read_address <= read_count[7:0];
    end
  end

  // RINGS
  logic [7:0]  ring_address;
  logic [63:0] x_word;
  logic [63:0] z_word;

  assign ring_address = read_issue ? read_address : write_count[7:0];

  sram_256x64 u_x_ring (
    .clk          (clk),
    .chip_enable  (write | read_issue),
    .write_enable (write),
    .address      (ring_address),
    .write_data   ({4'd0, round_x}),
    .read_data    (x_word)
  );

  sram_256x64 u_z_ring (
    .clk          (clk),
    .chip_enable  (write | read_issue),
    .write_enable (write),
    .address      (ring_address),
    .write_data   ({4'd0, round_z}),
    .read_data    (z_word)
  );

  // OUTPUT REGISTERS
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_returned),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      hist_x <= '0;
      hist_z <= '0;
    end else begin
      hist_x <= x_word[59:0];
      hist_z <= z_word[59:0];
    end
  end

endmodule
