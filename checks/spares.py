#!/usr/bin/env python3
"""Hold the spare cells of a layout to its spare plan."""

import argparse
import re
import sys
from collections import defaultdict

CLUSTER_LINE = re.compile(r"^spare cluster (\w+) at [\d.]+ [\d.]+ um: (\d+) cells")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FLOP = re.compile(r"^SDFH")
TIE = re.compile(r"^TIE(HI|LO)")
OUTPUT_PINS = {"Y", "QN", "H", "L"}


def read_plan(path):
    plan = {}
    with open(path) as lines:
        for line in lines:
            match = CLUSTER_LINE.match(line)
            if match:
                plan[match.group(1)] = int(match.group(2))
    if not plan:
        sys.exit(f"spares: no cluster line in {path}")
    return plan


def read_def(path):
    components = {}
    pins = defaultdict(dict)
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match.group(1).startswith("spare_"):
                    components[match.group(1)] = match.group(2)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                for inst, pin in CONNECTION.findall(line.split("+")[0] if words[0] != "-" else line):
                    if inst.startswith("spare_"):
                        pins[inst][pin] = net
    if section is not None:
        sys.exit(f"spares: {path} ends inside {section}")
    return components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan", help="the layout's spares.txt")
    parser.add_argument("def_file", help="the final DEF")
    parser.add_argument("--max-used", type=int, default=0, help="spares that may carry logic")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    components, pins = read_def(args.def_file)
    failures = []
    used = []
    for cluster, count in sorted(plan.items()):
        members = sorted(name for name in components if name.startswith(f"spare_{cluster}_"))
        ties = [name for name in members if TIE.match(components[name])]
        gates = [name for name in members if name not in ties]
        if len(gates) != count or len(ties) != 1:
            failures.append(f"cluster {cluster}: {len(gates)} cells and {len(ties)} tie cells, planned {count} and 1")
            continue
        low = pins[ties[0]].get("L") or pins[ties[0]].get("H")
        if low is None:
            failures.append(f"cluster {cluster}: tie cell {ties[0]} drives no net")
        for name in gates:
            connections = pins[name]
            if FLOP.match(components[name]):
                clock = connections.get("CLK")
                if clock is None or not clock.startswith("clknet"):
                    failures.append(f"{name}: clock pin on {clock}, not on a net of the clock tree")
                if "SI" not in connections or "QN" not in connections:
                    failures.append(f"{name}: not on a scan chain")
                if connections.get("D") != low:
                    used.append(name)
                continue
            inputs = {pin: net for pin, net in connections.items() if pin not in OUTPUT_PINS}
            outputs = [pin for pin in connections if pin in OUTPUT_PINS]
            if outputs or any(net != low for net in inputs.values()):
                used.append(name)
            elif not inputs:
                failures.append(f"{name}: inputs unconnected")
    total = sum(plan.values())
    print(f"spares: {len(plan)} clusters, {total} cells planned, {sum(1 for _ in components)} spare instances in the layout, "
          f"{len(used)} carry logic (at most {args.max_used})")
    for name in used:
        print(f"  used: {name} ({components[name]})")
    if len(used) > args.max_used:
        failures.append(f"{len(used)} spares carry logic, at most {args.max_used} may")
    for failure in failures:
        print(f"FAIL {failure}")
    print("spares: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
