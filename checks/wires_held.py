#!/usr/bin/env python3
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|LOCKED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
WIRING_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
CUT_LAYERS = set()


# LEF LAYERS AND VIAS
def read_lef(paths):
    cut_layers = set()
    via_layers = {}
    for path in paths:
        layer = None
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "CUT":
                    cut_layers.add(layer)
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    via_layers[via] = []
                elif via and words[0] == "LAYER":
                    via_layers[via].append(words[1])
                elif via and words[0] == "END" and words[1:2] == [via]:
                    via = None
    return cut_layers, via_layers


# DEF SECTIONS
# Each entry is kept as its text with whitespace collapsed, keyed by name; entries are
# compared as text first and read in detail only where the text differs.
def read_def(path):
    sections = {"COMPONENTS": {}, "PINS": {}, "VIAS": {}, "SPECIALNETS": {}, "NETS": {}}
    declared = {}
    other = []
    section = None
    entry = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "DIEAREA":
                    other.append(" ".join(words))
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if entry:
                    raise ValueError(f"{path}: unfinished entry in {section}: {' '.join(entry)[:80]}")
                section = None
                continue
            entry.extend(words)
            if words[-1] == ";":
                if entry[0] != "-":
                    raise ValueError(f"{path}: cannot read {section} entry '{' '.join(entry[:6])}'")
                sections[section][entry[1]] = " ".join(entry[2:])
                entry = []
    for section, count in declared.items():
        if len(sections[section]) != count:
            raise ValueError(f"{path} declares {count} {section} and lists {len(sections[section])}")
    missing = [section for section in ("COMPONENTS", "NETS") if section not in declared]
    if missing:
        raise ValueError(f"{path} has no {' or '.join(missing)} section")
    return sections, other


def component_place(text):
    place = PLACEMENT.search(text)
    master = text.split()[0]
    if not place:
        return master, None
    return master, place.groups()


def split_net(text):
    wiring = WIRING_START.search(text)
    if not wiring:
        return text.rstrip(" ;"), ""
    return text[:wiring.start()].rstrip(), text[wiring.start():].rstrip(" ;")


def connections(head):
    return sorted(POINT.findall(head.split(" + ", 1)[0]))


def statements(wiring):
    return [part.strip() for part in re.split(r"\bNEW\b|" + WIRING_START.pattern, wiring) if part.strip()]


# Regular wiring as a multiset of wire segments, vias and patches, with '*' filled in and
# each path cut into its segments, so that grouping and order of the statements do not count.
def regular_shapes(wiring, via_layers):
    shapes = collections.Counter()
    for statement in statements(wiring):
        tokens = re.findall(r"\([^)]*\)|\S+", statement)
        layer = tokens[0]
        rule = ""
        point = None
        path_open = False
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER",):
                rule = token
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                rule = f"{token} {tokens[index + 1]}"
                index += 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("()").split())
                shapes[("rect", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)] += 1
                path_open = False
                index += 1
            elif token == "VIRTUAL":
                path_open = False
            elif token.startswith("("):
                values = token.strip("()").split()
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else ""
                new = (x, y, extension)
                if path_open:
                    shapes[("wire", layer, rule) + tuple(sorted([point, new]))] += 1
                point = new
                path_open = True
            else:
                if token not in via_layers:
                    raise ValueError(f"via {token} is defined in no LEF and in neither DEF")
                shapes[("via", token, point[0], point[1])] += 1
                metals = [name for name in via_layers[token] if name not in CUT_LAYERS]
                if len(metals) == 2 and layer in metals:
                    layer = metals[1] if layer == metals[0] else metals[0]
                path_open = True
            index += 1
    return shapes


def special_shapes(wiring):
    shapes = collections.Counter()
    for statement in statements(wiring):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        shapes[("special",) + tuple(words)] += 1
    return shapes


def shape_layers(shape, via_layers):
    kind = shape[0]
    if kind == "via":
        return {name for name in via_layers[shape[1]] if name in CUT_LAYERS} or {f"via {shape[1]}"}
    if kind == "special":
        words = shape[1:]
        found = {words[0]}
        for word in words:
            if word in via_layers:
                found |= {name for name in via_layers[word] if name in CUT_LAYERS}
        return found
    return {shape[1]}


