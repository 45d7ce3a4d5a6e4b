#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py : hand-off views against the final netlist
# ------------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
import traceback

DESIGN = "lcu"
CORNERS = ("ss", "ff", "tt")
MODES = ("func", "shift")
BAND_LAYER = "M7"
BAND_GRID = 0.064
TREE_PATHS = {"min_clock_tree_path", "max_clock_tree_path"}
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


class Unreadable(Exception):
    pass


def snap(value, grid):
    return math.floor(value / grid + 0.5) * grid


# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------

def netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + DESIGN + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        raise Unreadable(f"{path}: no module {DESIGN}")
    ports = {}
    for statement in module.group(1).split(";"):
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$",
                         statement, flags=re.S)
        if not match:
            continue
        direction, high, low, names = match.groups()
        for name in re.split(r"[\s,]+", names.strip()):
            if not name:
                continue
            if high is None:
                ports[name] = direction
            else:
                first, last = sorted((int(high), int(low)))
                for bit in range(first, last + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise Unreadable(f"{path}: module {DESIGN} declares no ports")
    return ports


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Tokens:
    def __init__(self, words, path):
        self.words = words
        self.index = 0
        self.path = path

    def next(self):
        if self.index >= len(self.words):
            raise Unreadable(f"{self.path}: ends early")
        word = self.words[self.index]
        self.index += 1
        return word

    def done(self):
        return self.index >= len(self.words)

    def skip_statement(self):
        while self.next() != ";":
            pass

    def numbers(self):
        values = []
        while True:
            word = self.next()
            if word == ";":
                return values
            if word == "MASK":
                self.next()
                continue
            try:
                values.append(float(word))
            except ValueError:
                raise Unreadable(f"{self.path}: '{word}' is not a coordinate")


def read_shapes(tokens, shapes):
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return
        if word == "LAYER":
            layer = tokens.next()
            tokens.skip_statement()
        elif word in ("RECT", "POLYGON"):
            values = tokens.numbers()
            if layer is None or len(values) < 4 or len(values) % 2:
                raise Unreadable(f"{tokens.path}: malformed {word}")
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif word == "VIA":
            tokens.skip_statement()
            shapes.append(("via", 0, 0, 0, 0))
        else:
            tokens.skip_statement()


def read_lef(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", " ", handle.read())
    tokens = Tokens(text.replace(";", " ; ").split(), path)
    macro = None
    while not tokens.done():
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            current = {"name": name, "size": None, "pins": {}, "obs": []}
            while True:
                word = tokens.next()
                if word == "END":
                    if tokens.next() != name:
                        raise Unreadable(f"{path}: macro {name} is not closed")
                    break
                if word == "SIZE":
                    width, by, height, end = (tokens.next() for _ in range(4))
                    if by != "BY" or end != ";":
                        raise Unreadable(f"{path}: malformed SIZE")
                    current["size"] = (float(width), float(height))
                elif word == "PIN":
                    pin = tokens.next()
                    entry = {"use": "SIGNAL", "shapes": []}
                    while True:
                        word = tokens.next()
                        if word == "END":
                            if tokens.next() != pin:
                                raise Unreadable(f"{path}: pin {pin} is not closed")
                            break
                        if word == "PORT":
                            read_shapes(tokens, entry["shapes"])
                        elif word == "USE":
                            entry["use"] = tokens.next()
                            tokens.skip_statement()
                        else:
                            tokens.skip_statement()
                    current["pins"][pin] = entry
                elif word == "OBS":
                    read_shapes(tokens, current["obs"])
                else:
                    tokens.skip_statement()
            if name == DESIGN:
                macro = current
        elif word == "VIA" or word == "UNITS":
            name = tokens.next() if word == "VIA" else "UNITS"
            while not (tokens.next() == "END" and tokens.next() == name):
                pass
        elif word == "END":
            tokens.next()
        else:
            tokens.skip_statement()
    if macro is None:
        raise Unreadable(f"{path}: no MACRO {DESIGN}")
    if macro["size"] is None:
        raise Unreadable(f"{path}: MACRO {DESIGN} has no SIZE")
    return macro


def check_lef(path, ports, failures):
    macro = read_lef(path)
    width, height = macro["size"]
    band = (snap(width / 3.0, BAND_GRID), snap(2.0 * width / 3.0, BAND_GRID))

    for port in sorted(ports):
        if port not in macro["pins"]:
            failures.append(f"LEF has no pin {port}")
        elif not macro["pins"][port]["shapes"]:
            failures.append(f"LEF pin {port} has no shape")
    for pin, entry in sorted(macro["pins"].items()):
        if pin not in ports and entry["use"] not in ("POWER", "GROUND"):
            failures.append(f"LEF pin {pin} is not a port of the netlist")

    def in_band(shape):
        return shape[0] == BAND_LAYER and shape[1] < band[1] - 1e-6 and shape[3] > band[0] + 1e-6

    for shape in macro["obs"]:
        if in_band(shape):
            failures.append(f"M7 obstruction inside the band [{band[0]:.3f}, {band[1]:.3f}]: "
                            f"{shape[1]:.3f} {shape[2]:.3f} {shape[3]:.3f} {shape[4]:.3f}")
    for pin, entry in sorted(macro["pins"].items()):
        for shape in entry["shapes"]:
            if in_band(shape):
                failures.append(f"pin {pin} has M7 metal inside the band: {shape[1]:.3f} to {shape[3]:.3f}")

    layers = {}
    for shape in macro["obs"]:
        layers[shape[0]] = layers.get(shape[0], 0) + 1
    signal_pins = sum(1 for entry in macro["pins"].values() if entry["use"] not in ("POWER", "GROUND"))
    summary = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    print(f"lcu.lef: {width:.3f} x {height:.3f} um, {signal_pins} signal pins, "
          f"{len(macro['pins']) - signal_pins} supply pins, band {band[0]:.3f} to {band[1]:.3f} um")
    print(f"lcu.lef: obstruction rectangles {summary}")
    return {pin for pin, entry in macro["pins"].items() if entry["use"] in ("POWER", "GROUND")}


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"{path}: unreadable text at offset {position}")
        position = match.end()
        token = match.group(0)
        if not token.isspace():
            tokens.append(token[1:-1] if token.startswith('"') else token)
    if position != len(text):
        raise Unreadable(f"{path}: unreadable text at offset {position}")
    return tokens


def read_liberty(path):
    tokens = Tokens(liberty_tokens(path), path)

    def statement(parent):
        name = tokens.next()
        word = tokens.next()
        if word == ":":
            value = []
            while tokens.index < len(tokens.words) and tokens.words[tokens.index] not in (";", "}"):
                value.append(tokens.next())
            if tokens.index < len(tokens.words) and tokens.words[tokens.index] == ";":
                tokens.next()
            parent.attrs[name] = " ".join(value)
            return
        if word != "(":
            raise Unreadable(f"{path}: expected '(' or ':' after {name}, found '{word}'")
        args = []
        while True:
            word = tokens.next()
            if word == ")":
                break
            if word != ",":
                args.append(word)
        following = tokens.words[tokens.index] if tokens.index < len(tokens.words) else ";"
        if following == "{":
            tokens.next()
            group = Group(name, args)
            while tokens.words[tokens.index] != "}":
                statement(group)
            tokens.next()
            parent.groups.append(group)
        else:
            if following == ";":
                tokens.next()
            parent.complex.setdefault(name, []).append(args)

    root = Group("file", [])
    try:
        while not tokens.done():
            statement(root)
    except IndexError:
        raise Unreadable(f"{path}: ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def bus_bits(library, bus):
    type_name = bus.attrs.get("bus_type")
    for bus_type in library.children("type"):
        if bus_type.args and bus_type.args[0] == type_name:
            first = int(bus_type.attrs["bit_from"])
            last = int(bus_type.attrs["bit_to"])
            low, high = sorted((first, last))
            return [f"{bus.args[0]}[{bit}]" for bit in range(low, high + 1)]
    raise Unreadable(f"bus {bus.args[0]} has an unknown bus_type {type_name}")


def liberty_pins(library, cell):
    """Every bit pin with the timing groups that apply to it, and the names of the buses."""
    pins = {}
    buses = {}
    clocks = set()
    for pin in cell.children("pin"):
        for name in pin.args:
            pins.setdefault(name, []).extend(pin.children("timing"))
            if pin.attrs.get("clock") == "true":
                clocks.add(name)
    for bus in cell.children("bus"):
        bits = bus_bits(library, bus)
        buses[bus.args[0]] = bits
        for bit in bits:
            pins.setdefault(bit, []).extend(bus.children("timing"))
        for pin in bus.children("pin"):
            for name in pin.args:
                if re.fullmatch(r"\d+", name):
                    name = f"{bus.args[0]}[{name}]"
                if name not in bits:
                    raise Unreadable(f"bus {bus.args[0]} holds a pin {name} outside its range")
                pins[name].extend(pin.children("timing"))
    return pins, buses, clocks


def check_liberty(path, ports, constraints, supplies, failures):
    library = read_liberty(path)
    view = os.path.basename(path)
    cells = [cell for cell in library.children("cell") if cell.args == [DESIGN]]
    if len(cells) != 1:
        failures.append(f"{view} has {len(cells)} cells named {DESIGN}")
        return set()
    pins, buses, clocks = liberty_pins(library, cells[0])

    arcs = set()
    related = set()
    kinds = {}
    for pin, timings in pins.items():
        for timing in timings:
            kind = timing.attrs.get("timing_type", "combinational")
            sources = timing.attrs.get("related_pin", "").split()
            if kind in TREE_PATHS:
                sources = [pin]
            elif not sources:
                failures.append(f"{view}: a timing group of {pin} has no related_pin")
            if not any(table.kind in TABLES and table.complex.get("values") for table in timing.groups):
                failures.append(f"{view}: arc {' '.join(sources)} to {pin} ({kind}) has no table")
            for source in sources:
                for bit in buses.get(source, [source]):
                    arcs.add((bit, pin, kind))
                    related.add(bit)
            kinds[kind] = kinds.get(kind, 0) + 1

    for port in sorted(ports):
        if port not in pins:
            failures.append(f"{view} has no pin {port}")
        elif port not in constraints["tied"] and not pins[port] and port not in related:
            failures.append(f"{view}: pin {port} has no timing arc")
    for clock in sorted(constraints["clocks"]):
        if clock in pins and clock not in clocks:
            failures.append(f"{view}: clock pin {clock} is not marked as a clock")
    for pin in sorted(pins):
        if pin not in ports and pin not in supplies:
            failures.append(f"{view}: pin {pin} is not a port of the netlist")

    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"{view}: {len(pins)} pins, {len(arcs)} arcs by bit; timing groups {summary}")
    return arcs


# ------------------------------------------------------------------------------
# SDC and SPEF
# ------------------------------------------------------------------------------

def get_ports_names(text):
    names = []
    for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        names.extend(group.strip("{}").split())
    return names


def check_sdc(path, failures):
    view = os.path.basename(path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    clocks = set()
    tied = set()
    for line in lines:
        if line.startswith("create_clock"):
            clocks.update(get_ports_names(line))
        elif line.startswith("set_case_analysis"):
            tied.update(get_ports_names(line))
    if not clocks:
        failures.append(f"{view} creates no clock on a port")
    print(f"{view}: {len(lines)} lines, clock ports {' '.join(sorted(clocks)) or 'none'}, "
          f"held by case analysis {' '.join(sorted(tied)) or 'none'}")
    return {"clocks": clocks, "tied": tied}


def check_spef(path, failures):
    view = os.path.basename(path)
    with open(path) as handle:
        head = handle.read(4096)
    if not head.startswith("*SPEF"):
        failures.append(f"{view} does not begin with *SPEF")
    if not re.search(r'^\*DESIGN\s+"?' + DESIGN + r'"?\s*$', head, flags=re.M):
        failures.append(f"{view} is not the SPEF of {DESIGN}")
    print(f"{view}: {os.path.getsize(path) / 1e6:.1f} MB")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of lcu.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--netlist", required=True, help="final netlist, whose ports the views must carry")
    parser.add_argument("--no-spef", action="store_true", help="trial on a placed database, without SPEF views")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist)
    print(f"netlist: {len(ports)} ports by bit in {args.netlist}")

    views = ["lcu.lef", "lcu.v"] + [f"lcu_{corner}.lib" for corner in CORNERS] + [f"lcu_{mode}.sdc" for mode in MODES]
    if not args.no_spef:
        views += [f"lcu_{corner}.spef" for corner in CORNERS]
    failures = []
    present = set()
    for view in views:
        path = os.path.join(args.views, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"missing view {view}")
        else:
            present.add(view)

    def guarded(view, check, *extra):
        if view not in present:
            return None
        try:
            return check(os.path.join(args.views, view), *extra)
        except Unreadable as error:
            failures.append(f"{view} cannot be read: {error}")
        except (KeyError, ValueError) as error:
            failures.append(f"{view} cannot be read: {error!r}")
        return None

    constraints = {"clocks": set(), "tied": set()}
    for mode in MODES:
        found = guarded(f"lcu_{mode}.sdc", check_sdc, failures)
        if mode == "func" and found:
            constraints = found
    supplies = guarded("lcu.lef", check_lef, ports, failures) or set()
    arcs = {}
    for corner in CORNERS:
        found = guarded(f"lcu_{corner}.lib", check_liberty, ports, constraints, supplies, failures)
        if found is not None:
            arcs[corner] = found
    for corner, found in arcs.items():
        reference = arcs[next(iter(arcs))]
        if found != reference:
            missing = sorted(reference - found)[:3]
            extra = sorted(found - reference)[:3]
            failures.append(f"lcu_{corner}.lib arcs differ from lcu_{next(iter(arcs))}.lib: "
                            f"{len(reference - found)} missing {missing}, {len(found - reference)} extra {extra}")
    if not args.no_spef:
        for corner in CORNERS:
            guarded(f"lcu_{corner}.spef", check_spef, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_views: {len(failures)} failures")
        return 1
    print(f"check_views: {len(present)} views pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"check_views: cannot run: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("check_views: cannot run")
        sys.exit(2)
