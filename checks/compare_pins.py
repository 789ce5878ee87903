#!/usr/bin/env python3
import argparse
import sys


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                yield number, word


def statement(stream, first):
    words = [first]
    for number, word in stream:
        if word == ";":
            return words
        words.append(word)
    raise LefError(f"statement {' '.join(words)} has no ';'")


def to_units(value, scale, line):
    try:
        return round(float(value) * scale)
    except ValueError:
        raise LefError(f"line {line}: '{value}' is no number") from None


# GEOMETRY OF ONE PORT
# Shapes are kept as (layer, kind, coordinates in database units) and sorted, so that the
# order in which a writer lists them does not count.
def read_port(stream, scale, pin):
    shapes = []
    layer = None
    for number, word in stream:
        if word == "END":
            return sorted(shapes)
        words = statement(stream, word)
        if word == "LAYER":
            layer = words[1]
        elif word in ("RECT", "POLYGON", "VIA"):
            values = [value for value in words[1:] if value != "ITERATE"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if word == "VIA":
                values, via = values[:2], values[2:]
            else:
                via = []
            if layer is None and word != "VIA":
                raise LefError(f"line {number}: pin {pin} has a {word} before any LAYER")
            if word == "RECT" and len(values) != 4 or word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                raise LefError(f"line {number}: pin {pin} has a {word} of {len(values)} numbers")
            coordinates = tuple(to_units(value, scale, number) for value in values)
            if word == "RECT":
                x1, y1, x2, y2 = coordinates
                coordinates = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            shapes.append((layer if word != "VIA" else " ".join(via), word, coordinates))
        elif word not in ("CLASS", "WIDTH", "SPACING", "DESIGNRULEWIDTH"):
            raise LefError(f"line {number}: pin {pin} has '{word}' inside a PORT")
    raise LefError(f"pin {pin} has a PORT without END")


def read_pin(stream, scale, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    for number, word in stream:
        if word == "END":
            number, word = next(stream, (number, None))
            if word != name:
                raise LefError(f"line {number}: pin {name} ends as '{word}'")
            pin["ports"].sort()
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(stream, scale, name))
            continue
        words = statement(stream, word)
        if word == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif word == "USE":
            pin["use"] = words[1]
    raise LefError(f"pin {name} has no END")


def read_macro(stream, scale, name):
    macro = {"size": None, "pins": {}}
    for number, word in stream:
        if word == "END":
            number, word = next(stream, (number, None))
            if word != name:
                raise LefError(f"line {number}: macro {name} ends as '{word}'")
            return macro
        if word == "PIN":
            number, pin = next(stream, (number, None))
            if pin is None:
                raise LefError(f"line {number}: PIN without a name")
            if pin in macro["pins"]:
                raise LefError(f"line {number}: pin {pin} stands twice")
            macro["pins"][pin] = read_pin(stream, scale, pin)
        elif word == "OBS":
            skip_obstructions(stream)
        else:
            words = statement(stream, word)
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"line {number}: SIZE of {name} reads '{' '.join(words)}'")
                macro["size"] = (to_units(words[1], scale, number), to_units(words[3], scale, number))
    raise LefError(f"macro {name} has no END")


def skip_obstructions(stream):
    for number, word in stream:
        if word == "END":
            return
        statement(stream, word)
    raise LefError("OBS has no END")


def read_lef(path):
    stream = tokens(path)
    scale = None
    macros = {}
    for number, word in stream:
        if word == "UNITS":
            for number, word in stream:
                if word == "END":
                    next(stream, None)
                    break
                words = statement(stream, word)
                if words[:2] == ["DATABASE", "MICRONS"]:
                    scale = to_units(words[2], 1, number)
        elif word == "MACRO":
            number, name = next(stream, (number, None))
            if name is None:
                raise LefError(f"line {number}: MACRO without a name")
            if scale is None:
                scale = 1000
            macros[name] = read_macro(stream, scale, name)
        elif word == "END":
            number, word = next(stream, (number, None))
            if word == "LIBRARY":
                break
            raise LefError(f"line {number}: END {word} outside any block")
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "SPACING", "PROPERTYDEFINITIONS"):
            raise LefError(f"line {number}: {word} in an abstract view")
        else:
            statement(stream, word)
    if not macros:
        raise LefError("no MACRO")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise LefError(f"macro {name} has no SIZE")
        if not macro["pins"]:
            raise LefError(f"macro {name} has no PIN")
    return scale, macros


def describe(shapes, scale):
    return "; ".join(f"{layer} {kind} " + " ".join(f"{value / scale:g}" for value in coordinates)
                     for layer, kind, coordinates in shapes)


def compare(reference, other):
    scale, reference_macros = reference
    other_scale, other_macros = other
    differences = []
    if scale != other_scale:
        differences.append(f"database units {scale} against {other_scale}")
        return differences
    for name in sorted(set(reference_macros) | set(other_macros)):
        if name not in other_macros:
            differences.append(f"macro {name}: missing")
            continue
        if name not in reference_macros:
            differences.append(f"macro {name}: not in the reference")
            continue
        first, second = reference_macros[name], other_macros[name]
        if first["size"] != second["size"]:
            differences.append(f"macro {name}: size " + " by ".join(f"{value / scale:g}" for value in first["size"])
                               + " against " + " by ".join(f"{value / scale:g}" for value in second["size"]))
        for pin in sorted(set(first["pins"]) | set(second["pins"])):
            if pin not in second["pins"]:
                differences.append(f"pin {pin}: missing")
                continue
            if pin not in first["pins"]:
                differences.append(f"pin {pin}: not in the reference")
                continue
            a, b = first["pins"][pin], second["pins"][pin]
            for key in ("direction", "use"):
                if a[key] != b[key]:
                    differences.append(f"pin {pin}: {key} {a[key]} against {b[key]}")
            if a["ports"] != b["ports"]:
                if len(a["ports"]) != len(b["ports"]):
                    differences.append(f"pin {pin}: {len(a['ports'])} ports against {len(b['ports'])}")
                for index, (shapes, other_shapes) in enumerate(zip(a["ports"], b["ports"])):
                    if shapes != other_shapes:
                        gone = [shape for shape in shapes if shape not in other_shapes]
                        new = [shape for shape in other_shapes if shape not in shapes]
                        differences.append(f"pin {pin}: port {index} has {describe(gone, scale) or 'no other shape'}"
                                           f" against {describe(new, scale) or 'no other shape'}")
    return differences


