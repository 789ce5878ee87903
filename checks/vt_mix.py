#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL_ONLY = {"SPACER", "WELLTAP"}  # fill, decap and taps
FLAVOURS = ("SL", "L", "R")


def read_lef(path, masters):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": [], "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = [word for word in words[1:] if word != ";"]
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None


def read_components(path):
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        return None, []
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1].replace("\\", ""), words[2]))
    return int(section.group(1)), components


def flavour(master):
    for tag in FLAVOURS:
        if master.endswith("_" + tag):
            return tag
    return "other"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells and hold-buffer share of their area")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-prefix", required=True, help="instance names of hold buffers: this prefix and a number")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--max-hold-pct", type=float, required=True)
    args = parser.parse_args()

    masters = {}
    try:
        for path in args.lef:
            read_lef(path, masters)
        declared, components = read_components(args.def_file)
    except OSError as error:
        print(f"vt mix: cannot read {error.filename} ({error.strerror})")
        return 1
    if not components:
        print(f"vt mix: no components in {args.def_file}")
        return 1
    if declared != len(components):
        print(f"vt mix: {args.def_file} declares {declared} components and lists {len(components)}")
        return 1

    # COUNT
    hold_name = re.compile(re.escape(args.hold_prefix) + r"\d+$")
    unknown = sorted({master for _, master in components if master not in masters or masters[master]["area"] is None})
    if unknown:
        print(f"vt mix: {len(unknown)} masters in no LEF, first {unknown[0]}")
        return 1
    cells = 0
    cell_area = 0.0
    by_flavour = dict.fromkeys(FLAVOURS + ("other",), 0)
    hold_count = 0
    hold_area = 0.0
    for name, master in components:
        kind = masters[master]["class"]
        if kind[:1] != ["CORE"] or PHYSICAL_ONLY & set(kind):
            continue
        area = masters[master]["area"]
        cells += 1
        cell_area += area
        by_flavour[flavour(master)] += 1
        if hold_name.match(name):
            hold_count += 1
            hold_area += area
    if not cells:
        print(f"vt mix: no standard cells in {args.def_file}")
        return 1

    # REPORT
    slvt_pct = 100.0 * by_flavour["SL"] / cells
    hold_pct = 100.0 * hold_area / cell_area
    shares = ", ".join(f"{tag} {100.0 * count / cells:.1f}%" for tag, count in by_flavour.items() if count)
    print(f"vt mix: {cells} standard cells ({shares}), {cell_area:.1f} um2")
    print(f"vt mix: SLVT {by_flavour['SL']} cells, {slvt_pct:.2f}% of cells, limit {args.max_slvt_pct:g}%")
    print(f"vt mix: hold buffers {hold_count} cells, {hold_area:.1f} um2, {hold_pct:.2f}% of standard-cell area,"
          f" limit under {args.max_hold_pct:g}%")
    failed = False
    if slvt_pct > args.max_slvt_pct:
        print("vt mix: SLVT share over its limit")
        failed = True
    if hold_pct >= args.max_hold_pct:
        print("vt mix: hold-buffer area at or over its limit")
        failed = True
    print(f"vt mix: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
