#!/usr/bin/env python3
"""Hold the placed layout and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

# TARGETS
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.25
ASPECT_TOLERANCE = 0.005
ORIENTATIONS = {"N": "R0", "FN": "MY"}
MACROS = {"fakeram7_64x256": 4, "fakeram_256x128": 8}
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
READ_REGISTER = "SDFHx1_ASAP7_75t_R"
BUFFER_ROOM_DENSITY = 0.5
ROW_CLEARANCE = 0.5
BAND_DENSITY = 0.62
MACRO_BLOCKED_LAYERS = ["M1", "M2", "M3", "M4"]
PIN_SIDES = [("col_*", "west"), ("chal_*", "east"), ("res_*", "east"), ("reg_*", "north"),
             ("scan_*", "north"), ("clk", "north"), ("reg_clk", "north"),
             ("rst_core_n", "north"), ("rst_reg_n", "north")]
PIN_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}}
CLOCK_PIN_WINDOW = 0.1
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
CHAIN_CLOCKS = ["clk"] * 7 + ["reg_clk"]
CHAIN_BALANCE = 1

failures = []
SITES = {}


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# SETTINGS
def read_settings(path):
    script = ("source %s\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {![array exists ::$name]} {puts \"$name\\t[string map {\\n { }} [set ::$name]]\"}\n"
              "}\n" % path)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def tcl_list(text):
    return [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", text)]


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for site in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", site.group(2))
            SITES[site.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1\n", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            obstructions = {}
            obs = re.search(r"OBS(.*?)END", body, re.S)
            if obs:
                layer = None
                for token in re.finditer(r"LAYER (\S+) ;|RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", obs.group(1)):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        obstructions.setdefault(layer, []).append(tuple(float(v) for v in token.groups()[1:]))
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1).strip() if kind else "", "pins": pins,
                             "obstructions": obstructions}
    return masters


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "specialnets": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["site"] = row.group(1)
        design["rows"].append(tuple(int(v) if v.lstrip("-").isdigit() else v for v in row.groups()[1:]))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for item in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None}
    for item in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)(.*)", item, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        design["pins"][unescape(name)] = {
            "direction": direction.group(1) if direction else "INPUT",
            "net": unescape(net), "layer": layer.group(1) if layer else None,
            "box": pin_box(layer, place),
            "use": use.group(1) if use else "SIGNAL"}
    for item in section("NETS").split(";"):
        match = re.search(r"- (\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body = rest.split("+")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
        routed = re.findall(r"(?:ROUTED|NEW) (M\d+)", rest)
        design["nets"][unescape(name)] = {"connections": connections, "layers": set(routed)}
    for item in section("SPECIALNETS").split(";"):
        match = re.search(r"- (\S+)(.*)", item, re.S)
        if match:
            design["specialnets"].append((unescape(match.group(1)), set(re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(2)))))
    design["routing_blockages"] = []
    for item in section("BLOCKAGES").split(";"):
        layer = re.search(r"- LAYER (\S+)(?:.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if layer:
            design["routing_blockages"].append((layer.group(1), tuple(int(v) for v in layer.groups()[1:])))
        match = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match:
            owner = re.search(r"\+ COMPONENT (\S+)", match.group(1))
            design["blockages"].append({
                "soft": "+ SOFT" in match.group(1),
                "component": unescape(owner.group(1)) if owner else None,
                "rect": tuple(int(v) for v in match.groups()[1:])})
    return design


def pin_box(layer, place):
    if not layer or not place:
        return None
    x, y = int(place.group(2)), int(place.group(3))
    lx, ly, ux, uy = (int(v) for v in layer.groups()[1:])
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
             "E": lambda a, b: (b, -a), "W": lambda a, b: (-b, a)}
    turn = turns.get(place.group(4), turns["N"])
    corners = [turn(lx, ly), turn(ux, uy)]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def placed_box(component, masters, units):
    master = masters[component["master"]]
    width = round(master["width"] * units)
    height = round(master["height"] * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(design):
    boxes = []
    site_width, row_height = [round(v * design["units"]) for v in SITES[design["site"]]]
    for origin_x, origin_y, orient, count_x, count_y, step_x, step_y in design["rows"]:
        boxes.append((origin_x, origin_y, origin_x + count_x * site_width, origin_y + count_y * row_height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def utilization(design, masters):
    units = design["units"]
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += area
        elif master["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            cells += area
    lx, ly, ux, uy = core_box(design)
    return (cells + macros) / ((ux - lx) / units * (uy - ly) / units)


# CONNECTIVITY
PIN_NET = {}


def build_connectivity(design, masters):
    pin_net = PIN_NET
    net_driver = {}
    for net, data in design["nets"].items():
        for inst, pin in data["connections"]:
            if inst == "PIN":
                direction = "INPUT" if pin in design["pins"] and is_input_port(design, pin) else "OUTPUT"
                if direction == "INPUT":
                    net_driver[net] = ("PIN", pin)
                continue
            pin_net[(inst, pin)] = net
            master = masters[design["components"][inst]["master"]]
            if master["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
                net_driver[net] = (inst, pin)
    return pin_net, net_driver


def is_input_port(design, name):
    return design["pins"][name].get("direction", "INPUT") == "INPUT"


def clock_root(design, masters, pin_net, net_driver, inst, pin, memo):
    net = pin_net.get((inst, pin))
    trail = []
    for _ in range(64):
        if net is None:
            return None
        if net in memo:
            root = memo[net]
            break
        trail.append(net)
        driver = net_driver.get(net)
        if driver is None:
            root = None
            break
        if driver[0] == "PIN":
            root = driver[1]
            break
        cell = driver[0]
        master = masters[design["components"][cell]["master"]]
        if "CLK" in master["pins"]:
            net = pin_net.get((cell, "CLK"))
            continue
        inputs = [p for p, (d, u) in master["pins"].items() if d == "INPUT" and u == "SIGNAL"]
        if len(inputs) != 1:
            root = None
            break
        net = pin_net.get((cell, inputs[0]))
    else:
        root = None
    for seen in trail:
        memo[seen] = root
    return root


def net_loads(design, masters, net):
    loads = []
    for inst, pin in design["nets"].get(net, {"connections": []})["connections"]:
        if inst == "PIN":
            continue
        master = masters[design["components"][inst]["master"]]
        if master["pins"].get(pin, ("INPUT",))[0] == "INPUT":
            loads.append((inst, pin))
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", default="build/layout")
    parser.add_argument("--def", dest="placed", help="placed DEF, default LAYOUT/placed.def")
    parser.add_argument("--swap-def", help="DEF after the scan swap, default LAYOUT/scan_swap.def")
    parser.add_argument("--settings", default="flow/rsu/setup.tcl")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="starting utilization after the scan swap, a fraction")
    parser.add_argument("--band-density", type=float, default=BAND_DENSITY,
                        help="largest density of the cells placed in the array band")
    options = parser.parse_args()
    targets = {"utilization": options.utilization, "band density": options.band_density}
    placed_path = options.placed or os.path.join(options.layout, "placed.def")
    swap_path = options.swap_def or os.path.join(options.layout, "scan_swap.def")

    # SETTINGS AGAINST TARGETS
    settings = read_settings(options.settings)
    check(abs(float(settings["target_utilization"]) - targets["utilization"]) < 1e-9,
          "settings: target_utilization %s, not %s" % (settings["target_utilization"], targets["utilization"]))
    check(abs(float(settings["aspect"]) - ASPECT) < 1e-9,
          "settings: aspect %s, not %s" % (settings["aspect"], ASPECT))
    check(settings["max_routing_layer"] == SIGNAL_LAYERS[-1],
          "settings: max_routing_layer %s, not %s" % (settings["max_routing_layer"], SIGNAL_LAYERS[-1]))
    check(settings["min_routing_layer"] in SIGNAL_LAYERS,
          "settings: min_routing_layer %s is no signal layer" % settings["min_routing_layer"])
    check(settings["supply_layers"].split() == SUPPLY_LAYERS,
          "settings: supply_layers %s, not %s" % (settings["supply_layers"], " ".join(SUPPLY_LAYERS)))
    check(set(settings["pin_layers_west_east"].split()) == PIN_LAYERS["west"],
          "settings: west and east pin layers %s" % settings["pin_layers_west_east"])
    check(set(settings["pin_layers_north"].split()) == PIN_LAYERS["north"],
          "settings: north pin layers %s" % settings["pin_layers_north"])
    check(int(settings["scan_chains"]) == len(CHAIN_CLOCKS), "settings: scan_chains %s" % settings["scan_chains"])
    check(settings["scan_chain_clocks"].split() == CHAIN_CLOCKS,
          "settings: scan_chain_clocks %s" % settings["scan_chain_clocks"])
    check(int(settings["hold_buffers_per_input"]) >= HOLD_BUFFERS_PER_INPUT,
          "settings: hold_buffers_per_input %s" % settings["hold_buffers_per_input"])
    for pattern, side in PIN_SIDES:
        key = {"west": "pins_west", "east": "pins_east", "north": "pins_north"}[side]
        check(pattern in settings[key].split(), "settings: %s not in %s" % (pattern, key))

    lefs = settings["cell_lefs"].split() + settings["macro_lefs"].split()
    masters = read_lef(lefs)

    # UTILIZATION AT THE SWAP
    swap = read_def(swap_path)
    measured = utilization(swap, masters)
    check(abs(measured - targets["utilization"]) <= UTILIZATION_TOLERANCE,
          "utilization after the scan swap %.2f%%, target %.1f%%" % (100 * measured, 100 * targets["utilization"]))

    design = read_def(placed_path)
    units = design["units"]
    die_lx, die_ly, die_ux, die_uy = design["die"]
    die_width = (die_ux - die_lx) / units
    die_height = (die_uy - die_ly) / units

    # OUTLINE
    aspect = die_width / die_height
    check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "die aspect %.4f, target %.2f" % (aspect, ASPECT))
    core = core_box(design)
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    check(abs(core_aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "core aspect %.4f, target %.2f" % (core_aspect, ASPECT))
    check(core == core_box(swap), "core moved after the scan swap")

    # MACROS
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    for master, count in MACROS.items():
        found = sum(1 for c in macros.values() if c["master"] == master)
        check(found == count, "%d macros of %s, expected %d" % (found, master, count))
    site_width, row_height = [round(v * units) for v in SITES[design["site"]]]
    blockages = {b["component"]: b for b in design["blockages"] if b["component"]}
    hold_area = masters[HOLD_BUFFER]["width"] * masters[HOLD_BUFFER]["height"]
    register_area = masters[READ_REGISTER]["width"] * masters[READ_REGISTER]["height"]
    cell_boxes = [(name, placed_box(c, masters, units)) for name, c in design["components"].items()
                  if masters[c["master"]]["class"].startswith("CORE") and c["x"] is not None]
    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        if not check(component["orient"] in ORIENTATIONS,
                     "%s orientation %s, only R0 and MY" % (name, component["orient"])):
            continue
        check(component["status"] in ("FIXED", "FIRM"), "%s is %s, not fixed" % (name, component["status"]))
        check((component["x"] - core[0]) % site_width == 0 and (component["y"] - core[1]) % row_height == 0,
              "%s at (%d, %d) is off the placement grid" % (name, component["x"], component["y"]))
        box = placed_box(component, masters, units)
        check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
              "%s lies outside the core" % name)
        signal_pins = [p for p, (d, u) in master["pins"].items() if u == "SIGNAL"]
        inputs = sum(1 for p in signal_pins if master["pins"][p][0] == "INPUT")
        outputs = sum(1 for p in signal_pins if master["pins"][p][0] == "OUTPUT")
        needed = (inputs * HOLD_BUFFERS_PER_INPUT * hold_area + outputs * register_area) / \
                 (master["height"] * BUFFER_ROOM_DENSITY)
        blockage = blockages.get(name)
        if check(blockage is not None and blockage["soft"], "%s has no soft keep-out" % name):
            lx, ly, ux, uy = blockage["rect"]
            pin_halo = (box[0] - lx if component["orient"] == "N" else ux - box[2]) / units
            check(pin_halo + 1e-6 >= needed,
                  "%s keep-out at its pin edge %.2f um, needs %.2f um" % (name, pin_halo, needed))
            check(min(box[0] - lx, box[1] - ly, ux - box[2], uy - box[3]) >= 0,
                  "%s keep-out does not cover the macro" % name)
        for layer in MACRO_BLOCKED_LAYERS:
            rects = master["obstructions"].get(layer, [])
            covered = any(r[0] <= 0.05 and r[1] <= 0.05 and r[2] >= master["width"] - 0.05 and
                          r[3] >= master["height"] - 0.05 for r in rects)
            area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
            check(covered or area >= 0.95 * master["width"] * master["height"],
                  "%s does not block %s" % (component["master"], layer))
        clearance = round(ROW_CLEARANCE * units)
        for cell, cell_box in cell_boxes:
            if (cell_box[0] < box[2] + clearance and cell_box[2] > box[0] - clearance and
                    cell_box[1] < box[3] + clearance and cell_box[3] > box[1] - clearance):
                failures.append("%s lies within %.2f um of macro %s" % (cell, ROW_CLEARANCE, name))
                break

    # The transpose column faces the packer channel, and each store pair's inner column
    # faces the array band between the pairs.
    columns = {}
    for name, component in macros.items():
        columns.setdefault(component["x"], []).append(component)
    ordered = [columns[x] for x in sorted(columns)]
    # A pair back to back turns its outer column away from the band.
    pairs = dict(zip(*[iter(tcl_list(settings.get("store_pairs", "data facing weight facing")))] * 2))
    expected = [("fakeram7_64x256", "FN"),
                ("fakeram_256x128", "N" if pairs.get("data") == "back_to_back" else "FN"),
                ("fakeram_256x128", "FN"), ("fakeram_256x128", "N"),
                ("fakeram_256x128", "FN" if pairs.get("weight") == "back_to_back" else "N")]
    seen = [(col[0]["master"], "/".join(sorted({c["orient"] for c in col}))) for col in ordered]
    check(seen == expected, "macro columns west to east are %s, expected %s" % (seen, expected))
    check([len(col) for col in ordered] == [4, 2, 2, 2, 2],
          "macros per column west to east are %s, expected [4, 2, 2, 2, 2]" % [len(col) for col in ordered])
    names = [sorted(n for n, c in macros.items() if c["x"] == col[0]["x"]) for col in ordered]
    if len(names) == 5:
        check(all("data" in n for n in names[1] + names[2]), "data memories are not the second and third columns")
        check(all("weight" in n for n in names[3] + names[4]), "weight memories are not the fourth and fifth columns")

    # TRANSPOSE SLITS
    # Each slit between stacked transposes is closed below M5 over its whole height, from the
    # column's back edge to the pin edge's inset.
    transposes = sorted((placed_box(c, masters, units) for c in macros.values() if c["master"] == "fakeram7_64x256"),
                        key=lambda box: box[1])
    inset = round(float(settings["transpose_slit_inset"]) * units)
    end_inset = round(float(settings["transpose_slit_end_inset"]) * units)
    for below, above in zip(transposes, transposes[1:]):
        for layer in MACRO_BLOCKED_LAYERS:
            covered = any(name == layer and rect[0] <= below[0] and rect[2] >= below[2] - inset and
                          rect[1] <= below[3] + end_inset and rect[3] >= above[1] - end_inset
                          for name, rect in design.get("routing_blockages", []))
            check(covered, "slit at y %.2f um is not closed on %s" % (below[3] / units, layer))

    # UNITS ALONG THE DATA FLOW
    # Half or more of each unit's registers stand where the floorplan puts the unit: the
    # packer west of the data columns, the three units that read both stores in the band.
    if len(ordered) == 5:
        data_west = ordered[1][0]["x"]
        band_west = placed_box(ordered[2][0], masters, units)[2]
        band_east = ordered[3][0]["x"]
        areas = {"u_packer.": (0, data_west), "u_array.": (band_west, band_east),
                 "u_sumcheck.": (band_west, band_east), "u_expander.": (band_west, band_east)}
        for prefix, (west, east) in areas.items():
            xs = sorted(c["x"] for n, c in design["components"].items()
                        if n.startswith(prefix) and c["x"] is not None and masters[c["master"]]["class"] != "BLOCK")
            if check(xs, "no placed register of %s" % prefix.rstrip(".")):
                median = xs[len(xs) // 2]
                check(west <= median <= east, "%s registers centre at x %.1f um, outside %.1f to %.1f um" %
                      (prefix.rstrip("."), median / units, west / units, east / units))
                print("%s registers: median x %.1f um, area %.1f to %.1f um" %
                      (prefix.rstrip("."), median / units, west / units, east / units))
        band_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                        for c in design["components"].values()
                        if masters[c["master"]]["class"].startswith("CORE") and c["x"] is not None
                        and band_west <= c["x"] < band_east)
        density = band_area / ((band_east - band_west) / units * (core[3] - core[1]) / units)
        check(density <= targets["band density"], "array band holds %.0f um2 of cells, density %.3f over %.2f" %
              (band_area, density, targets["band density"]))
        print("array band: %.0f um2 of cells, density %.3f" % (band_area, density))

    # PINS
    clock_x = None
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = None
        for pattern, pattern_side in PIN_SIDES:
            if fnmatch.fnmatchcase(name, pattern):
                side = pattern_side
                break
        if not check(side is not None, "port %s belongs to no edge" % name):
            continue
        box = pin["box"]
        if not check(box is not None, "port %s is not placed" % name):
            continue
        at = {"west": box[0] == die_lx, "east": box[2] == die_ux, "south": box[1] == die_ly, "north": box[3] == die_uy}
        actual = [s for s, on in at.items() if on]
        check(actual == [side], "port %s is on %s, expected the %s edge" % (name, actual or "no edge", side))
        check(pin["layer"] in PIN_LAYERS[side], "port %s on %s, expected %s" % (name, pin["layer"], sorted(PIN_LAYERS[side])))
        if name == "clk":
            clock_x = (box[0] + box[2]) / 2
    if check(clock_x is not None, "no clk port"):
        middle = (die_lx + die_ux) / 2
        check(abs(clock_x - middle) <= CLOCK_PIN_WINDOW * (die_ux - die_lx),
              "clk is %.1f um from the middle of the north edge" % (abs(clock_x - middle) / units))

    # ROUTING LAYERS
    for name, layers in design["specialnets"]:
        check(name in ("VDD", "VSS"), "special net %s" % name)
    for name, data in design["nets"].items():
        high = data["layers"] - set(SIGNAL_LAYERS)
        check(not high, "net %s is routed on %s" % (name, sorted(high)))

    # SCAN CHAINS
    pin_net, net_driver = build_connectivity(design, masters)
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain_flops = [n for n, c in design["components"].items() if c["master"].startswith(("DFF", "DHL", "DLL", "SDFL"))]
    check(not plain_flops, "%d registers have no scan, first %s" % (len(plain_flops), plain_flops[:1]))
    patterns = tcl_list(settings["sync_first_stage_patterns"])
    first_stages = {n for n in design["components"] if any(fnmatch.fnmatchcase(n, p) for p in patterns)}
    check(first_stages, "no synchronizer first stage matches %s" % patterns)
    memo = {}
    stitched = set()
    lengths = []
    recorded_parity = read_chain_record(os.path.join(os.path.dirname(placed_path), "scan_chains.txt"))
    for index, clock in enumerate(CHAIN_CLOCKS):
        port = "scan_in[%d]" % index
        if not check(port in design["pins"], "no port %s" % port):
            continue
        net = design["pins"][port]["net"]
        chain = []
        parity = 0
        gate = None
        while True:
            ends = reach(design, masters, net)
            following = [(i, p, v) for i, p, v in ends if p == "SI" and i in scan_flops]
            gates = [(i, p, v) for i, p, v in ends if design["components"][i]["master"].startswith("AND2")]
            if not following:
                if gates:
                    gate = gates[0]
                break
            if not check(len(following) == 1, "chain %d forks after net %s" % (index, net)):
                break
            flop, _, inverted = following[0]
            if not check(flop not in stitched, "chain %d loops at %s" % (index, flop)):
                break
            parity ^= inverted
            if flop in recorded_parity:
                check(recorded_parity[flop] == parity,
                      "chain %d: %s holds scan_in inverted %d times in the layout, %d in the record" %
                      (index, flop, parity, recorded_parity[flop]))
            chain.append(flop)
            stitched.add(flop)
            parity ^= 1
            net = pin_net.get((flop, "QN"))
        lengths.append(len(chain))
        if not check(chain, "chain %d is empty" % index):
            continue
        roots = {clock_root(design, masters, pin_net, net_driver, flop, "CLK", memo) for flop in chain}
        check(roots == {clock}, "chain %d holds flops of %s, expected %s" % (index, sorted(map(str, roots)), clock))
        check(chain[-1] not in first_stages, "chain %d ends on synchronizer first stage %s" % (index, chain[-1]))
        output = "scan_out[%d]" % index
        out_net = design["pins"].get(output, {}).get("net")
        driver = net_driver.get(out_net)
        ok = gate is not None and driver is not None and driver[0] == gate[0]
        if check(ok, "%s is not an AND2 of chain %d's end" % (output, index)):
            other = [p for p in ("A", "B") if p != gate[1]]
            enable = pin_net.get((gate[0], other[0]))
            check(enable is not None and scan_enable_root(design, masters, pin_net, net_driver, enable),
                  "%s gate is not enabled by scan_en" % output)
    clk_lengths = [n for n, c in zip(lengths, CHAIN_CLOCKS) if c == "clk"]
    if clk_lengths:
        check(max(clk_lengths) - min(clk_lengths) <= CHAIN_BALANCE, "clk chain lengths %s are not balanced" % clk_lengths)
    check(stitched == scan_flops, "%d scan flops are in no chain" % len(scan_flops - stitched))
    enable_net = design["pins"].get("scan_en", {}).get("net")
    fanout = len(net_loads(design, masters, enable_net)) if enable_net else 0
    check(0 < fanout <= int(settings["scan_enable_fanout"]), "scan_en drives %d loads unbuffered" % fanout)

    chains_file = os.path.join(os.path.dirname(placed_path), "scan_chains.txt")
    if check(os.path.exists(chains_file), "no chain record %s" % chains_file):
        recorded = [int(m) for m in re.findall(r"^chain \d+ clock \S+ length (\d+)", open(chains_file).read(), re.M)]
        check(recorded == lengths, "chain record lengths %s differ from the layout's %s" % (recorded, lengths))

    print("utilization after the scan swap %.2f%%, die %.3f x %.3f um (aspect %.4f), core %.3f x %.3f um (aspect %.4f)" %
          (100 * measured, die_width, die_height, aspect, (core[2] - core[0]) / units, (core[3] - core[1]) / units, core_aspect))
    print("%d macros, %d ports, scan chains %s" % (len(macros), len(design["pins"]), lengths))
    for message in failures[:40]:
        print("FAIL", message)
    if len(failures) > 40:
        print("FAIL and %d more" % (len(failures) - 40))
    print("floorplan check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def passes(master_name, master):
    inputs = [p for p, (d, u) in master["pins"].items() if d == "INPUT" and u == "SIGNAL"]
    outputs = [p for p, (d, u) in master["pins"].items() if d == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    if master_name.startswith(("BUF", "HB")):
        return (inputs[0], outputs[0], 0)
    if master_name.startswith("INV"):
        return (inputs[0], outputs[0], 1)
    return None


def reach(design, masters, net):
    """Loads behind a net through buffers and inverters, with the inversions on the way."""
    ends = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        current, parity = todo.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        for inst, pin in net_loads(design, masters, current):
            master_name = design["components"][inst]["master"]
            through = passes(master_name, masters[master_name])
            if through and pin == through[0]:
                todo.append((PIN_NET[(inst, through[1])], parity ^ through[2]))
            else:
                ends.append((inst, pin, parity))
    return ends


def read_chain_record(path):
    parity = {}
    if os.path.exists(path):
        for line in open(path):
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("0", "1"):
                parity[unescape(fields[1])] = int(fields[0])
    return parity


def scan_enable_root(design, masters, pin_net, net_driver, net):
    for _ in range(64):
        driver = net_driver.get(net)
        if driver is None:
            return False
        if driver[0] == "PIN":
            return driver[1] == "scan_en"
        master = masters[design["components"][driver[0]]["master"]]
        inputs = [p for p, (d, u) in master["pins"].items() if d == "INPUT" and u == "SIGNAL"]
        if len(inputs) != 1 or not master["pins"] or master["pins"][driver[1]][0] != "OUTPUT":
            return False
        if design["components"][driver[0]]["master"].startswith("INV"):
            return False
        net = pin_net.get((driver[0], inputs[0]))
    return False


if __name__ == "__main__":
    sys.exit(main())
