#!/usr/bin/env python3

import shutil
import sys
from pathlib import Path

# Each lane site raises done three cycles late, so every output leaves the lanes three cycles later
if len(sys.argv) != 3:
    sys.exit("usage: break_latency.py RTL_DIR OUTPUT_DIR")
source, target = Path(sys.argv[1]), Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

path = target / "lane_site.sv"
text = path.read_text()
edits = [
    ("  logic [15:0]  done_lanes;", "  logic [15:0]  done_lanes;\n  logic [2:0]   done_delay;"),
    ("mul2_valid | done;", "mul2_valid | done | (|done_delay);"),
    ("      done <= 1'b0;\n", "      done <= 1'b0;\n      done_delay <= '0;\n"),
    ("      done <= mul2_valid & mul2_last & last_site_valid;\n      done_lanes <= {16{mul2_valid & mul2_last & last_site_valid}};",
     "      done_delay <= {done_delay[1:0], mul2_valid & mul2_last & last_site_valid};\n"
     "      done <= done_delay[2];\n      done_lanes <= {16{done_delay[2]}};"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"break_latency: {old.strip()[:40]!r} is not found once in {path}")
    text = text.replace(old, new)
path.write_text(text)
print(f"break_latency: lane sites finish three cycles late in {target}")
