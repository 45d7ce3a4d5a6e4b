#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_netlist.py : device-store close request on the synthesized netlist
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

HOOKS = [
    "u_ctrl.close_request",
    "u_ctrl.pop",
    "u_ctrl.fix",
    "u_ctrl.rollback",
    "u_ctrl.reset",
    "u_ctrl.head_st_en[0]",
    "u_ctrl.head_st_en[1]",
    "head_st_attr[0]",
    "head_st_attr[1]",
]

FLOP_CELL   = "DFFHQNx1_ASAP7_75t_L"
FLOP_NAME   = "u_ctrl.device_close_reg"
FLOP_OUTPUT = "u_ctrl.device_close_n"
CLOSE_BASE  = "u_ctrl.close_request_base"

# The gates of flow/lcu/eco_device.tcl, with device_close_n the flop's QN:
#   store = st_en[0] & attr[0] | st_en[1] & attr[1]
#   hold  = ~((device_close_n | fix) & ~(pop & store))
#   next  = hold & ~(reset | rollback)
#   close_request = close_request_base | device_close
GATES = [
    ("AO22x1_ASAP7_75t_L", [("A1", "u_ctrl.head_st_en[0]"), ("A2", "head_st_attr[0]"),
                            ("B1", "u_ctrl.head_st_en[1]"), ("B2", "head_st_attr[1]"),
                            ("Y", "u_ctrl.device_store")]),
    ("NAND2x1_ASAP7_75t_L", [("A", "u_ctrl.pop"), ("B", "u_ctrl.device_store"), ("Y", "u_ctrl.device_set_n")]),
    ("OAI21x1_ASAP7_75t_L", [("A1", FLOP_OUTPUT), ("A2", "u_ctrl.fix"), ("B", "u_ctrl.device_set_n"),
                             ("Y", "u_ctrl.device_hold")]),
    ("NOR2x1_ASAP7_75t_L", [("A", "u_ctrl.reset"), ("B", "u_ctrl.rollback"), ("Y", "u_ctrl.device_keep")]),
    ("NAND2x1_ASAP7_75t_L", [("A", "u_ctrl.device_hold"), ("B", "u_ctrl.device_keep"), ("Y", "u_ctrl.device_next_n")]),
    ("INVx1_ASAP7_75t_L", [("A", "u_ctrl.device_next_n"), ("Y", "u_ctrl.device_next")]),
    ("INVx1_ASAP7_75t_L", [("A", CLOSE_BASE), ("Y", "u_ctrl.close_request_n")]),
    ("NAND2x1_ASAP7_75t_L", [("A", "u_ctrl.close_request_n"), ("B", FLOP_OUTPUT), ("Y", "u_ctrl.close_request")]),
]

OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L"}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

DECLARATION = re.compile(r"^  (?:wire|input|output) +(?:\[\d+:\d+\] +)?(\\\S+|\w+) *;", re.M)
INSTANCE = re.compile(r"^  (\w+) +(\\\S+|\w+) +\((.*?)^  \);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def verilog(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def cell_text(cell, name, pins):
    connections = ",\n".join(f"    .{pin}({verilog(net)})" for pin, net in pins)
    return f"  {cell} {verilog(name)} (\n{connections}\n  );\n"


def fail(message):
    sys.exit(f"eco_netlist: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if text.count("\nmodule ") != 1:
        fail(f"{args.netlist} must hold exactly one module")

    nets = {plain(name) for name in DECLARATION.findall(text)}
    inputs = {plain(name) for name in re.findall(r"^  input +(?:\[\d+:\d+\] +)?(\\\S+|\w+) *;", text, re.M)}
    instances = {}
    drivers = {}
    readers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        pins = [(pin, plain(net)) for pin, net in CONNECTION.findall(match.group(3))]
        instances[name] = (cell, pins, match)
        for pin, net in pins:
            (drivers if pin in OUTPUT_PINS else readers).setdefault(net, []).append(name)
    if len(instances) != text.count("\n  );\n"):
        fail(f"{args.netlist} holds instances that were not understood")

    # Hooks and names
    for hook in HOOKS:
        if hook not in nets:
            fail(f"hook net {hook} is missing")
        if hook not in drivers and hook not in inputs:
            fail(f"hook net {hook} has no driver")

    created_nets = [FLOP_OUTPUT, CLOSE_BASE] + [net for _, pins in GATES for pin, net in pins
                                               if pin == "Y" and net != "u_ctrl.close_request"]
    gate_names = [f"eco_device_{cell.split('_')[0].lower()}_{index}" for index, (cell, _) in enumerate(GATES)]
    for name in created_nets + gate_names + [FLOP_NAME]:
        if name in nets or name in instances:
            fail(f"{name} exists already")

    close_drivers = drivers.get("u_ctrl.close_request", [])
    if len(close_drivers) != 1:
        fail(f"u_ctrl.close_request has {len(close_drivers)} drivers, expected one")
    close_readers = readers.get("u_ctrl.close_request", [])
    if not close_readers:
        fail("u_ctrl.close_request has no reader")

    # Clock of the controller
    clocks = {dict(pins).get("CLK") for name, (cell, pins, _) in instances.items()
              if name.startswith("u_ctrl.") and cell.startswith("DFF")}
    if len(clocks) != 1 or None in clocks:
        fail(f"u_ctrl flops have clocks {sorted(map(str, clocks))}, expected one")
    clock = clocks.pop()

    # Close request driver moves to the base net
    driver_match = instances[close_drivers[0]][2]
    driver_text = driver_match.group(0)
    old_pin = f".Y({verilog('u_ctrl.close_request')})"
    if driver_text.count(old_pin) != 1:
        fail(f"{close_drivers[0]} does not drive u_ctrl.close_request on its Y pin")
    driver_text = driver_text.replace(old_pin, f".Y({verilog(CLOSE_BASE)})")
    text = text[:driver_match.start()] + driver_text + text[driver_match.end():]

    # New wires and cells
    last_wire = text.rindex("\n  wire ")
    wires_at = text.index("\n", last_wire + 1) + 1
    wires = "".join(f"  wire {verilog(net)};\n" for net in created_nets)
    cells = "".join(cell_text(cell, name, pins) for name, (cell, pins) in zip(gate_names, GATES))
    cells += cell_text(FLOP_CELL, FLOP_NAME, [("CLK", clock), ("D", "u_ctrl.device_next"), ("QN", FLOP_OUTPUT)])
    end = text.rindex("endmodule")
    text = text[:wires_at] + wires + text[wires_at:end] + cells + text[end:]

    banner = f"/* Device-store ECO added by eco_netlist.py to {os.path.basename(args.netlist)} */\n"
    with open(args.output, "w") as handle:
        handle.write(banner + text)

    print(f"eco_netlist: {len(GATES)} gates and {FLOP_NAME} on {clock} added, {close_drivers[0]} now drives "
          f"{CLOSE_BASE}, readers of the new close request: {', '.join(close_readers)}")


if __name__ == "__main__":
    main()
