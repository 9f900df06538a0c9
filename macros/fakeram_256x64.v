// Behavioural model of the fakeram_256x64 single-port SRAM macro.
`include "macros/memory_activity.vh"

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer i;

  // A write leaves rd_out as it was. An unknown enable or address makes the
  // read data unknown and, where a write may have happened, the words it may
  // have hit.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= mem[addr_in];
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      mem[addr_in] <= wd_in;
    else if (ce_in !== 1'b0) begin
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0) begin
        if (^addr_in !== 1'bx)
          mem[addr_in] <= {64{1'bx}};
        else
          for (i = 0; i < 256; i = i + 1)
            mem[i] <= {64{1'bx}};
      end
    end
  end

  // ACTIVITY
  // The testbench compares these counts with the access figures of the
  // specification. They change nothing that the macro does.
  int activity_slot;

  initial activity_slot = memory_activity::enrol($sformatf("%m"));

  always @(posedge clk)
    if (memory_activity::counting && ce_in === 1'b1)
      memory_activity::access(activity_slot, we_in === 1'b1);

endmodule
