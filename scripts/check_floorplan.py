#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan targets
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

UTILISATION = 0.46
ASPECT = 1.6
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
BAND_LAYER = "M7"
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5"}, "north": {"M5"}}
MACRO_ORIENTS = {"N", "FN"}
SLVT_SHARE = 0.35
DIE_UM = (140.832, 222.480)
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]


def side_of_port(name):
    if name.startswith("lead_"):
        return "west"
    if name.startswith("trail_"):
        return "east"
    if name.startswith("l2_"):
        return "south"
    if name.startswith(("ring_", "alarm_", "scan_")) or name in ("core_clk", "rst_n", "test_mode"):
        return "north"
    return None


def layer_number(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    if not match:
        raise ValueError(f"unknown layer {layer}")
    return int(match.group(1))


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lefs(lef_dir):
    sizes = {}
    vias = {}
    for name in [TECH_LEF] + CELL_LEFS:
        path = os.path.join(lef_dir, name)
        if not os.path.isfile(path):
            raise Failure(f"missing LEF {path}")
        macro = None
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = set()
                elif words[0] == "LAYER" and via:
                    vias[via].add(words[1].rstrip(";"))
                elif words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    if not sizes:
        raise Failure("no cell sizes in the LEF files")
    return sizes, vias


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1\b", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def statements(body):
    for raw in body.split(";"):
        statement = " ".join(raw.split())
        if statement:
            if not statement.startswith("- "):
                raise Failure(f"unparsed DEF statement: {statement[:80]}")
            yield statement[2:].split()


def point_list(tokens, start):
    """Parse '( x y [ext] )' groups with '*' for a repeated coordinate."""
    points = []
    index = start
    last = (0, 0)
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        last = (x, y)
        points.append(last)
        index = close + 1
    return points, index


def transform(rect, origin, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for x, y in corners:
        x, y = {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
                "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]
        turned.append((x + origin[0], y + origin[1]))
    xs = [point[0] for point in turned]
    ys = [point[1] for point in turned]
    return (min(xs), min(ys), max(xs), max(ys))


def wire(layer, width, path):
    if len(path) >= 2:
        xs = [point[0] for point in path]
        ys = [point[1] for point in path]
        half = width // 2
        yield ("wire", layer, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))


def parse_routes(tokens, via_layers):
    """Yield ('wire', layer, rect) and ('via', layers, point) for a routed net."""
    index = 0
    while index < len(tokens):
        if tokens[index] in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            if tokens[index] == "SHIELD":
                index += 1
            index += 1
            layer = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE"):
                index += 1 if tokens[index] == "TAPER" else 2
            width = 0
            if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index])
                index += 1
            while index < len(tokens) and tokens[index] == "+":
                index += 3 if tokens[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
            path = []
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    points, index = point_list(tokens, index)
                    path.extend(points)
                elif token == "RECT":
                    index += 7
                elif token == "VIRTUAL":
                    index += 1
                elif token in ("NEW", "+", "ROUTED", "FIXED", "COVER", "SHIELD"):
                    break
                elif token == "MASK":
                    index += 2
                else:
                    if token not in via_layers:
                        raise Failure(f"unknown via {token}")
                    if not path:
                        raise Failure(f"via {token} without a point")
                    yield ("via", via_layers[token], path[-1])
                    yield from wire(layer, width, path)
                    metals = [name for name in via_layers[token] if name.startswith("M") and name != layer]
                    layer = metals[0] if metals else layer
                    path = path[-1:]
                    index += 1
            yield from wire(layer, width, path)
        else:
            index += 1


def read_def(path, sizes, tech_vias):
    if not os.path.isfile(path):
        raise Failure(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure("DEF has no UNITS or DIEAREA")
    dbu = int(units.group(1))
    design = {"dbu": dbu, "die": tuple(int(value) for value in die.groups())}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise Failure("DEF has no rows")
    row_height = 270
    xs0 = [int(row[0]) for row in rows]
    ys0 = [int(row[1]) for row in rows]
    xs1 = [int(row[0]) + int(row[3]) * int(row[5]) for row in rows]
    design["core"] = (min(xs0), min(ys0), max(xs1), max(ys0) + row_height)

    found = sections(text)
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        if name not in found:
            raise Failure(f"DEF has no {name} section")

    via_layers = {name: {layer for layer in layers} for name, layers in tech_vias.items()}
    for words in statements(found.get("VIAS", "")):
        name = words[0]
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word == "RECT":
                layers.add(words[index + 1])
        if not layers:
            raise Failure(f"via {name} has no layers")
        via_layers[name] = layers

    components = []
    for words in statements(found["COMPONENTS"]):
        name, master = words[0], words[1]
        if master not in sizes:
            raise Failure(f"component {name} has an unknown master {master}")
        placement = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                placement = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
            elif word == "UNPLACED":
                placement = None
        components.append({"name": name, "master": master, "placement": placement})
    design["components"] = components

    pins = []
    for words in statements(found["PINS"]):
        pin = {"name": words[0].replace("\\", ""), "use": "SIGNAL", "shapes": []}
        shapes = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                points, _ = point_list(words, index + 2)
                shapes.append((words[index + 1], points[0] + points[1]))
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
                for layer, rect in shapes:
                    pin["shapes"].append((layer, transform(rect, origin, orient)))
                shapes = []
            index += 1
        pins.append(pin)
    design["pins"] = pins

    blockages = []
    for words in statements(found["BLOCKAGES"]):
        points, _ = point_list(words, words.index("RECT") + 1)
        rect = points[0] + points[1]
        if words[0] == "LAYER":
            blockages.append(("layer", words[1], rect))
        elif words[0] == "PLACEMENT":
            blockages.append(("placement", "SOFT" if "SOFT" in words else "HARD", rect))
        else:
            raise Failure(f"unparsed blockage {' '.join(words)}")
    design["blockages"] = blockages

    special = []
    for words in statements(found["SPECIALNETS"]):
        special.extend(parse_routes(words, via_layers))
    design["special"] = special

    signal = []
    for words in statements(found.get("NETS", "")):
        signal.extend(parse_routes(words, via_layers))
    design["signal"] = signal
    design["routed"] = bool(signal)
    return design


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check(design, record, sizes):
    results = []

    def verdict(name, ok, detail):
        results.append((name, ok, detail))

    dbu = design["dbu"]
    die = design["die"]
    core = design["core"]
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    core_area = core_width * core_height

    # Flow settings
    verdict("settings utilisation", record["utilisation"] == UTILISATION,
            f"floorplan sized for {record['utilisation']}, target {UTILISATION}")
    verdict("settings aspect", record["aspect"] == ASPECT, f"floorplan aspect {record['aspect']}, target {ASPECT}")
    top_layer = record["signal_layers"].split("-")[-1]
    verdict("settings signal layers", layer_number(top_layer) <= layer_number(TOP_SIGNAL_LAYER),
            f"signals on {record['signal_layers']}, top allowed {TOP_SIGNAL_LAYER}")
    verdict("settings supply pins", record["supply_pin_layer"] == SUPPLY_PIN_LAYER,
            f"supply pins on {record['supply_pin_layer']}")

    # Outline and utilisation
    die_size = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    verdict("outline frozen", all(abs(a - b) < 1e-3 for a, b in zip(die_size, DIE_UM)),
            f"die {die_size[0]:.3f} x {die_size[1]:.3f} um, frozen {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f} um")
    aspect = core_height / core_width
    verdict("outline aspect", abs(aspect - ASPECT) <= 0.02 * ASPECT,
            f"core {core_width:.2f} x {core_height:.2f} um, north-south / east-west = {aspect:.3f}")
    sized = record["synth_area_um2"] / core_area
    verdict("outline utilisation", abs(sized - UTILISATION) <= 0.01,
            f"synthesised cells and macros fill {100 * sized:.1f}% of the core")
    placed_area = 0.0
    unplaced = []
    for component in design["components"]:
        width, height = sizes[component["master"]]
        if not component["master"].startswith(("FILLER", "DECAP")):
            placed_area += width * height
        if component["placement"] is None:
            unplaced.append(component["name"])
    placed = placed_area / core_area
    verdict("placed utilisation", UTILISATION - 0.02 <= placed <= 0.60,
            f"placed cells, taps and macros fill {100 * placed:.1f}% of the core")
    verdict("placed cells", not unplaced, f"{len(unplaced)} unplaced components {unplaced[:3]}")

    # Threshold voltage mix, fillers and taps left out
    logic = [component["master"] for component in design["components"]
             if component["master"].endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))
             and not component["master"].startswith(("FILLER", "DECAP", "TAPCELL"))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = slvt / len(logic) if logic else 1.0
    verdict("slvt share", bool(logic) and share <= SLVT_SHARE,
            f"{slvt} of {len(logic)} cells SLVT ({100 * share:.1f}%), at most {100 * SLVT_SHARE:.0f}%")

    # Pins
    sides = {}
    wrong = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            wrong.append(f"{pin['name']} unplaced")
            continue
        layer, rect = pin["shapes"][0]
        touching = [side for side, hit in (("west", rect[0] <= die[0]), ("east", rect[2] >= die[2]),
                                           ("south", rect[1] <= die[1]), ("north", rect[3] >= die[3])) if hit]
        expected = side_of_port(pin["name"])
        if expected is None:
            wrong.append(f"{pin['name']} has no side rule")
        elif touching != [expected]:
            wrong.append(f"{pin['name']} on {touching or 'no edge'}, expected {expected}")
        elif layer not in EDGE_LAYERS[expected]:
            wrong.append(f"{pin['name']} on {layer}")
        sides[pin["name"]] = (expected, rect)
    verdict("pin sides", not wrong, f"{len(wrong)} misplaced {wrong[:3]}")

    unmatched = []
    for name, (side, rect) in sides.items():
        if name.startswith("lead_"):
            twin = "trail_" + name[len("lead_"):]
            if twin not in sides:
                unmatched.append(f"{twin} missing")
            elif (sides[twin][1][1] + sides[twin][1][3]) != (rect[1] + rect[3]):
                unmatched.append(f"{name} at {(rect[1] + rect[3]) / 2 / dbu:.3f} um, "
                                 f"{twin} at {(sides[twin][1][1] + sides[twin][1][3]) / 2 / dbu:.3f} um")
    bundle_pins = sum(1 for name in sides if name.startswith("lead_"))
    verdict("mirrored pins", bundle_pins > 0 and not unmatched,
            f"{bundle_pins} leading pins, {len(unmatched)} without a twin at the same height {unmatched[:3]}")

    supply = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            supply.setdefault(pin["use"], set()).update(layer for layer, _ in pin["shapes"])
    verdict("supply pins", set(supply) == {"POWER", "GROUND"} and
            all(layers == {SUPPLY_PIN_LAYER} for layers in supply.values()),
            f"supply pin layers {dict((use, sorted(layers)) for use, layers in supply.items())}")

    # Macros
    macros = []
    for component in design["components"]:
        width, height = sizes[component["master"]]
        if not component["master"].startswith("fakeregfile"):
            continue
        if component["placement"] is None:
            macros.append((component["name"], None, None))
            continue
        x, y, orient, _ = component["placement"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((component["name"], orient, (x, y, x + round(width * dbu), y + round(height * dbu))))
    problems = []
    for index, (name, orient, rect) in enumerate(macros):
        if rect is None:
            problems.append(f"{name} unplaced")
            continue
        if orient not in MACRO_ORIENTS:
            problems.append(f"{name} in {orient}")
        if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]:
            problems.append(f"{name} outside the die")
        for other, _, other_rect in macros[index + 1:]:
            if other_rect and overlaps(rect, other_rect):
                problems.append(f"{name} overlaps {other}")
    verdict("macros", len(macros) == 9 and not problems, f"{len(macros)} macros, {problems[:3]}")

    # Reserved M7 band
    band = (round(die[2] / 3), round(2 * die[2] / 3))
    tolerance = dbu // 2
    covered = [rect for kind, layer, rect in design["blockages"]
               if kind == "layer" and layer == BAND_LAYER and rect[0] <= band[0] + tolerance and
               rect[2] >= band[1] - tolerance and rect[1] <= die[1] and rect[3] >= die[3]]
    verdict("band blockage", bool(covered),
            f"M7 blockage over x {band[0] / dbu:.2f} to {band[1] / dbu:.2f} um, full height")
    band_rect = (band[0], die[1], band[1], die[3])
    intruders = []
    for net_kind, shapes in (("supply", design["special"]), ("signal", design["signal"])):
        for kind, layer, place in shapes:
            if kind == "wire" and layer == BAND_LAYER and overlaps(place, band_rect):
                intruders.append(f"{net_kind} wire on {layer} at {place}")
            elif kind == "via" and BAND_LAYER in layer and band[0] < place[0] < band[1]:
                intruders.append(f"{net_kind} via through {BAND_LAYER} at {place}")
    for pin in design["pins"]:
        for layer, rect in pin["shapes"]:
            if layer == BAND_LAYER and overlaps(rect, band_rect):
                intruders.append(f"pin {pin['name']} on {layer}")
    verdict("band clear", not intruders, f"{len(intruders)} shapes in the band {intruders[:3]}")

    high = [f"{layer} at {place}" for kind, layer, place in design["signal"]
            if kind == "wire" and layer_number(layer) > layer_number(TOP_SIGNAL_LAYER)]
    high += [f"pin {pin['name']} on {layer}" for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")
             for layer, _ in pin["shapes"] if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER)]
    verdict("signal layers", not high,
            f"{len(high)} signal shapes above {TOP_SIGNAL_LAYER}" +
            ("" if design["routed"] else " (not routed yet: pins only)") + f" {high[:3]}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--pending", help="open items, one row each: floorplan_ITEM and its reason")
    args = parser.parse_args()
    try:
        if not os.path.isfile(args.record):
            raise Failure(f"missing record {args.record}")
        with open(args.record) as handle:
            record = json.load(handle)
        for key in ("utilisation", "aspect", "signal_layers", "supply_pin_layer", "synth_area_um2"):
            if key not in record:
                raise Failure(f"record {args.record} has no {key}")
        sizes, vias = read_lefs(args.lef_dir)
        design = read_def(args.def_file, sizes, vias)
        results = check(design, record, sizes)
        pending = read_pending(args.pending) if args.pending else set()
    except (Failure, ValueError, KeyError, IndexError, OSError) as error:
        print(f"check_floorplan: FAIL: {error}")
        return 1

    # A listed item that fails is open; one that passes leaves a stale row, which fails
    failed = []
    opened = []
    for name, ok, detail in results:
        listed = "floorplan_" + name.replace(" ", "_") in pending
        if ok and listed:
            failed.append(name)
            print(f"FAIL  {name:24s} {detail}; its row in the open items no longer fails")
        elif listed:
            opened.append(name)
            print(f"OPEN  {name:24s} {detail}")
        else:
            if not ok:
                failed.append(name)
            print(f"{'PASS' if ok else 'FAIL'}  {name:24s} {detail}")
    unknown = pending - {"floorplan_" + name.replace(" ", "_") for name, _, _ in results}
    for key in sorted(unknown):
        failed.append(key)
        print(f"FAIL  {key:24s} open item names no item of this check")
    passed = len(results) - len(opened) - len([name for name in failed if name not in unknown])
    verdict = "FAIL" if failed else "OPEN" if opened else "PASS"
    print(f"check_floorplan: {verdict} ({passed} of {len(results)} passed, {len(opened)} open)")
    return 1 if failed else 0


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith("floorplan_"):
                if len(fields) < 2 or not fields[1].strip():
                    raise Failure(f"{path}: row {fields[0]} gives no reason")
                keys.add(fields[0])
    return keys


if __name__ == "__main__":
    sys.exit(main())
