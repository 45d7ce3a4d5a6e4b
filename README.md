# LCU: lockstep compare unit

The lockstep compare unit (`lcu`) sits between the two cores of one lockstep pair of a four-pair automotive
safety processor. It compares each 640-bit retire bundle of the trailing core with the leading core's bundle of
one cycle earlier (STAGGER = 1) through two-rail checker trees. Stores wait in an ECC-protected store buffer until
the checkpoint that covers them closes. Register writebacks go to a log, which is applied at each checkpoint to a
committed copy of the 96 architectural registers; buffer, log and copy sit in register-file macros. On a mismatch the block flushes both cores and streams the committed
state back to them. A second mismatch within one checkpoint interval raises the two-rail alarm. The block is one
flat ASAP7 design at 850 MHz (SS, 0.63 V, 100 C) with nine register files, hardened once and placed four times on
the die.

<img src="runs/11-full-pass/layout.png" alt="routed lcu" width="240">

*Routed block of the RTL before the freeze, run 11-full-pass: flops light blue, other cells dark blue, register
files grey, the M7 band kept for the top level green.*

## Status

**The block is not signed off.** The RTL is frozen at commit 4bb2fe8, with the outline fixed at commit f4e0d5b:
core 136.512 x 218.160 um, die 140.832 x 222.480 um (31,332.3 um²), sized for 46% utilisation of that RTL's
synthesised cells and macros at an aspect of 1.6 (run 10-release-rules). A later RTL change needs a reason from a
report, a review finding or a failing test.

The first full pass from synthesis to a routed GDS ran on the RTL before the freeze (commit 6094621, in its
outline of 136.512 x 216.000 um), with the flow scripts of commit fa347e6 at eight threads (run 11-full-pass).
Detailed routing converged to no violation, and `signoff` judged every check in both modes (func, shift) in
partial runs: routing, DRC, LVS, grid, IR drop, power, clocks, constraints, equivalence, gate-level simulation
and the function checks pass; setup on extracted wires (-52.7 ps), hold in the shift mode (-19.2 ps) and slew
(43 pins) fail, because the ECO stage did not run. The rtl check could not run: its process was killed for
memory at 43 GB on this 48 GB machine, so that item stands in `signoff/pending` as a tool limit, with gate-level
simulation and equivalence passed beside it and no own check in its place yet. No whole run has recorded
`runs/signoff.csv` yet. The frozen RTL has passed the function checks and a placement trial (run
10-release-rules); its own full pass is next. Register-file timing rests on the kit's typical-only view, so
every timing figure is an estimate.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | -52.7 ps on extracted wires, 428 endpoints (previous RTL, no ECO stage) | 11-full-pass, sign-off | open |
| Stall loop margin kept for the ECO | >= 60 ps | 53.6 ps on extracted wires, 73.3 ps at global route (previous RTL) | 11-full-pass | open |
| Hold at SS and FF | slack >= 0 | func +14.8 and +3.6 ps; shift -19.2 ps at SS on `rst_n` (previous RTL) | 11-full-pass, sign-off | open |
| Routing on M1 to M7, no violation | 0 | 0 after eight router passes; DRC (62 of 308 windows, as the tool samples) and LVS pass (previous RTL) | 11-full-pass, sign-off | met |
| Global route overflow | 0 | 0 (42.9% of the capacity used) | 11-full-pass | met |
| SLVT share of cells | <= 35% | 7.7% routed (previous RTL), 6.8% placed (frozen RTL) | 11-full-pass, 10-release-rules | met |
| Static IR drop per rail | <= 3% | 0.84% (estimate: register-file power from Liberty) | 11-full-pass, sign-off | met |
| Outline north-south / east-west | 1.6 | 1.598 (136.512 x 218.160 um core) | 10-release-rules | met |
| Starting utilisation | 46% | 46.1% | 10-release-rules | met |
| Mismatch to both stall pins | <= 5 cycles | 4 cycles | 10-release-rules, function checks | met |
| Rollback, first cycle to last trailing beat | <= 72 cycles | 56 cycles (worst run) | 10-release-rules, function checks | met |
| Sustained rate, workload | >= 990 bundles per 1,000 cycles | 1,000 (936 before the release and send rules) | 10-release-rules, function checks | met |
| Testbench against the reference model | zero mismatches | zero, 12 runs | 10-release-rules, function checks | met |
| Coverage, lines and branches | >= 90% | 99.7%, 99.7% | 10-release-rules, function checks | met |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95.0% (two survivors, listed) | 10-release-rules, function checks | met |
| Size | about 47,000 cells (estimate), ceiling 94,000 | 88,488 synthesised with the macros | 10-release-rules | met ceiling |

Closed: specification, reference model, Murphi models, full-size RTL with the release and send rules, testbench
with zero mismatches, coverage and mutants, constraints by mode, synthesis, scan insertion and stitching,
floorplan and frozen outline, placement, clock tree with hold repair at SS and FF, global and detailed routing
without violation, GDS, the project's own checks on the routed database (floorplan targets, scan chains and
scan shift simulation), and the hand-off views of that database. Open: the ECO stage on extracted wires and
with it setup, shift-mode hold and slew, the stall loop's margin on extracted wires, the rtl check, and the full
pass of the frozen RTL. The open items stand in `signoff/pending`.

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
database, the scan-chain check, and the failing cases of the floorplan and view checks. Its last line counts the
steps that passed and failed. A trial from a fresh clone of commit e0f5bff with an empty HOME passed all
eight steps in 34 minutes on this machine, against an aim of 20.

## Build

    make synth          # build/lcu/1_synth.v and the cell report
    make place          # floorplan, power grid, scan, placement and repair; build/lcu/layout.png
    make cts groute     # clock tree and hold repair, global route and repair
    make route eco      # detailed route, then repair on extracted wires with a partial reroute
    make gds            # filler, final database, netlist, SPEF and SDC, and the GDS (ECO=0 skips the ECO stage)
    make views          # LEF, Liberty for SS, FF and TT, SDC by mode, SPEF and netlist, and their check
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
