#!/usr/bin/env python3

import re
import sys
from pathlib import Path

# Every clock-to-output delay and every setup constraint of a timing model made later by the given picoseconds
if len(sys.argv) != 4:
    sys.exit("usage: break_model.py LIBERTY OUTPUT PICOSECONDS")
source, target, shift = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3])

lines = source.read_text().splitlines(keepends=True)
timing_type = None
shifted = False
changed = 0
tables = 0
for position, line in enumerate(lines):
    kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if kind:
        timing_type = kind.group(1)
        continue
    table = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(", line)
    if table:
        wanted = {"rising_edge": ("cell_rise", "cell_fall"), "setup_rising": ("rise_constraint", "fall_constraint")}
        shifted = table.group(1) in wanted.get(timing_type, ())
        tables += shifted
        continue
    if shifted and '"' in line:
        lines[position] = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
            f"{float(value) + shift:g}" for value in match.group(1).split(",")) + '"', line)
        changed += 1
    if shifted and ");" in line:
        shifted = False

target.write_text("".join(lines))
print(f"break_model: {tables} tables, {changed} lines moved by {shift:g} ps in {target}")
if tables == 0:
    sys.exit("break_model: no clock-to-output or setup table found")
