#!/usr/bin/env python3

import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
THRESHOLD = re.compile(r"(_ASAP7_75t_)(L|SL|SRAM)\b")
LANE_SITE = re.compile(r"u_predecoder\.u_lanes\.g_site\[(\d+)\]\.")


def usage():
    sys.exit("usage: scan_chains.py NETLIST OUTPUT_DIR")


def bare(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# NETLIST
def read_netlist(path):
    """Instances as (cell, name, {pin: net}) and assigns as (left, right)."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    instances = []
    assigns = []
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((bare(left), bare(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", pins, re.S):
            connections[pin] = bare(net) if net.strip() else None
        instances.append((cell, bare(name), connections))
    return instances, assigns


class Design:
    def __init__(self, instances, assigns):
        self.cells = {name: cell for cell, name, _ in instances}
        self.pins = {name: pins for _, name, pins in instances}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, pins in instances:
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))

    @staticmethod
    def is_output(cell, pin):
        if SCAN_FLOP.match(cell) or cell.startswith("DFF"):
            return pin in ("QN", "Q")
        if BUFFER.match(cell) or INVERTER.match(cell):
            return pin == "Y"
        if cell.startswith(("fake", "ICG")):
            return pin.startswith(("rd_out", "rdata_out", "GCLK"))
        return pin in ("Y", "CON", "SN", "QN", "Q", "H", "L")

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]

    def back(self, net):
        """From a net back through buffers and inverters: (kind, object, inverters)."""
        inversions = 0
        for _ in range(64):
            if net in (None, "1'b0", "1'b1") or re.match(r"\d+'[bh]", net or ""):
                return ("constant", net, inversions)
            if re.match(r"scan_in\[\d+\]$", net):
                return ("port", net, inversions)
            if net not in self.driver:
                return ("undriven", net, inversions)
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            cell = self.cells[name]
            if SCAN_FLOP.match(cell) and pin == "QN":
                return ("flop", name, inversions)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pins[name].get("A")
                continue
            return ("logic", f"{name} ({cell})", inversions)
        return ("loop", net, inversions)

    def forward(self, net, seen=None):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        reached = []
        if re.match(r"scan_out\[\d+\]$", net):
            reached.append(("port", net))
        for name, pin in self.loads.get(net, []):
            if name == "assign":
                reached += self.forward(pin, seen)
                continue
            cell = self.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                reached.append(("flop", name))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                reached += self.forward(self.pins[name]["Y"], seen)
        return reached


# TRACE
def trace(design, index):
    """Walk chain index back from scan_out and, past a break, forward from scan_in."""
    faults = []
    tail = []
    inversions = 0
    kind, item, count = design.back(f"scan_out[{index}]")
    inversions += count
    visited = set()
    while kind == "flop" and item not in visited:
        visited.add(item)
        tail.append(item)
        inversions += 1
        kind, item, count = design.back(design.pins[item].get("SI"))
        inversions += count
    if kind == "port" and item == f"scan_in[{index}]":
        return list(reversed(tail)), inversions, faults, True
    if kind == "port":
        faults.append(f"chain {index} starts at {item}")
        return list(reversed(tail)), inversions, faults, True

    where = f"scan input of {tail[-1]}" if tail else f"scan_out[{index}]"
    faults.append(f"chain {index} is broken: {where} comes from {kind} {item}")

    # Head part, from scan_in up to the break
    head = []
    head_inversions = 0
    net = f"scan_in[{index}]"
    for _ in range(len(design.cells)):
        reached = [item for item in design.forward(net) if item[0] == "flop" and item[1] not in visited]
        if len(reached) != 1:
            break
        flop = reached[0][1]
        kind, source, count = design.back(design.pins[flop]["SI"])
        visited.add(flop)
        head.append(flop)
        head_inversions += count + 1
        net = design.pins[flop].get("QN")
    return head + list(reversed(tail)), inversions + head_inversions, faults, False


def reset_first_stage(design):
    stages = []
    for name in design.scan_flops():
        kind, item, _ = design.back(design.pins[name].get("D"))
        if kind == "undriven" and item == "core_rst_n":
            stages.append(name)
    return stages


def main():
    if len(sys.argv) != 3:
        usage()
    netlist, output = Path(sys.argv[1]), Path(sys.argv[2])
    output.mkdir(parents=True, exist_ok=True)
    instances, assigns = read_netlist(netlist)
    design = Design(instances, assigns)
    flops = design.scan_flops()
    if not flops:
        sys.exit(f"scan_chains: no scan flops in {netlist}")

    faults = []
    chains = []
    for index in range(CHAINS):
        flops_in_chain, inversions, chain_faults, whole = trace(design, index)
        faults += chain_faults
        chains.append((flops_in_chain, inversions, whole))

    # COVERAGE
    placed = defaultdict(list)
    for index, (members, _, _) in enumerate(chains):
        for flop in members:
            placed[flop].append(index)
    missing = [flop for flop in flops if flop not in placed]
    doubled = [flop for flop, owners in placed.items() if len(owners) > 1]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    if doubled:
        faults.append(f"{len(doubled)} scan flops are on two chains, first {doubled[0]}")

    # LANE SITES
    sites = {int(match.group(1)) for name in design.cells for match in [LANE_SITE.search(name)] if match}
    if not sites:
        faults.append("no lane-site instances, the site count is unknown")
    elif sites != set(range(len(sites))):
        faults.append(f"lane-site instances of sites {sorted(sites)}, not 0 to {len(sites) - 1}")

    first_stages = reset_first_stage(design)
    if not first_stages:
        faults.append("no scan flop samples core_rst_n")
    for index, (members, _, _) in enumerate(chains):
        if members and members[-1] in first_stages:
            faults.append(f"chain {index} ends on the reset synchronizer's first stage {members[-1]}")

    # RESULTS
    with open(output / "chains.f", "w") as plusargs:
        plusargs.write(f"+netlist_sites={len(sites)}\n")
        for index, (members, inversions, _) in enumerate(chains):
            plusargs.write(f"+chain_length_{index}={len(members)} +chain_invert_{index}={inversions % 2}\n")
    with open(output / "chains.rpt", "w") as report:
        report.write(f"netlist {netlist}\n{len(flops)} scan flops, {len(assigns)} assigns, {len(sites)} lane sites\n")
        report.write(f"reset synchronizer first stage {', '.join(first_stages) or 'not found'}\n\n")
        report.write("chain  length  inversions  polarity  state   last flop\n")
        for index, (members, inversions, whole) in enumerate(chains):
            report.write(f"{index:5d}  {len(members):6d}  {inversions:10d}  {'inverted' if inversions % 2 else 'true':8s}  "
                         f"{'whole' if whole else 'broken':6s}  {members[-1] if members else '-'}\n")
        report.write("\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
    print((output / "chains.rpt").read_text(), end="")

    # Simulation copy: the kit's behavioural models exist for its RVT cells only
    text = THRESHOLD.sub(r"\1R", netlist.read_text())
    (output / "netlist_sim.v").write_text(text)

    print("scan_chains: PASS" if not faults else f"scan_chains: FAIL, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
