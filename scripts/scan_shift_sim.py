#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift_sim.py : shift a pattern through every scan chain
# ------------------------------------------------------------------------------

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_scan  # noqa: E402

MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
EXTRA_BITS = 96
SEED = 7
TIMEOUT_S = 3600


def kit_models():
    """The kit's RVT cell models, read where they lie."""
    directory = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    files = []
    for group in MODEL_GROUPS:
        found = sorted(directory.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise SystemExit(f"scan_shift_sim: expected one {group} model in {directory}, found {len(found)}")
        files.append(str(found[0]))
    files.append(str(directory / "empty.v"))
    return files


def run_netlist(source, target, broken):
    """A copy of the netlist with every cell on its RVT model, and one SI cut if asked."""
    text = pathlib.Path(source).read_text()
    text = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    if broken:
        start = text.find(f" {broken} ")
        if start < 0:
            start = text.find(f" \\{broken} ")
        end = text.find(";", start)
        statement = text[start:end]
        cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", statement)
        if start < 0 or count != 1:
            raise SystemExit(f"scan_shift_sim: cannot cut the SI of {broken}")
        text = text[:start] + cut + text[end:]
    pathlib.Path(target).write_text(text)


def macro_stubs(netlist, target):
    """Port-only register files: a shift never reads them."""
    widths = {"fakeregfile_128x64": 7, "fakeregfile_64x64": 6}
    used = set(netlist.cells.values())
    lines = []
    for name, address in widths.items():
        if name not in used:
            continue
        lines += [
            f"module {name} (rclk, ren_in, raddr_in, rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in);",
            "  input rclk, ren_in, wclk, wen_in;",
            f"  input [{address - 1}:0] raddr_in, waddr_in;",
            "  input [63:0] wdata_in, wmask_in;",
            "  output [63:0] rdata_out;",
            "endmodule",
        ]
    pathlib.Path(target).write_text("\n".join(lines) + "\n")


def port_widths(path):
    text = pathlib.Path(path).read_text()
    ports = {}
    for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?\\?(\w+)\s*;", text, re.M):
        ports[name] = (direction, int(high) + 1 if high else 1)
    return ports


def testbench(ports, cycles, target):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "output":
            connections.append(f"    .{name}({name if name == 'scan_out' else ''})")
        elif name in ("core_clk", "ring_clk", "scan_in", "scan_en", "test_mode", "rst_n", "ring_rst_n"):
            connections.append(f"    .{name}({name})")
        else:
            connections.append(f"    .{name}({width}'d0)")
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  wire core_clk = clock;
  wire ring_clk = clock;
  wire scan_en = 1'b1;
  wire test_mode = 1'b1;
  wire rst_n = 1'b1;
  wire ring_rst_n = 1'b1;
  reg [15:0] scan_in;
  wire [15:0] scan_out;
  reg [15:0] stimulus [0:{cycles - 1}];
  integer cycle;

  lcu dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
    $readmemb("stimulus.mem", stimulus);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #5 clock = 1'b1;
      #1 $display("shift %0d %b", cycle + 1, scan_out);
      #4 clock = 1'b0;
    end
    $display("shift done");
    $finish;
  end
endmodule
"""
    pathlib.Path(target).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--break-chain", type=int, help="cut the SI of the middle flop of this chain")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlist = check_scan.Netlist(args.netlist)
        netlist.connect(check_scan.output_pins)
        chains, inverters = check_scan.trace_chains(netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan_shift_sim: FAIL: {error}")
        return 1
    lengths = {chain: len(order) for chain, order in chains.items()}
    cycles = max(lengths.values()) + EXTRA_BITS

    broken = None
    if args.break_chain is not None:
        order = chains[args.break_chain]
        broken = order[len(order) // 2]
        print(f"scan_shift_sim: cutting the SI of {broken} in chain {args.break_chain}")
    run_netlist(args.netlist, work / "netlist.v", broken)
    macro_stubs(netlist, work / "macros.v")
    testbench(port_widths(args.netlist), cycles, work / "scan_shift_tb.v")

    generator = random.Random(SEED)
    stimulus = [[generator.randint(0, 1) for _ in range(16)] for _ in range(cycles)]
    with open(work / "stimulus.mem", "w") as handle:
        for bits in stimulus:
            handle.write("".join(str(bits[chain]) for chain in reversed(range(16))) + "\n")

    compile_command = ["iverilog", "-g2012", "-o", "scan_shift", "scan_shift_tb.v", "netlist.v", "macros.v", *kit_models()]
    try:
        built = subprocess.run(compile_command, cwd=work, capture_output=True, text=True, timeout=TIMEOUT_S)
        if built.returncode != 0:
            print(built.stdout + built.stderr)
            print("scan_shift_sim: FAIL: iverilog did not build the netlist")
            return 1
        run = subprocess.run(["vvp", "-n", "scan_shift"], cwd=work, capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift_sim: FAIL: {error}")
        return 1
    (work / "scan_shift.log").write_text(run.stdout + run.stderr)

    observed = {}
    finished = False
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"shift (\d+) ([01xz]{16})", line)
        if match:
            observed[int(match.group(1))] = match.group(2)[::-1]
        elif line == "shift done":
            finished = True
        elif not re.match(r"^(VCD|.*\$finish called)", line):
            print(f"scan_shift_sim: FAIL: simulator line not understood: {line}")
            return 1
    if not finished or len(observed) != cycles:
        print(f"scan_shift_sim: FAIL: the simulation stopped after {len(observed)} of {cycles} cycles")
        return 1

    # Every SDFH drives its successor from QN, so a chain of L flops returns the
    # bit shifted in L cycles earlier, inverted when L and the inverters that
    # repair put in the chain add up to an odd number
    failed = []
    for chain, length in sorted(lengths.items()):
        wrong = 0
        for cycle in range(length, cycles + 1):
            expected = stimulus[cycle - length][chain] ^ ((length + inverters[chain]) % 2)
            if observed[cycle][chain] != str(expected):
                wrong += 1
        checked = cycles + 1 - length
        print(f"scan_shift_sim: chain {chain:2d} length {length:4d}, {checked} bits, {wrong} wrong")
        if wrong:
            failed.append(chain)
    if failed:
        print(f"scan_shift_sim: FAIL: chains {' '.join(map(str, failed))}")
        return 1
    print("scan_shift_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
