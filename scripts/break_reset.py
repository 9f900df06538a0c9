#!/usr/bin/env python3

import re
import shutil
import sys
from pathlib import Path

# The default register would settle to 1 through the else branch while the reset is still unknown
if len(sys.argv) not in (3, 5):
    sys.exit("usage: break_reset.py RTL_DIR OUTPUT_DIR [MODULE REGISTER]")
source, target = Path(sys.argv[1]), Path(sys.argv[2])
module, register = (sys.argv[3], sys.argv[4]) if len(sys.argv) > 4 else ("front_end", "swap_pending")

if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

# The first assignment of the register after an "if (reset)" is the one removed
path = target / f"{module}.sv"
lines = path.read_text().splitlines(keepends=True)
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
