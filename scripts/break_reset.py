#!/usr/bin/env python3

import re
import shutil
import sys
from pathlib import Path

# A register named after its module loses its reset. The module name clock_gate alone instead
# takes the reset out of every gate's enable (the fix of design review R4).
if len(sys.argv) not in (4, 5):
    sys.exit("usage: break_reset.py RTL_DIR OUTPUT_DIR MODULE [REGISTER]")
source, target, module = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
register = sys.argv[4] if len(sys.argv) == 5 else None

if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
path = target / f"{module}.sv"
text = path.read_text()

if register is None:
    if module != "clock_gate" or text.count("enable | reset") != 1:
        sys.exit(f"break_reset: no gate enable with reset in {path}")
    path.write_text(text.replace("enable | reset", "enable"))
    print(f"break_reset: clock gates ignore reset in {target}")
    sys.exit(0)

# The first assignment of the register after an "if (reset)" is the one removed
lines = text.splitlines(keepends=True)
in_reset = False
for number, line in enumerate(lines):
    if re.search(r"\bif\s*\(\s*reset\s*\)", line):
        in_reset = True
    elif in_reset and re.match(rf"\s*{register}\s*<=", line):
        del lines[number]
        break
    elif in_reset and re.search(r"\belse\b", line):
        in_reset = False
else:
    sys.exit(f"break_reset: no reset of {register} in {path}")

path.write_text("".join(lines))
print(f"break_reset: {module}.{register} has no reset in {target}")
