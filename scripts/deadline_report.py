#!/usr/bin/env python3

import argparse
import os
import re
import sys

ROUND_INTERVAL = 1400
COMMIT_ROUNDS = 11
HANDOFF_ROUNDS = 64
WINDOW_ROUNDS = 22

ENGINE = re.compile(r"^DEADLINE engine (\w) windows (\d+) mean (\d+) worst (\d+) \(window (-?\d+)\) over (\d+) cycles (\d+)")
HANDOFF = re.compile(r"^DEADLINE hand-off peak (\d+) of 64 rounds, full (\d+) cycles, (\d+) rounds written")
RESIDUAL = re.compile(r"^DEADLINE residual defects X (\d+) Z (\d+)")
HISTORY = re.compile(r"^DEADLINE history peak (\d+) of 256 rounds")
READY = re.compile(r"^DEADLINE syn_ready fell (\d+) times, low (\d+) cycles, first at cycle (\d+)")
WINDOW = re.compile(r"^WINDOW engine (\w) window (\d+) cycles (\d+)")


def read_log(path):
    result = dict(engines={}, windows={"X": [], "Z": []}, bench=False, verdict=None, exit=None)
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if match := ENGINE.match(line):
                name, windows, mean, worst, worst_window, deadline, late = match.groups()
                result["engines"][name] = dict(windows=int(windows), mean=int(mean), worst=int(worst),
                                               worst_window=int(worst_window), deadline=int(deadline), late=int(late))
            elif match := WINDOW.match(line):
                result["windows"][match.group(1)].append(int(match.group(3)))
            elif match := HANDOFF.match(line):
                result["handoff"] = int(match.group(1))
                result["handoff_full"] = int(match.group(2))
                result["rounds"] = int(match.group(3))
            elif match := RESIDUAL.match(line):
                result["defects"] = dict(X=int(match.group(1)), Z=int(match.group(2)))
            elif match := HISTORY.match(line):
                result["history"] = int(match.group(1))
            elif match := READY.match(line):
                result["falls"] = int(match.group(1))
                result["low"] = int(match.group(2))
                result["first_fall"] = int(match.group(3))
            elif line == "BENCH PASS":
                result["bench"] = True
            elif line in ("DEADLINE PASS", "DEADLINE FAIL"):
                result["verdict"] = line.split()[1]
            elif line.startswith("simulator exit "):
                result["exit"] = int(line.split()[2])
    return result


def longest_run(cycles, deadline):
    """Largest excess over the deadline that a run of windows piles up, from an idle start."""
    backlog = 0
    worst = 0
    for length in cycles:
        backlog = max(backlog + length - deadline, 0)
        worst = max(worst, backlog)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Engine deadline over the sustained runs.")
    parser.add_argument("folder")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--expect-fall", action="append", default=[],
                        help="a case whose residual outruns the engines, where syn_ready must fall")
    parser.add_argument("--expect-over", action="append", default=[],
                        help="a case whose mean window is over the deadline, with a backlog that the history still"
                             " holds at the end of the run")
    parser.add_argument("--interval", type=int, default=ROUND_INTERVAL,
                        help=f"cycles from one offered round to the next (default {ROUND_INTERVAL})")
    arguments = parser.parse_args()
    both = set(arguments.expect_fall) & set(arguments.expect_over)
    if both:
        parser.error("expected both to fall and to stay over the deadline: " + ", ".join(sorted(both)))
    interval = arguments.interval
    deadline = COMMIT_ROUNDS * interval
    burst = (HANDOFF_ROUNDS - WINDOW_ROUNDS) * interval - deadline

    failed = False
    print(f"deadline: {deadline} cycles a window ({COMMIT_ROUNDS} rounds of {interval}) on average; a hand-off of"
          f" {HANDOFF_ROUNDS} rounds absorbs a backlog of {burst} cycles over it")
    print(f"{'case':17s} {'rounds':>6s} {'engine':>6s} {'defects':>7s} {'windows':>7s} {'mean':>6s} {'worst':>6s} {'late':>5s}"
          f" {'backlog':>7s} {'hand-off':>8s} {'history':>7s} {'falls':>5s}")
    for name in arguments.cases:
        path = os.path.join(arguments.folder, name + ".log")
        if not os.path.exists(path):
            print(f"FAIL {name}: no log {path}")
            failed = True
            continue
        log = read_log(path)
        complete = log["exit"] == 0 and log["bench"] and log["verdict"] and len(log["engines"]) == 2 \
            and "handoff" in log and "falls" in log and "defects" in log
        if not complete:
            print(f"FAIL {name}: the run did not end with its bench verdict and every figure (simulator exit {log['exit']})")
            failed = True
            continue
        judged = {log["engines"][engine]["deadline"] for engine in log["engines"]}
        if judged != {deadline}:
            print(f"FAIL {name}: the monitor counted windows over {', '.join(map(str, sorted(judged)))} cycles,"
                  f" not {deadline}")
            failed = True
            continue
        for engine in ("X", "Z"):
            figures = log["engines"][engine]
            defects = log["defects"][engine] / max(log["rounds"], 1)
            print(f"{name:17s} {log['rounds']:6d} {engine:>6s} {defects:7.2f} {figures['windows']:7d} {figures['mean']:6d}"
                  f" {figures['worst']:6d} {figures['late']:5d} {longest_run(log['windows'][engine], deadline):7d}"
                  f" {log['handoff']:8d} {log['history']:7d} {log['falls']:5d}")
        fell = log["falls"] > 0
        over = [f"{engine} {log['engines'][engine]['mean']}" for engine in ("X", "Z")
                if log["engines"][engine]["mean"] > deadline]
        if name in arguments.expect_fall:
            if fell:
                print(f"{name}: syn_ready fell as expected, first at cycle {log['first_fall']}, low {log['low']} cycles")
            else:
                print(f"FAIL {name}: syn_ready never fell on a residual that outruns the engines")
                failed = True
        elif fell or log["verdict"] != "PASS":
            print(f"FAIL {name}: syn_ready fell {log['falls']} times, low {log['low']} cycles")
            failed = True
        elif name in arguments.expect_over:
            if over:
                print(f"{name}: mean window over the deadline ({', '.join(over)}), syn_ready never fell,"
                      f" history peak {log['history']} of 256 rounds")
            else:
                print(f"FAIL {name}: every mean window is within the deadline, over it expected")
                failed = True
        elif over:
            print(f"FAIL {name}: mean window over the deadline ({', '.join(over)}) in a case that must keep up")
            failed = True
    print("FAIL deadline" if failed else "PASS deadline")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
