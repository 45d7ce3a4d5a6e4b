# LCU: lockstep compare unit

The lockstep compare unit (`lcu`) sits between the two cores of one lockstep pair of a four-pair automotive
safety processor. It compares each 640-bit retire bundle of the trailing core with the leading core's bundle of
one cycle earlier (STAGGER = 1) through two-rail checker trees. Stores wait in an ECC-protected store buffer until
the checkpoint that covers them closes. Register writebacks go to a log, which is applied at each checkpoint to a
committed copy of the 96 architectural registers; buffer, log and copy sit in register-file macros. On a mismatch the block flushes both cores and streams the committed
state back to them. A second mismatch within one checkpoint interval raises the two-rail alarm. The block is one
flat ASAP7 design at 850 MHz (SS, 0.63 V, 100 C) with nine register files, hardened once and placed four times on
the die.

<img src="runs/07-clock-tree/layout.png" alt="placed and clocked lcu" width="240">

*Block after the clock tree, run 07-clock-tree: flops light blue, other cells dark blue, register files grey,
the M7 band kept for the top level green.*

## Status

Figures are from runs 07-clock-tree and 08-route on the RTL of commit 6094621 (flow scripts as of commit
f54eeac), and from the function sign-off of the same RTL. **The block is not signed off.** It is placed,
clocked and globally routed at full size. Detailed routing ran two passes and left 5,268 violations (run 08-route);
there is no final database, GDS or whole `signoff run` yet. Register-file timing rests on
the kit's typical-only view, so every timing figure is an estimate.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | -0.2 ps after the tree, -11.7 ps at global route | 07-clock-tree, 08-route | open |
| Stall loop margin kept for the ECO | >= 60 ps | 13.1 ps placed, 60.2 ps at global route | 07-clock-tree, 08-route | open until extracted |
| Hold at SS and FF | slack >= 0 | +13.0 ps and +2.2 ps at global route | 08-route | open until extracted |
| Routing on M1 to M7, no violation | 0 | 5,268 after the router's second pass (31,253 after the first), not converged | 08-route | open |
| Global route overflow | 0 | 0 (38.3% of the capacity used) | 08-route | met |
| SLVT share of cells | <= 35% | 9.9% synthesised, 6.6% at global route | 07-clock-tree, 08-route | met so far |
| Static IR drop per rail | <= 3% | not measured on the block | | open |
| Outline north-south / east-west | 1.6 | 1.601 (132.192 x 211.680 um core) | 07-clock-tree | met |
| Starting utilisation | 46% | 45.9% | 07-clock-tree | met |
| Mismatch to both stall pins | <= 5 cycles | 4 cycles | 08-route, function checks | met |
| Rollback, first cycle to last trailing beat | <= 72 cycles | 56 cycles (worst run) | 08-route, function checks | met |
| Sustained rate, workload | >= 990 bundles per 1,000 cycles | 1,000 (936 before the release and send rules of run 09-release-study) | function checks of the new RTL | met |
| Testbench against the reference model | zero mismatches | zero, 12 runs | 08-route, function checks | met |
| Coverage, lines and branches | >= 90% | 99.7%, 99.7% | 08-route, function checks | met |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95.0% (two survivors, listed) | 08-route, function checks | met |
| Size | about 47,000 cells (estimate), ceiling 94,000 | 83,086 synthesised with the macros | 07-clock-tree | met ceiling |

Closed: specification, reference model, Murphi models, full-size RTL, testbench with zero mismatches, coverage
and mutants, constraints by mode, synthesis, scan insertion and stitching, floorplan, placement, clock tree
with hold repair at SS and FF, global route without overflow. Open: detailed routing to zero violations, the
ECO stage, the GDS and every sign-off item that rests on them, the sustained rate (`runs/04-throughput-study/record.rst`), the stall
loop's margin on extracted wires, and the hand-off views. The RTL is not frozen yet: freeze waits for a
routed pass without violations, and the outline (core 132.192 x 211.680 um, die 136.512 x 216.000 um,
29,486.6 um²) is the one it will fix. The open items stand in `signoff/pending`.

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
    make cts groute     # clock tree and hold repair, global route and repair
    make route eco      # detailed route, then repair on extracted wires with a partial reroute
    make gds            # filler, final database, netlist, SPEF and SDC, and the GDS (ECO=0 skips the ECO stage)
    make signoff        # from a clean checkout: everything above, the own checks and signoff run (not yet run through)
    make model          # the Murphi models (outside CI, a few minutes)
    make scan-sim       # scan shift simulation through every chain (SCAN_DB= the database)

Every stage is run at a fixed thread count (`THREADS`, 4 unless given; the runs in `runs/` name theirs), because
the tools give the same result only at the same count.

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
