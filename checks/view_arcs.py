#!/usr/bin/env python3
"""Boundary arcs of a views folder's Liberty models, for the integration notes.

For each port bus and corner it prints the hold a sender must give after the clock at the
pin (the larger of the rising and falling data constraints, worst bit) and the clock-to-output
delay (earliest and latest bit, either edge). Each value is the table's first entry, at the
smallest slew and load. A model without the expected groups stops the script.
"""

import argparse
import re
import sys


def block_at(text, start):
    """The braced block that opens at or after start, with the text before it."""
    brace = text.index("{", start)
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError(f"unbalanced braces after offset {start}")


def pins(text):
    for match in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z_][A-Za-z_0-9]*)(\[\d+\])?"?\s*\)\s*\{', text):
        yield match.group(1), match.group(1) + (match.group(2) or ""), block_at(text, match.start())


def timing_group(pin_text, timing_type):
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", pin_text):
        group = block_at(pin_text, match.start())
        if re.search(r'timing_type\s*:\s*"?%s"?\s*;' % timing_type, group):
            return group
    return None


def first_value(group, table, where):
    match = re.search(table + r'\s*\([^)]*\)\s*\{.*?values\s*\(\s*"([^"]+)"', group, re.S)
    if not match:
        raise ValueError(f"{where}: no {table} table")
    return float(match.group(1).split(",")[0])


def corner_arcs(path):
    text = open(path).read()
    hold = {}
    output = {}
    for bus, name, pin_text in pins(text):
        group = timing_group(pin_text, "hold_rising")
        if group:
            value = max(first_value(group, "rise_constraint", name), first_value(group, "fall_constraint", name))
            if bus not in hold or value > hold[bus][0]:
                hold[bus] = (value, name)
        group = timing_group(pin_text, "rising_edge")
        if group:
            values = [first_value(group, "cell_rise", name), first_value(group, "cell_fall", name)]
            low, high = output.get(bus, (min(values), max(values)))
            output[bus] = (min(low, *values), max(high, *values))
    if not hold or not output:
        raise ValueError(f"{path}: no hold or clock-to-output arcs")
    return hold, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="a views folder with rsu_SS.lib, rsu_TT.lib and rsu_FF.lib")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()
    try:
        arcs = {corner: corner_arcs(f"{args.views}/rsu_{corner}.lib") for corner in args.corners}
    except (OSError, ValueError) as error:
        print(f"view_arcs: FAIL, {error}")
        return 1
    hold_buses = sorted(set().union(*(arcs[corner][0] for corner in args.corners)))
    output_buses = sorted(set().union(*(arcs[corner][1] for corner in args.corners)))
    print("hold after the clock at the pin, worst bit (ps): " + " / ".join(args.corners))
    for bus in hold_buses:
        values = [arcs[corner][0].get(bus) for corner in args.corners]
        if None in values:
            print(f"view_arcs: FAIL, {bus} lacks a hold arc at some corner")
            return 1
        print(f"  {bus:12s} " + " / ".join(f"{value[0]:.1f} ({value[1]})" for value in values))
    print("clock to output, earliest to latest bit (ps): " + " / ".join(args.corners))
    for bus in output_buses:
        values = [arcs[corner][1].get(bus) for corner in args.corners]
        if None in values:
            print(f"view_arcs: FAIL, {bus} lacks a clock-to-output arc at some corner")
            return 1
        print(f"  {bus:12s} " + " / ".join(f"{low:.1f} to {high:.1f}" for low, high in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
