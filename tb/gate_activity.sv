`timescale 1ns/1ps

`ifndef CISTUS_TOP
`define CISTUS_TOP cistus
`endif

module gate_activity (
  input logic clk,
  input logic enable
);

  string path;
  activity::gate_t gate;
  bit always_open;

  initial begin
    path = $sformatf("%m");
    gate = activity::gate_of(path);
    always_open = activity::always_open(path);
    activity::gates_counted = 1'b1;
  end

  always @(posedge clk)
    if (memory_activity::counting && enable === 1'b1) begin
      activity::gate_edges[gate]++;
      if (memory_activity::idle && !always_open) begin
        if (activity::idle_gate_edges < activity::SHOWN)
          $display("FAULT activity: gate open while the block is idle at %s", path);
        activity::idle_gate_edges++;
      end
    end

endmodule

// SITE COUNT OF THE RTL
module gate_sites (
  input int sites
);

  initial #0 activity::rtl_sites = sites;

endmodule

bind ICGx2_ASAP7_75t_SL gate_activity u_activity (.clk(CLK), .enable(ENA));
bind `CISTUS_TOP gate_sites u_gate_sites (.sites(LANE_SITES));
