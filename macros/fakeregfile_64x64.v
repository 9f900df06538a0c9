// Behavioural model of the fakeregfile_64x64 two-port register file macro.
`include "macros/memory_activity.vh"

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  integer i;

  // READ PORT
  // Reading a word in the cycle it is written returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= mem[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

  // WRITE PORT
  // A mask bit of 1 writes that data bit.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0) begin
      if (^waddr_in !== 1'bx)
        mem[waddr_in] <= {64{1'bx}};
      else
        for (i = 0; i < 64; i = i + 1)
          mem[i] <= {64{1'bx}};
    end
  end

  // ACTIVITY
  // The testbench compares these counts with the access figures of the
  // specification. They change nothing that the macro does.
  int activity_slot;

  initial activity_slot = memory_activity::enrol($sformatf("%m"));

  always @(posedge rclk)
    if (memory_activity::counting && ren_in === 1'b1)
      memory_activity::access(activity_slot, 1'b0);

  always @(posedge wclk)
    if (memory_activity::counting && wen_in === 1'b1)
      memory_activity::access(activity_slot, 1'b1);

endmodule
