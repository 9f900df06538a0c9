#!/usr/bin/env python3

import shutil
import sys
from pathlib import Path

# Each fault removes the rule that settles one collision: the hand-off ring may be written
# over the oldest round of a window, a configuration packet no longer waits for a pending
# swap, or the root memory writes its array one edge late, after a read of the same node.
LATE_WRITE = """  reg [38:0] mem [0:2047];
  reg        late;
  reg [10:0] late_address;
  reg [38:0] late_data;

  always @(posedge clk) begin
    late <= ce_in === 1'b1 && we_in === 1'b1;
    late_address <= addr_in;
    late_data <= wd_in;
    if (late)
      mem[late_address] <= late_data;
  end
"""

FAULTS = {
    "handoff_limit": ("rtl/handoff.sv", [
        ("assign limit = handoff_write ? 16'd63 : 16'd64;", "assign limit = handoff_write ? 16'd64 : 16'd65;")]),
    "config_wait": ("rtl/front_end.sv", [
        ("assign take_config = packet_valid & is_config & ~swap_pending;", "assign take_config = packet_valid & is_config;")]),
    "root_late": ("macros/fakeram7_2048x39.v", [
        ("  reg [38:0] mem [0:2047];\n", LATE_WRITE),
        ("      mem[addr_in] <= wd_in;", "      ;")]),
}

if len(sys.argv) != 5 or sys.argv[4] not in FAULTS:
    sys.exit(f"usage: break_collision.py RTL_DIR MACRO_DIR OUTPUT_DIR {'|'.join(FAULTS)}")
rtl, macros, target, fault = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4]

if target.exists():
    shutil.rmtree(target)
shutil.copytree(rtl, target / "rtl")
shutil.copytree(macros, target / "macros")
name, changes = FAULTS[fault]
path = target / name
text = path.read_text()
for before, after in changes:
    if text.count(before) != 1:
        sys.exit(f"break_collision: '{before.strip()}' not found once in {path}")
    text = text.replace(before, after)
path.write_text(text)
print(f"break_collision: {fault} in {path}")