# EDGES AND ORDER
# A pin's edge is the outline edge that its shapes touch, and its place along that edge the
# centre of its shapes. Pins of one layer on one edge must not overlap.
def edge_places(macro):
    width, height = macro["size"]
    places = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = [shape for port in pin["ports"] for shape in port if shape[1] == "RECT"]
        if not shapes:
            raise LefError(f"pin {name} has no rectangle")
        edges = set()
        for layer, kind, (x1, y1, x2, y2) in shapes:
            for edge, touches in (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0), ("north", y2 == height)):
                if touches:
                    edges.add(edge)
        if len(edges) != 1:
            raise LefError(f"pin {name} touches the edges {sorted(edges) or 'none'}")
        edge = edges.pop()
        along = 0 if edge in ("west", "east") else 1
        spans = [(coordinates[1 - along], coordinates[3 - along]) for _, _, coordinates in shapes]
        low = min(span[0] for span in spans)
        high = max(span[1] for span in spans)
        places[name] = (edge, tuple(sorted({shape[0] for shape in shapes})), low, high)
    return places


def compare_order(reference, other):
    scale, reference_macros = reference
    other_scale, other_macros = other
    differences = []
    if scale != other_scale or set(reference_macros) != set(other_macros):
        return [f"database units or macros differ ({sorted(reference_macros)} against {sorted(other_macros)})"]
    for name in sorted(reference_macros):
        first, second = edge_places(reference_macros[name]), edge_places(other_macros[name])
        if set(first) != set(second):
            differences.append(f"macro {name}: pins {sorted(set(first) ^ set(second))[:5]} are in one view only")
            continue
        for pin in sorted(first):
            if first[pin][:2] != second[pin][:2]:
                differences.append(f"pin {pin}: {first[pin][0]} {'/'.join(first[pin][1])} against "
                                   f"{second[pin][0]} {'/'.join(second[pin][1])}")
        # Pins of the two layers of an edge may share a place, so the order is taken on each layer.
        for edge in ("west", "east", "north", "south"):
            for layer in sorted({place[1] for place in first.values() if place[0] == edge}):
                order = [pin for pin in sorted(first, key=lambda p: (first[p][2], p)) if first[pin][:2] == (edge, layer)]
                other_order = [pin for pin in sorted(second, key=lambda p: (second[p][2], p)) if second[pin][:2] == (edge, layer)]
                if order != other_order:
                    index = next((i for i, (a, b) in enumerate(zip(order, other_order)) if a != b), min(len(order), len(other_order)))
                    differences.append(f"{edge} edge, {'/'.join(layer)}: order differs from place {index} "
                                       f"({order[index:index + 2]} against {other_order[index:index + 2]})")
                line = [second[pin] for pin in other_order]
                for before, after in zip(line, line[1:]):
                    if after[2] < before[3]:
                        differences.append(f"{edge} edge: two {'/'.join(layer)} pins overlap at {after[2] / scale:g}")
        if not differences:
            print("pin order: " + ", ".join(
                f"{edge} {sum(1 for place in second.values() if place[0] == edge)}" for edge in ("west", "east", "north", "south")))
    return differences


def main():
    parser = argparse.ArgumentParser(description="pins and outline of an abstract LEF against a reference LEF")
    parser.add_argument("reference", help="LEF whose pins are the reference")
    parser.add_argument("lef", help="LEF to compare with it")
    parser.add_argument("--show", type=int, default=20, help="differences printed at most")
    parser.add_argument("--order", action="store_true",
                        help="compare only each pin's edge, layer and order along its edge, for another outline")
    arguments = parser.parse_args()

    views = []
    for path in (arguments.reference, arguments.lef):
        try:
            views.append(read_lef(path))
        except OSError as error:
            print(f"pins: FAIL, cannot read {path}: {error.strerror}")
            return 1
        except (LefError, StopIteration, ValueError) as error:
            print(f"pins: FAIL, cannot parse {path}: {error}")
            return 1

    try:
        differences = compare_order(*views) if arguments.order else compare(*views)
    except LefError as error:
        print(f"pins: FAIL, {error}")
        return 1
    pins = sum(len(macro["pins"]) for macro in views[0][1].values())
    if differences:
        for line in differences[:arguments.show]:
            print(f"  {line}")
        if len(differences) > arguments.show:
            print(f"  and {len(differences) - arguments.show} more")
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"pins: FAIL, {count} from the {pins} pins and outline of {arguments.reference}")
        return 1
    if arguments.order:
        print(f"pins: PASS, the {pins} pins of {arguments.lef} stand on the edges, layers and in the order of {arguments.reference}")
        return 0
    print(f"pins: PASS, {pins} pins and the outline of {arguments.lef} equal those of {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