def main():
    parser = argparse.ArgumentParser(description="wiring held between a start and a result DEF but for listed nets")
    parser.add_argument("start", metavar="START_DEF")
    parser.add_argument("result", metavar="RESULT_DEF")
    parser.add_argument("--nets", required=True, help="file of the nets that may change, one a line")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for the vias' layers")
    args = parser.parse_args()

    try:
        cut_layers, via_layers = read_lef(args.lef)
        CUT_LAYERS.update(cut_layers)
        listed = {line.strip() for line in open(args.nets) if line.strip()}
        start, start_other = read_def(args.start)
        result, result_other = read_def(args.result)
    except OSError as error:
        print(f"wires held: cannot read {error.filename} ({error.strerror})")
        return 1
    except ValueError as error:
        print(f"wires held: {error}")
        return 1
    if not listed:
        print(f"wires held: {args.nets} names no net")
        return 1
    if not CUT_LAYERS or not via_layers:
        print("wires held: the LEF gives no cut layers or vias")
        return 1

    # Vias that the DEFs define; the result's own, where they differ.
    for name, text in list(start["VIAS"].items()) + list(result["VIAS"].items()):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if layers:
            via_layers.setdefault(name, list(layers.groups()))
        else:
            via_layers.setdefault(name, sorted(set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))))
    failures = []
    changed_vias = [name for name in result["VIAS"] if start["VIAS"].get(name, result["VIAS"][name]) != result["VIAS"][name]]
    if changed_vias:
        failures.append(f"{len(changed_vias)} vias defined otherwise in the result, first {changed_vias[0]}")

    # COMPONENTS
    cells = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, text in start["COMPONENTS"].items():
        if name not in result["COMPONENTS"]:
            cells["removed"].append(name)
            continue
        if text == result["COMPONENTS"][name]:
            continue
        master, place = component_place(text)
        final_master, final_place = component_place(result["COMPONENTS"][name])
        if final_master != master:
            cells["resized"].append(name)
        if final_place != place:
            cells["moved"].append(name)
    cells["added"] = [name for name in result["COMPONENTS"] if name not in start["COMPONENTS"]]
    print(f"wires held: {len(start['COMPONENTS'])} components in the start, "
          + ", ".join(f"{len(names)} {kind}" for kind, names in cells.items()))
    for kind, names in cells.items():
        if names:
            failures.append(f"{len(names)} components {kind}, first {names[0]}")

    # PINS AND OUTLINE
    if start["PINS"] != result["PINS"]:
        failures.append("the pins differ")
    if start_other != result_other:
        failures.append("the die area differs")

    # NETS
    differing_layers = collections.Counter()
    rerouted = []
    not_routed = []
    for name in sorted(listed):
        if name not in result["NETS"]:
            not_routed.append(name)
            continue
        head, wiring = split_net(result["NETS"][name])
        shapes = regular_shapes(wiring, via_layers)
        if not shapes and len(connections(head)) > 1:
            not_routed.append(name)
            continue
        _, start_wiring = split_net(start["NETS"].get(name, ""))
        start_shapes = regular_shapes(start_wiring, via_layers)
        if shapes != start_shapes:
            rerouted.append(name)
            for shape in (shapes - start_shapes) + (start_shapes - shapes):
                for layer in shape_layers(shape, via_layers):
                    differing_layers[layer] += 1
    if not_routed:
        failures.append(f"{len(not_routed)} listed nets have no wiring in the result, first {not_routed[0]}")

    held_nets = 0
    moved_nets = []
    for section, reader in (("NETS", None), ("SPECIALNETS", special_shapes)):
        names = (set(start[section]) | set(result[section])) - listed
        for name in sorted(names):
            if name not in start[section] or name not in result[section]:
                failures.append(f"{section} entry {name} is in only one DEF and not listed")
                continue
            held_nets += 1
            if start[section][name] == result[section][name]:
                continue
            start_head, start_wiring = split_net(start[section][name])
            head, wiring = split_net(result[section][name])
            if connections(start_head) != connections(head):
                failures.append(f"{section} entry {name} has other connections and is not listed")
            elif start_head != head:
                failures.append(f"{section} entry {name} has other properties and is not listed")
            if reader is None:
                before, after = regular_shapes(start_wiring, via_layers), regular_shapes(wiring, via_layers)
            else:
                before, after = reader(start_wiring), reader(wiring)
            if before != after:
                moved_nets.append(name)
                for shape in (after - before) + (before - after):
                    for layer in shape_layers(shape, via_layers):
                        differing_layers[layer] += 1
    if moved_nets:
        failures.append(f"{len(moved_nets)} nets not listed have other wiring, first {moved_nets[0]}")

    # REPORT
    print(f"wires held: {len(listed)} nets listed, {len(rerouted)} rerouted, "
          f"{held_nets} others compared, {len(moved_nets)} of them with other wiring")
    metal = sorted((layer for layer in differing_layers if layer not in CUT_LAYERS), key=lambda name: (len(name), name))
    cuts = sorted((layer for layer in differing_layers if layer in CUT_LAYERS), key=lambda name: (len(name), name))
    print("wires held: wiring differs on metal " + (" ".join(metal) or "none")
          + ", via " + (" ".join(cuts) or "none"))
    print("wires held: shapes that differ by layer: "
          + (" ".join(f"{layer}:{differing_layers[layer]}" for layer in metal + cuts) or "none"))
    for failure in failures:
        print(f"  {failure}")
    print(f"wires held: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, IndexError, TypeError) as error:
        print(f"wires held: cannot read the wiring ({error})")
        print("wires held: FAIL")
        sys.exit(1)
