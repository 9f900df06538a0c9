#!/usr/bin/env python3

import re
import sys
from pathlib import Path

# One scan flop, counted in netlist order, loses its scan input (cut) or has it exchanged with its data input (swap)
if len(sys.argv) not in (4, 5) or sys.argv[3] not in ("cut", "swap"):
    sys.exit("usage: break_scan.py NETLIST OUTPUT cut|swap [FLOP_NUMBER]")
source, target, mode = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
number = int(sys.argv[4]) if len(sys.argv) == 5 else 10000

statements = source.read_text().split(";")
seen = 0
for position, statement in enumerate(statements):
    if not re.match(r"\s*SDF[HL]x\d+_ASAP7_75t_\w+\s", statement):
        continue
    seen += 1
    if seen < number:
        continue
    scan_input = re.search(r"\.SI\(([^)]*)\)", statement)
    data_input = re.search(r"\.D\(([^)]*)\)", statement)
    if not scan_input or not data_input:
        continue
    if mode == "cut":
        changed = statement.replace(scan_input.group(0), ".SI(1'b0)")
    else:
        changed = statement.replace(scan_input.group(0), "\0").replace(data_input.group(0), f".D({scan_input.group(1)})")
        changed = changed.replace("\0", f".SI({data_input.group(1)})")
    statements[position] = changed
    name = re.match(r"\s*\S+\s+(\S+)", statement).group(1)
    break
else:
    sys.exit(f"break_scan: fewer than {number} scan flops with SI and D in {source}")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(";".join(statements))
print(f"break_scan: {mode} at scan flop {number}, {name}, written to {target}")
