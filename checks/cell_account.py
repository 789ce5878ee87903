#!/usr/bin/env python3
"""Count the cells of each layout stage by kind, from the stages' DEF files and logs."""

import argparse
import re
import sys
from collections import Counter

# KINDS BY NAME
# The first pattern that matches an instance name decides its kind.
NAME_KINDS = [
    ("macro", None),
    ("fill", re.compile(r"^FILLER")),
    ("tap and end cap", re.compile(r"^(TAP_|PHY_EDGE_ROW)")),
    ("spare cell", re.compile(r"^spare_")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|macro_clock_buffer|cts)")),
    ("hold buffer", re.compile(r"^hold\d")),
    ("port buffer", re.compile(r"^(input|output)\d")),
    ("scan enable tree and scan-out gate", re.compile(r"^(scan_enable|scan_out_gate)")),
    ("slew, load and fanout repair (load_slew)", re.compile(r"^load_slew")),
    ("timing buffer (rebuffer)", re.compile(r"^rebuffer")),
    ("logic rebuilt by setup repair (remap)", re.compile(r"^remap")),
    ("other repair cell", re.compile(r"^(split|clone|gate_clone|wire|max_|fanout|buffer)")),
    ("register or clock gate of the RTL", re.compile(r"\.")),
    ("logic from synthesis", re.compile(r"^_\d+_$")),
]
TIE_MASTERS = re.compile(r"^TIE(HI|LO)")

# REPAIR LINES OF THE LOGS
LOG_LINES = [
    ("input port buffers", re.compile(r"RSZ-0027\] Inserted (\d+) ")),
    ("output port buffers", re.compile(r"RSZ-0028\] Inserted (\d+) ")),
    ("slew violations found", re.compile(r"RSZ-0034\] Found (\d+) slew")),
    ("capacitance violations found", re.compile(r"RSZ-0036\] Found (\d+) cap")),
    ("fanout violations found", re.compile(r"RSZ-0035\] Found (\d+) fanout")),
    ("buffers inserted by design repair", re.compile(r"RSZ-0038\] Inserted (\d+) buffers")),
    ("instances resized", re.compile(r"RSZ-0039\] Resized (\d+) instances")),
    ("buffers removed", re.compile(r"RSZ-00(26|59)\] Removed (\d+) buffers")),
    ("buffers inserted by setup repair", re.compile(r"RSZ-0040\] Inserted (\d+) buffers")),
    ("instances resized by setup repair", re.compile(r"RSZ-0051\] Resized (\d+) instances")),
    ("cones rebuilt by setup repair", re.compile(r"RSZ-9903\] Rebuilt (\d+) cones")),
    ("hold endpoints found", re.compile(r"RSZ-0046\] Found (\d+) endpoints")),
    ("hold buffers inserted", re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")),
    ("timing-driven placement buffer area (um2)", re.compile(r"GPL-1013\] Total timing-driven delta area: ([\d.]+)")),
]


def kind_of(name, master, macros):
    if master in macros:
        return "macro"
    if name.startswith("spare_"):
        return "spare cell"
    if TIE_MASTERS.match(master):
        return "tie cell"
    for kind, pattern in NAME_KINDS[1:]:
        if pattern.search(name):
            return kind
    return "unnamed other"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_def(path, macros, sizes):
    counts = Counter()
    areas = Counter()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    kind = kind_of(name, match.group(2), macros)
                    counts[kind] += 1
                    if sizes:
                        if kind != "macro" and match.group(2) not in sizes:
                            sys.exit(f"cell_account: no LEF size for {match.group(2)}")
                        areas[kind] += sizes.get(match.group(2), 0.0)
    if not inside:
        sys.exit(f"cell_account: no COMPONENTS section in {path}")
    return counts, areas


def read_verilog(path, macros, sizes):
    counts = Counter()
    areas = Counter()
    cell = re.compile(r"^\s*(\S+_ASAP7_75t_\S+|fakeram\S*)\s+(\S+)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = cell.match(line)
            if match:
                name = match.group(2).replace("\\", "")
                kind = kind_of(name, match.group(1), macros)
                counts[kind] += 1
                if sizes:
                    if kind != "macro" and match.group(1) not in sizes:
                        sys.exit(f"cell_account: no LEF size for {match.group(1)}")
                    areas[kind] += sizes.get(match.group(1), 0.0)
    if not counts:
        sys.exit(f"cell_account: no cells read from {path}")
    return counts, areas


def read_log(path):
    found = Counter()
    with open(path) as stream:
        for line in stream:
            for label, pattern in LOG_LINES:
                match = pattern.search(line)
                if match:
                    found[label] += float(match.groups()[-1])
    return found


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", nargs=2, metavar=("NAME", "FILE"), required=True,
                        help="a stage's DEF, or the synthesized Verilog")
    parser.add_argument("--log", action="append", nargs=2, metavar=("NAME", "FILE"), default=[],
                        help="a stage's log, for its repair lines")
    parser.add_argument("--macro", action="append", default=["fakeram_256x128", "fakeram7_64x256"])
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for a second table of area by kind")
    args = parser.parse_args()

    macros = set(args.macro)
    sizes = read_sizes(args.lef)
    columns = []
    area_columns = []
    for name, path in args.stage:
        reader = read_verilog if path.endswith(".v") else read_def
        counts, areas = reader(path, macros, sizes)
        columns.append((name, counts))
        area_columns.append((name, areas))

    kinds = [kind for kind, _ in NAME_KINDS] + ["tie cell", "unnamed other"]
    rows = []
    for kind in kinds:
        if any(counts[kind] for _, counts in columns):
            rows.append([kind] + [counts[kind] for _, counts in columns])
    standard = [sum(count for kind, count in counts.items() if kind not in ("macro", "fill", "tap and end cap"))
                for _, counts in columns]
    rows.append(["standard cells without taps and fill"] + standard)
    print(table(["kind"] + [name for name, _ in columns], rows))

    if sizes:
        rows = []
        for kind in kinds:
            if kind != "macro" and any(areas[kind] for _, areas in area_columns):
                rows.append([kind] + [f"{areas[kind]:.1f}" for _, areas in area_columns])
        standard = [sum(area for kind, area in areas.items() if kind not in ("macro", "fill", "tap and end cap"))
                    for _, areas in area_columns]
        rows.append(["standard cells without taps and fill"] + [f"{area:.1f}" for area in standard])
        print()
        print(table(["area (um2)"] + [name for name, _ in area_columns], rows))

    if args.log:
        logs = [(name, read_log(path)) for name, path in args.log]
        rows = []
        for label, _ in LOG_LINES:
            if any(found[label] for _, found in logs):
                rows.append([label] + [f"{found[label]:g}" for _, found in logs])
        print()
        print(table(["repair report"] + [name for name, _ in logs], rows))


if __name__ == "__main__":
    main()
