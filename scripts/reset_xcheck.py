#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_xcheck.py : four-state check of the outputs after reset
# ------------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/xcheck"
TOP = "lcu"
TIMEOUT_S = 50

PASSED = 0
FAILED = 1
BROKEN = 2

# ------------------------------------------------------------------------------
# Stimulus schedule, in core cycles unless named otherwise
# ------------------------------------------------------------------------------

# The ring reset is asserted from time zero and released first, so that it has
# acted for at least three ring_clk cycles before rst_n is released
RING_RESET_END = 20
CORE_RESET_START = 4
CORE_RESET_END = 24
RUN_CYCLES = 200
TOTAL_CYCLES = CORE_RESET_END + RUN_CYCLES

# The L2 returns its credits after its own reset, one pulse per cycle and link
CREDIT_START = 30
CREDIT_PULSES = 16

# A read of STATUS on the ring, sent in this ring_clk cycle
RING_READ_CYCLE = 20
RING_NODE = 0
STATUS_ADDRESS = 0x08

SAMPLE_BEFORE_EDGE_PS = 100

# scan_out is tied off in the RTL and carries chains only in the netlist
UNCHECKED = {"scan_out"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

def read_design(name):
    path = ROOT / name
    try:
        design = json.loads(path.read_text())
        files = design["files"]
        clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
        bench_files = design["bench"]["files"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    for port in ("core_clk", "ring_clk"):
        if not clocks.get(port):
            raise CheckError(f"{name} gives no period for {port}")
    return files, clocks, bench_files


def macro_models(bench_files):
    """The bench's macro models and the bench package that they import."""
    models = sorted((ROOT / "tb/models").glob("*.sv"))
    if not models:
        raise CheckError("no macro models in tb/models")
    packages = []
    for name in bench_files:
        path = ROOT / name
        if not path.is_file():
            raise CheckError(f"missing bench file {name}")
        if re.search(r"^\s*package\s+\w+", path.read_text(), re.M):
            packages.append(path)
    return packages + models


def kit_models(rtl_paths):
    """Kit files that hold the cells the RTL instantiates by name, and the
    line span of each cell in them."""
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set")
    directory = pathlib.Path(home) / "platforms/asap7/verilog/stdcell"
    kit_files = sorted(directory.glob("*.v"))
    if not kit_files:
        raise CheckError(f"no cell models in {directory}")
    kit_text = {path: path.read_text(errors="replace") for path in kit_files}

    cells = set()
    for path in rtl_paths:
        cells.update(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", path.read_text()))

    spans = {}
    for cell in sorted(cells):
        pattern = re.compile(rf"^\s*module\s+{cell}\b.*?^\s*endmodule\b", re.M | re.S)
        for path, text in kit_text.items():
            match = pattern.search(text)
            if match:
                first = text.count("\n", 0, match.start()) + 1
                spans[cell] = (path, first, first + match.group(0).count("\n"))
                break
        else:
            raise CheckError(f"no kit model of {cell} in {directory}")
    return spans


def undriven_kit_nets(compile_log, spans):
    """Delayed timing-check nets that Icarus leaves undriven inside a used cell."""
    found = []
    for path, line, net in re.findall(r"^(.+?):(\d+): warning: Timing checks are not supported and "
                                      r"delayed signal \"(\w+)\" will not be driven", compile_log, re.M):
        for cell, (cell_path, first, last) in spans.items():
            if path == str(cell_path) and first <= int(line) <= last:
                found.append(f"{cell}.{net}")
    return sorted(set(found))


def top_ports(rtl_paths):
    """Directions of the top module's ports, in declaration order."""
    for path in rtl_paths:
        text = path.read_text()
        match = re.search(rf"^\s*module\s+{TOP}\b(.*?)\);", text, re.M | re.S)
        if match:
            break
    else:
        raise CheckError(f"no module {TOP} in the design files")
    header = re.sub(r"//[^\n]*", "", match.group(1))
    ports = re.findall(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)", header)
    if not ports:
        raise CheckError(f"no ports found in module {TOP}")
    return ports


def apply_case(case, rtl_files, work):
    """A copy of the RTL with the case's patch applied."""
    patch = CASES / f"{case}.patch"
    if not patch.is_file():
        raise CheckError(f"no case {patch.relative_to(ROOT)}")
    if shutil.which("patch") is None:
        raise CheckError("patch is not installed")
    for name in rtl_files:
        target = work / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)
    result = subprocess.run(
        ["patch", "--batch", "--forward", "--no-backup-if-mismatch", "-p0", "-d", str(work), "-i", str(patch)],
        capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch.name} does not apply: {(result.stdout + result.stderr).strip()}")
    print(f"xcheck: {patch.name} applied to a copy of the RTL")
    return [work / name for name in rtl_files]


# ------------------------------------------------------------------------------
# Output classes
# ------------------------------------------------------------------------------

def is_control(name):
    return name in ("lead_stall", "trail_stall", "alarm_p", "alarm_n") or \
        name.endswith(("_valid", "_rs_flush", "_rs_last"))


def output_classes(ports):
    """Control outputs, and each data output with the valid that qualifies it."""
    outputs = [name for direction, name in ports if direction == "output"]
    control = [name for name in outputs if is_control(name)]
    valids = [name for name in control if name.endswith("_valid")]
    data = {}
    for name in outputs:
        if name in control or name in UNCHECKED:
            continue
        owners = [valid for valid in valids if name.startswith(valid[:-len("valid")])]
        if not owners:
            raise CheckError(f"output {name} is neither a control output nor qualified by a valid")
        data[name] = max(owners, key=len)
    for name in ("lead_stall", "trail_stall", "alarm_p", "alarm_n", "ring_out_valid"):
        if name not in control:
            raise CheckError(f"the top has no output {name}")
    return control, data


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def testbench(ports, watched, clocks, target):
    core_half_ps = round(clocks["core_clk"] * 500)
    ring_half_ps = round(clocks["ring_clk"] * 500)
    driven = {
        "core_clk": "core_clk",
        "ring_clk": "ring_clk",
        "rst_n": "rst_n",
        "ring_rst_n": "ring_rst_n",
        "l2_credit_st": "credit",
        "l2_credit_ld": "credit",
        "ring_in_valid": "ring_in_valid",
        "ring_in_data": "ring_in_data",
        "ring_node_id": f"6'd{RING_NODE}",
    }
    connections = []
    for direction, name in ports:
        if direction == "input":
            connections.append(f"    .{name}({driven.get(name, chr(39) + '0')})")
        else:
            connections.append(f"    .{name}()")
    header = (RING_NODE << 10) | STATUS_ADDRESS
    formats = " ".join(["%b"] * len(watched))
    values = ", ".join(f"dut.{name}" for name in watched)

    text = f"""// ----------------------------------------------------------------------------
// xcheck_tb.v : generated by scripts/reset_xcheck.py
// ----------------------------------------------------------------------------

`timescale 1ns/1ps
module xcheck_tb;

  reg        core_clk      = 1'b0;
  reg        ring_clk      = 1'b0;
  reg        rst_n         = 1'b1;
  reg        ring_rst_n    = 1'b0;
  reg [1:0]  credit        = 2'b00;
  reg        ring_in_valid = 1'b0;
  reg [15:0] ring_in_data  = 16'h0000;
  integer    cycle;

  {TOP} dut (
{("," + chr(10)).join(connections)}
  );

  always #{ring_half_ps / 1000:.3f} ring_clk = ~ring_clk;

  // Ring read of STATUS
  initial begin
    repeat ({RING_READ_CYCLE}) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = 16'h{header:04x};
    @(negedge ring_clk);
    ring_in_data  = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  end

  // Core cycles, sampled just before the edge that ends each
  initial begin
    for (cycle = 0; cycle < {TOTAL_CYCLES}; cycle = cycle + 1) begin
      ring_rst_n = cycle >= {RING_RESET_END};
      rst_n      = cycle < {CORE_RESET_START} || cycle >= {CORE_RESET_END};
      credit     = (cycle >= {CREDIT_START} && cycle < {CREDIT_START + CREDIT_PULSES}) ? 2'b11 : 2'b00;
      #{(core_half_ps - SAMPLE_BEFORE_EDGE_PS) / 1000:.3f};
      $display("xcheck %0d {formats}", cycle, {values});
      #{SAMPLE_BEFORE_EDGE_PS / 1000:.3f} core_clk = 1'b1;
      #{core_half_ps / 1000:.3f} core_clk = 1'b0;
    end
    $display("xcheck end");
    $finish(0);
  end

endmodule
"""
    target.write_text(text)
    return core_half_ps * 2, ring_half_ps * 2


# ------------------------------------------------------------------------------
# Simulation and judgement
# ------------------------------------------------------------------------------

def run(command, work, log):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {TIMEOUT_S} s")
    (work / log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        lines = (result.stdout + result.stderr).splitlines()
        errors = [line for line in lines if re.search(r"error|syntax", line, re.I)] or lines
        shown = "\n".join(errors[:20])
        raise CheckError(f"{command[0]} exited with status {result.returncode}, see {work / log}\n{shown}")
    return result.stdout


def show(bits):
    """Verilog-style literal of a sampled value, in hex above eight bits."""
    width = len(bits)
    if width <= 8:
        return f"{width}'b{bits}"
    digits = []
    padded = bits.rjust((width + 3) // 4 * 4, "0")
    for start in range(0, len(padded), 4):
        nibble = padded[start:start + 4]
        if set(nibble) <= set("01"):
            digits.append(f"{int(nibble, 2):x}")
        elif set(nibble) == {"x"} or set(nibble) == {"z"}:
            digits.append(nibble[0])
        else:
            digits.append("Z" if "z" in nibble and "x" not in nibble else "X")
    return f"{width}'h{''.join(digits)}"


def parse(output, watched):
    line_form = re.compile(r"xcheck (\d+)" + r" ([01xz]+)" * len(watched))
    samples = []
    finished = False
    for line in output.splitlines():
        match = line_form.fullmatch(line)
        if match and not finished and int(match.group(1)) == len(samples):
            samples.append(dict(zip(watched, match.groups()[1:])))
        elif line == "xcheck end" and not finished:
            finished = True
        else:
            raise CheckError(f"simulator line not understood: {line[:200]}")
    if not finished or len(samples) != TOTAL_CYCLES:
        raise CheckError(f"the simulation stopped after {len(samples)} of {TOTAL_CYCLES} cycles")
    return samples


def judge(samples, control, data, core_period_ps, ring_period_ps):
    # The internal reset is active two edges after the pin is sampled low, and
    # the outputs are judged from the cycle after it has acted once
    core_start = CORE_RESET_START + 3
    ring_acted_ps = ring_period_ps // 2 + 2 * ring_period_ps
    ring_start = next(cycle for cycle in range(TOTAL_CYCLES)
                      if cycle * core_period_ps + core_period_ps // 2 - SAMPLE_BEFORE_EDGE_PS > ring_acted_ps)

    first = {}
    for cycle, sample in enumerate(samples):
        for name in control + list(data):
            start = ring_start if name.startswith("ring_") else core_start
            if cycle < start or name in first:
                continue
            if name in data and sample[data[name]] != "1":
                continue
            if re.search(r"[xz]", sample[name]):
                first[name] = (cycle, sample[name])
    return first, core_start, ring_start


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL from reset.")
    parser.add_argument("--work", default="build/xcheck", help="folder for the runs")
    parser.add_argument("--case", help="name of a patch in tests/cases/xcheck to apply to a copy of the RTL")
    parser.add_argument("--design", default="design.json",
                        help="design file that lists the RTL, relative to the project's root")
    args = parser.parse_args()

    if args.case is not None and not re.fullmatch(r"\w[\w-]*", args.case):
        print(f"xcheck: case name not understood: {args.case}")
        print("xcheck: FAIL")
        return BROKEN
    work = ROOT / args.work / (args.case or "base")

    try:
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            raise CheckError("iverilog and vvp must be installed")
        rtl_files, clocks, bench_files = read_design(args.design)
        missing = [name for name in rtl_files if not (ROOT / name).is_file()]
        if missing:
            raise CheckError(f"missing design files: {' '.join(missing)}")

        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        if args.case:
            rtl_paths = apply_case(args.case, rtl_files, work)
        else:
            rtl_paths = [ROOT / name for name in rtl_files]

        models = macro_models(bench_files)
        spans = kit_models(rtl_paths)
        kit_files = sorted({path for path, _, _ in spans.values()})
        ports = top_ports(rtl_paths)
        control, data = output_classes(ports)
        watched = control + list(data)
        core_period_ps, ring_period_ps = testbench(ports, watched, clocks, work / "xcheck_tb.v")

        # Testbench first, so that its timescale covers the RTL
        sources = [work / "xcheck_tb.v", *rtl_paths, *models, *kit_files]
        run(["iverilog", "-g2012", "-s", "xcheck_tb", "-o", "xcheck.vvp", *map(str, sources)], work, "compile.log")

        # A kit cell passes its inputs through the delayed nets of its timing
        # checks, so stop if Icarus leaves any of them undriven in a used cell
        undriven = undriven_kit_nets((work / "compile.log").read_text(), spans)
        if undriven:
            raise CheckError(f"Icarus leaves kit model nets undriven: {' '.join(undriven)}")
        samples = parse(run(["vvp", "-n", "xcheck.vvp"], work, "simulate.log"), watched)
        first, core_start, ring_start = judge(samples, control, data, core_period_ps, ring_period_ps)
    except (CheckError, OSError) as error:
        print(f"xcheck: {error}")
        print("xcheck: FAIL")
        return BROKEN

    print(f"xcheck: kit models of {', '.join(sorted(spans))} from {', '.join(path.name for path in kit_files)}")
    print(f"xcheck: {len(control)} control and {len(data)} data outputs over {TOTAL_CYCLES} cycles, "
          f"core outputs from cycle {core_start}, ring outputs from cycle {ring_start}")
    for name, (cycle, value) in sorted(first.items(), key=lambda item: (item[1][0], item[0])):
        print(f"xcheck: {name} unknown from cycle {cycle}, value {show(value)}")
    if first:
        print("xcheck: FAIL")
        return FAILED
    print("xcheck: PASS")
    return PASSED


if __name__ == "__main__":
    sys.exit(main())
