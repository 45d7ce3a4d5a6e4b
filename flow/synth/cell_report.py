#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_report.py : synthesized cells by type and Vt
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS = {"fakeregfile_128x64", "fakeregfile_64x64"}
SLVT_LIMIT_PCT = 35.0


def read_instances(path):
    """Cell type of every instance in a flat structural netlist."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    types = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\(", statement)
        if not match:
            raise SystemExit(f"cell_report: statement not understood: {statement[:80]}")
        types.append(match.group(1))
    if not types:
        raise SystemExit(f"cell_report: no instances in {path}")
    return types


def read_stagger(path):
    with open(path) as package:
        match = re.search(r"localparam\s+int\s+STAGGER\s*=\s*(\d+)", package.read())
    if not match:
        raise SystemExit(f"cell_report: no STAGGER in {path}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Count synthesized cells by type and Vt.")
    parser.add_argument("netlist")
    parser.add_argument("--package", required=True, help="the package that sets STAGGER")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    types = read_instances(args.netlist)
    stagger = read_stagger(args.package)

    by_base = collections.defaultdict(collections.Counter)
    by_vt = collections.Counter()
    macros = collections.Counter()
    for name in types:
        if name in MACROS:
            macros[name] += 1
            continue
        match = CELL.match(name)
        if not match:
            raise SystemExit(f"cell_report: {name} is neither a kit cell nor a register file")
        base, vt = match.groups()
        by_base[base][vt] += 1
        by_vt[vt] += 1

    cells = sum(by_vt.values())
    flops = sum(sum(count.values()) for base, count in by_base.items() if base.startswith(("DFF", "SDF")))
    buffers = sum(sum(count.values()) for base, count in by_base.items() if base.startswith(("BUF", "TIEHI", "TIELO")))
    slvt_pct = 100.0 * by_vt["SL"] / cells

    lines = [
        f"Cells of {args.netlist} at STAGGER = {stagger}",
        "",
        f"{'Total, macros included':28s} {cells + sum(macros.values()):8d}",
        f"{'Standard cells':28s} {cells:8d}",
        f"{'Flops':28s} {flops:8d}",
        f"{'Buffers and ties':28s} {buffers:8d}",
        f"{'Logic cells':28s} {cells - buffers:8d}",
        f"{'Macros':28s} {sum(macros.values()):8d}",
        "",
        f"{'Vt':8s} {'Cells':>8s} {'Share':>8s}",
    ]
    for vt in ("L", "R", "SL"):
        lines.append(f"{VT_NAMES[vt]:8s} {by_vt[vt]:8d} {100.0 * by_vt[vt] / cells:7.1f}%")
    lines += [
        "",
        f"SLVT share {slvt_pct:.1f}% against a limit of {SLVT_LIMIT_PCT:.0f}%",
        "",
        f"{'Cell':24s} {'LVT':>7s} {'RVT':>7s} {'SLVT':>7s} {'Total':>7s}",
    ]
    for base in sorted(by_base, key=lambda name: -sum(by_base[name].values())):
        count = by_base[base]
        lines.append(f"{base:24s} {count['L']:7d} {count['R']:7d} {count['SL']:7d} {sum(count.values()):7d}")
    for name in sorted(macros):
        lines.append(f"{name:24s} {'':7s} {'':7s} {'':7s} {macros[name]:7d}")

    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8] + lines[14:15]))
    if slvt_pct > SLVT_LIMIT_PCT:
        print(f"cell_report: SLVT share {slvt_pct:.1f}% is over {SLVT_LIMIT_PCT:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
