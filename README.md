# LCU: lockstep compare unit

The lockstep compare unit (`lcu`) sits between the two cores of one lockstep pair of a four-pair automotive
safety processor. It compares each 640-bit retire bundle of the trailing core with the leading core's bundle of
one cycle earlier (STAGGER = 1) through two-rail checker trees. Stores wait in an ECC-protected store buffer until
the checkpoint that covers them closes. Register writebacks go to a log, which is applied at each checkpoint to a
committed copy of the 96 architectural registers; buffer, log and copy sit in register-file macros. On a mismatch the block flushes both cores and streams the committed
state back to them. A second mismatch within one checkpoint interval raises the two-rail alarm. The block is one
flat ASAP7 design at 850 MHz (SS, 0.63 V, 100 C) with nine register files, hardened once and placed four times on
the die.

<img src="runs/03-placement/layout.png" alt="placed lcu" width="240">

*Placed block, run 03-placement: flops light blue, other cells dark blue, register files grey, the M7 band kept
for the top level green.*

## Status

Figures are from the runs named in the table, on the RTL of commit 90470b0 and the bench and model of commit
92551aa. **The block is not signed off.** The design is placed, not yet clocked or routed in its present form, and
no whole `signoff run` has been made. Register-file timing rests on the kit's typical-only view, so every timing
figure is an estimate.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | -44.4 ps placed, ideal clocks | 03-placement | open |
| Placement target of the trial netlist | slack >= -59 ps | -44.4 ps | 03-placement | met |
| Stall loop margin kept for the ECO | >= 60 ps | 3.9 ps | 03-placement | open |
| Hold at SS and FF | slack >= 0 | not measured after a clock tree | | open |
| SLVT share of cells | <= 35% | 11.9% synthesised, 8.3% placed | 03-placement | met at placement |
| Static IR drop per rail | <= 3% | not measured on the block | | open |
| Outline north-south / east-west | 1.6 | 1.601 (132.2 x 211.7 um core) | 03-placement | met |
| Starting utilisation | 46% | 46.1% | 03-placement | met |
| Mismatch to both stall pins | <= 5 cycles | 4 cycles | 05-function-signoff | met |
| Rollback, first cycle to last trailing beat | <= 72 cycles | 56 cycles (worst run) | 05-function-signoff | met |
| Sustained rate, workload | >= 990 bundles per 1,000 cycles | 936 | 05-function-signoff | open |
| Testbench against the reference model | zero mismatches | zero, 12 runs | 05-function-signoff | met |
| Coverage, lines and branches | >= 90% | 99.7%, 99.7% | 05-function-signoff | met |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 90.0% (three survivors listed) | 05-function-signoff | met |
| Size | about 47,000 cells (estimate), ceiling 94,000 | 84,699 with the macros | 03-placement | recorded |

Closed: specification, reference model, Murphi models of the messages and the ingress pipeline, full-size RTL,
testbench, constraints by mode, synthesis, scan insertion, floorplan and placement. Open: the sustained rate (the
load filter and the store release path, see `runs/04-throughput-study/record.rst`), the stall loop margin and the
recorder path (`runs/03-placement/record.rst`), and clock tree, routing and sign-off of this netlist. The open items
stand in `signoff/pending`.

## Tools

The project needs these tools on the path: **`signoff`** (the sign-off command, which judges every check), yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout's Python (`$PYTHON_EXE`, for the layout
picture), Python 3.11, GNU make, and `rumur` (Debian package, for `make model` only). The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`; nothing of it is copied into the repository.

## Test

The test command, which continuous integration runs through `.ci/run`:

    make ci

It runs `signoff run signoff/lcu.toml --only lock,design,bench,coverage,mutants`, the four-state reset check and its
failing case, synthesis, the flow through global placement with its gate (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), the floorplan check, `signoff run --early` on the placed
database, and the scan-chain check. Its last line counts the steps that passed and failed. It took 36 minutes
on this machine (run 06-ci-trial), against an aim of 20.

## Build

    make synth          # build/lcu/1_synth.v and the cell report
    make place          # floorplan, power grid, scan, placement and repair; build/lcu/layout.png
    make cts route gds  # clock tree, routing and the GDS (scripts in flow/lcu/, not yet run on this netlist)
    make model          # the Murphi models (outside CI, a few minutes)
    make scan-sim       # scan shift simulation through every chain

`build/` is a scratch folder; every stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `lcu_pkg` |
| `tb/` | the self-checking testbench and the register-file models |
| `model/` | the cycle-level reference model, its environment and scenarios, the Murphi models |
| `tests/cases/` | vectors generated from the model, and the failing cases of the project's own checks |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | yosys and OpenROAD scripts, one file per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits, the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records, layout pictures and report excerpts |
