#!/usr/bin/env python3
import argparse
import re
import sys

# Standard cells are LEF class CORE, ties included. Fill and decap (CORE SPACER), taps
# (CORE WELLTAP) and macros (BLOCK) are not counted. A macro is frozen and may not move at all.
PHYSICAL_ONLY = {"SPACER", "WELLTAP"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|LOCKED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    classes[name] = []
                elif name and words[0] == "CLASS":
                    classes[name] = [word for word in words[1:] if word != ";"]
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return classes


# Name, master and place (x, y, orientation) of every component; None where it is unplaced.
def read_components(path):
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            if words:
                raise ValueError(f"{path}: cannot read component entry '{' '.join(words[:6])}'")
            continue
        place = PLACEMENT.search(entry)
        components[words[1].replace("\\", "")] = (words[2], place.group(2, 3, 4) if place else None)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description="standard cells moved or removed between a start and a final DEF")
    parser.add_argument("start", metavar="START_DEF")
    parser.add_argument("final", metavar="FINAL_DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-pct", type=float, required=True, help="limit, percent of the start's standard cells")
    args = parser.parse_args()

    try:
        classes = read_classes(args.lef)
        start = read_components(args.start)
        final = read_components(args.final)
    except OSError as error:
        print(f"cells moved: cannot read {error.filename} ({error.strerror})")
        return 1
    except ValueError as error:
        print(f"cells moved: {error}")
        return 1

    unknown = sorted({master for master, _ in start.values() if master not in classes})
    if unknown:
        print(f"cells moved: {len(unknown)} masters of the start in no LEF, first {unknown[0]}")
        return 1

    # COUNT
    cells = 0
    moved = []
    removed = []
    resized = 0
    macros = 0
    macros_moved = []
    for name, (master, place) in start.items():
        kind = classes[master]
        if kind[:1] == ["BLOCK"]:
            macros += 1
            if name not in final or final[name][1] != place:
                macros_moved.append(name)
            continue
        if kind[:1] != ["CORE"] or PHYSICAL_ONLY & set(kind):
            continue
        cells += 1
        if name not in final:
            removed.append(name)
            continue
        final_master, final_place = final[name]
        if final_master != master:
            resized += 1
        if final_place != place:
            moved.append(name)
    if not cells:
        print(f"cells moved: no standard cells in {args.start}")
        return 1

    # REPORT
    limit = int(cells * args.max_pct / 100.0)
    count = len(moved) + len(removed)
    print(f"cells moved: {cells} standard cells in the start, {resized} of them resized")
    print(f"cells moved: {len(moved)} moved, {len(removed)} removed, {count} in all"
          f" ({100.0 * count / cells:.2f}%), limit {limit} ({args.max_pct:g}%)")
    for name in (moved + removed)[:5]:
        print(f"  {name}")
    print(f"cells moved: {len(macros_moved)} of {macros} macros moved or removed"
          + (f", first {macros_moved[0]}" if macros_moved else ""))
    failed = count > limit or bool(macros_moved)
    print(f"cells moved: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
