#!/usr/bin/env python3

import re
import sys
from pathlib import Path

LAYERS = (1, 2, 3)

if len(sys.argv) < 3:
    sys.exit("usage: lane_latency.py LIMIT LOG...")
limit = int(sys.argv[1])
logs = [Path(name) for name in sys.argv[2:]]

# A log that is missing, ends without its summary or reports a fault fails the report
problems = []
rows = []
for log in logs:
    if not log.is_file():
        problems.append(f"{log} is missing")
        continue
    text = log.read_text(errors="replace")
    summary = re.search(r"^SUMMARY test=(\S+) cycles (\d+) faults (\d+)", text, re.M)
    if not summary:
        problems.append(f"{log} has no summary, the run did not finish")
        continue
    if int(summary.group(3)):
        problems.append(f"{log}: {summary.group(3)} measurement faults")
    for layer in LAYERS:
        match = re.search(rf"^LATENCY test=\S+ layer {layer} reads (\d+) outputs (\d+) worst (\d+) mean ([\d.]+)", text, re.M)
        if not match or int(match.group(2)) == 0:
            problems.append(f"{log}: no layer-{layer} outputs measured")
            continue
        rows.append((summary.group(1), layer, int(match.group(2)), int(match.group(3)), float(match.group(4))))

print("lane_latency: cycles from an output's last operand read to its write")
print(f"{'case':14s} {'layer':>5s} {'outputs':>8s} {'worst':>6s} {'mean':>6s}")
for case, layer, outputs, worst, mean in rows:
    print(f"{case:14s} {layer:5d} {outputs:8d} {worst:6d} {mean:6.2f}")
print()
for layer in LAYERS:
    figures = [worst for _, row_layer, _, worst, _ in rows if row_layer == layer]
    if figures:
        print(f"layer {layer} worst {max(figures)}")
overall = max((worst for *_, worst, _ in rows), default=None)
for problem in problems:
    print(f"FAIL {problem}")
if overall is None or problems:
    print("FAIL no complete measurement")
    sys.exit(1)
verdict = "PASS" if overall <= limit else "FAIL"
print(f"{verdict} overall worst {overall} cycles, limit {limit}")
sys.exit(0 if verdict == "PASS" else 1)
