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


def main():
    parser = argparse.ArgumentParser(description="pins and outline of an abstract LEF against a reference LEF")
    parser.add_argument("reference", help="LEF whose pins are the reference")
    parser.add_argument("lef", help="LEF to compare with it")
    parser.add_argument("--show", type=int, default=20, help="differences printed at most")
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

    differences = compare(*views)
    pins = sum(len(macro["pins"]) for macro in views[0][1].values())
    if differences:
        for line in differences[:arguments.show]:
            print(f"  {line}")
        if len(differences) > arguments.show:
            print(f"  and {len(differences) - arguments.show} more")
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"pins: FAIL, {count} from the {pins} pins and outline of {arguments.reference}")
        return 1
    print(f"pins: PASS, {pins} pins and the outline of {arguments.lef} equal those of {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
