`timescale 1ns/1ps

`ifndef CISTUS_TOP
`define CISTUS_TOP cistus
`endif
`ifndef LANE_SITES
`define LANE_SITES 10
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 128;    // checked at each scan_out after its chain has filled
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 10.0;     // shift mode

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         syn_valid;
  logic         syn_ready;
  logic [127:0] syn_data;
  logic         cor_valid;
  logic         cor_ready;
  logic [127:0] cor_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  `CISTUS_TOP dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .syn_valid  (syn_valid),
    .syn_ready  (syn_ready),
    .syn_data   (syn_data),
    .cor_valid  (cor_valid),
    .cor_ready  (cor_ready),
    .cor_data   (cor_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAINS
  // Length and polarity of each chain come from the netlist, traced by the chain script.
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  bit sent [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int failed_chains;

  function automatic logic [31:0] step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int longest;
    int sites;
    failed_chains = 0;
    longest = 0;

    // The netlist's site count, from its lane-site instances
    if (!$value$plusargs("netlist_sites=%d", sites))
      sites = 0;
    $display("SITES elaborated %0d, %0d asked for", sites, `LANE_SITES);
    if (sites != `LANE_SITES) begin
      $display("SCAN_SHIFT FAIL");
      $error("%0d lane sites in the netlist, %0d asked for", sites, `LANE_SITES);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        $display("FAULT: no length or polarity given for chain %0d", chain);
        $error("scan chain description missing");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'h9E3779B9 ^ (32'(chain + 1) * 32'h01000193);
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    cycles = longest + PATTERN_BITS - 1;
    if (cycles > MAX_CYCLES) begin
      $error("chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Functional inputs idle, reset released, shift on throughout
    core_rst_n = 1'b1;
    syn_valid = 1'b0;
    syn_data = '0;
    cor_ready = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    // SHIFT
    // Bit c enters every chain at edge c + 1 and reaches scan_out at edge c + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      @(posedge core_clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int origin;
        origin = cycle + 1 - length[chain];
        if (origin >= 0 && checked[chain] < PATTERN_BITS) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] !== (sent[chain][origin] ^ invert[chain]))
            mismatches[chain]++;
        end
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = checked[chain] == PATTERN_BITS && mismatches[chain] == 0 && unknown[chain] == 0;
      if (!good)
        failed_chains++;
      $display("CHAIN %2d length %4d %s: %0d bits checked, %0d wrong, %0d unknown, %s", chain, length[chain],
               invert[chain] ? "inverted" : "true", checked[chain], mismatches[chain], unknown[chain],
               good ? "pass" : "FAIL");
    end
    $display("SUMMARY %0d chains, %0d shift cycles, %0d failed", CHAINS, cycles, failed_chains);
    if (failed_chains == 0)
      $display("SCAN_SHIFT PASS");
    else begin
      $display("SCAN_SHIFT FAIL");
      $error("%0d scan chains do not shift", failed_chains);
    end
    $finish;
  end

endmodule
