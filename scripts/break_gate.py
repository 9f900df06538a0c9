#!/usr/bin/env python3

import shutil
import sys
from pathlib import Path

# The round-event control gate opens whenever hist_read is low, so it runs
# through idle cycles and changes no output
if len(sys.argv) != 3:
    sys.exit("usage: break_gate.py RTL_DIR OUTPUT_DIR")
source, target = Path(sys.argv[1]), Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

path = target / "round_events.sv"
text = path.read_text()
old = ".enable      (hist_read | hist_valid | round_start"
if text.count(old) != 1:
    sys.exit(f"break_gate: the control gate enable is not found once in {path}")
path.write_text(text.replace(old, ".enable      (~hist_read | hist_valid | round_start"))
print(f"break_gate: the round-event control gate enable takes hist_read inverted in {target}")
