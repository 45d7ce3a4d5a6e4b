# LCU: lockstep compare unit

The lockstep compare unit (`lcu`) sits between the two cores of one lockstep pair of a four-pair automotive
safety processor. It compares each 640-bit retire bundle of the trailing core with the leading core's bundle of
one cycle earlier (STAGGER = 1) through two-rail checker trees. Stores wait in an ECC-protected store buffer until
the checkpoint that covers them closes. Register writebacks go to a log, which is applied at each checkpoint to a
committed copy of the 96 architectural registers; buffer, log and copy sit in register-file macros. On a mismatch the block flushes both cores and streams the committed
state back to them. A second mismatch within one checkpoint interval raises the two-rail alarm. The block is one
flat ASAP7 design at 850 MHz (SS, 0.63 V, 100 C) with nine register files, hardened once and placed four times on
the die.

<img src="runs/13-full-pass/layout.png" alt="routed lcu" width="240">

*Routed block of the frozen RTL, run 13-full-pass: flops light blue, other cells dark blue, register files grey,
the M7 band kept for the top level green.*

## Status

**The block is not signed off, and neither revision is.** The RTL is frozen at commit 4bb2fe8, with the outline
fixed at commit f4e0d5b: core 136.512 x 218.160 um, die 140.832 x 222.480 um (31,332.3 um², now also a locked
goal), sized for 46% utilisation at an aspect of 1.6 (run 10-release-rules).

**Open high-severity fault F4.** A load of a committed bundle that is still deferred or outstanding at L2 when a
rollback happens is discarded or made stale, and the cores resume past it, so its destination register never
receives the data; a committed device load is lost alike. A rule that keeps such loads through the rollback
passed the reference and message models, but its review found that the core interface does not say how a
load's data reaches the committed state (review rows K1 to K3). The rule therefore stays out of the
specification and the RTL until that interface question is answered (run 14-committed-loads, review record
rows F4, S4 and section 7).

The frozen RTL went from synthesis to a routed GDS in run 13-full-pass (flow of commit 52296a4, eight threads,
detailed routing at eleven), with the pre-route wire model calibrated against the extraction of run
11-full-pass (run 12-wire-calibration) and a shift-mode hold stage before detailed routing. Detailed routing
converged with no violation. On extracted wires setup missed by 18.0 ps at 57 endpoints (run 11: 52.7 ps at
428); the ECO stage closed it with 37 threshold swaps and no wire moved, to +2.8 ps. Hold is met, the stall loop
keeps 90.0 ps for the ECO term, and 7 pins still exceed the slew limit (run 11: 43), which the ECO stage does not
repair because its buffers would need a reroute of the whole block. The sign-off command was not run on run 13's
database (no time was left after routing); the last sign-off figures are run 11's. Register-file timing
rests on the kit's typical-only view, so every timing figure is an estimate.

The ECO revision (requirement 7: a device store that compares clean closes the checkpoint at once) is specified
(specification section 14), modelled, and written as an RTL patch in `eco/` that `make eco-rtl` applies to a
copy; its bench passes with zero mismatches. Its netlist ECO on the routed database is not yet made.

The table gives the targets against the latest measured figures. Each figure names its run.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | +2.8 ps extracted after the ECO stage (-18.0 ps before it) | 13-full-pass, flow extraction | met in the flow, not signed off |
| Stall loop margin kept for the ECO | >= 60 ps | 90.0 ps extracted | 13-full-pass | met (flow extraction) |
| Hold at SS and FF, both modes | slack >= 0 | func +13.2 and +4.3 ps extracted; shift met (the ECO stage found nothing); shift -19.2 ps at sign-off (previous RTL) | 13-full-pass; 11-full-pass, sign-off | met in the flow, not signed off |
| Slew | <= 250 ps | 7 pins over on extracted wires (worst 337 ps) | 13-full-pass | open |
| Routing on M1 to M7, no violation | 0 | 0 after seven router passes (frozen RTL); DRC (62 of 308 windows, as the tool samples) and LVS pass (previous RTL) | 13-full-pass; 11-full-pass, sign-off | met |
| Global route overflow | 0 | 0 (41.5% of the capacity used) | 13-full-pass | met |
| SLVT share of cells | <= 35% | 8.9% routed | 13-full-pass | met |
| Static IR drop per rail | <= 3% | 0.84% (estimate: register-file power from Liberty; previous RTL) | 11-full-pass, sign-off | met |
| Die area | <= 31,333 um² | 31,332.3 um² | 10-release-rules | met |
| Outline north-south / east-west | 1.6 | 1.598 (136.512 x 218.160 um core) | 10-release-rules | met |
| Starting utilisation | 46% | 46.1% | 10-release-rules | met |
| Mismatch to both stall pins | <= 5 cycles | 4 cycles | function checks of this commit | met |
| Rollback, first cycle to last trailing beat | <= 72 cycles | 66 cycles (worst case, both apply passes pending) | function checks of this commit | met |
| Sustained rate, workload | >= 990 bundles per 1,000 cycles | 1,000 | function checks of this commit | met |
| Testbench against the reference model | zero mismatches | zero, 12 runs in each revision | function checks of this commit | met |
| Coverage, lines and branches | >= 90% | 99.7%, 99.7% | 10-release-rules, function checks | met |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95.0%; survivor 94 proved equal, survivor 25 open | 10-release-rules, function checks | met |
| Size | about 47,000 cells (estimate), ceiling 94,000 | 88,488 synthesised with the macros; ECO revision 88,534 | 10-release-rules | met ceiling |
| ECO revision: device store, compare to release at L2 | | 7 cycles isolated, 40 in the base revision (model, matched cycle by cycle by the bench) | function checks of this commit | met |

Closed: specification, reference model, Murphi models, full-size RTL with the release and send rules, testbench
with zero mismatches, directed runs for the restore worst case (66 cycles) and for store credits withheld over
more than 128 bundles, coverage and mutants, constraints by mode, synthesis, scan, floorplan and frozen outline,
placement, clock tree, global and detailed routing of the frozen RTL, GDS, and the ECO revision at RTL level. Open:
F4; slew at 7 pins of the frozen RTL's extracted wires, the sign-off run and its record (`runs/signoff.csv`); the netlist ECO of the ECO revision and its
sign-off; mutant 25, which no run can tell apart (the counter it affects is cleared in the cycle after every
reset, before any pop) and whose proof did not close; and the rtl check, which was killed for memory at 43 GB
and for which `make rtl-equiv` (the RTL against the synthesised netlist, beside the command's passing equiv
check) stands in. The open sign-off items stand in `signoff/pending`.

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
database, the scan-chain check, the failing cases of the floorplan and view checks, and the proofs of the
surviving mutants with their failing case. Its last line counts the
steps that passed and failed. A trial from a fresh clone of commit e0f5bff with an empty HOME passed all
eight steps in 34 minutes on this machine, against an aim of 20; the ninth step, the mutant proofs, came later
and takes seconds.

## Build

    make synth          # build/lcu/1_synth.v and the cell report
    make place          # floorplan, power grid, scan, placement and repair; build/lcu/layout.png
    make cts groute     # clock tree and hold repair, global route and repair
    make route eco      # shift-mode hold repair, detailed route, then repair on extracted wires (threshold swaps;
                        # a reroute only where slew or hold repair added cells)
    make gds            # filler, final database, netlist, SPEF and SDC, and the GDS (ECO=0 skips the ECO stage)
    make views          # LEF, Liberty for SS, FF and TT, SDC by mode, SPEF and netlist, and their check
    make signoff        # from a clean checkout: everything above, the own checks and signoff run (not yet run through)
    make model          # the Murphi models (outside CI, a few minutes)
    make eco-rtl        # the ECO revision's RTL: rtl/ copied to build/eco and eco/*.patch applied
    make rtl-equiv      # the RTL against the synthesised netlist (and rtl-equiv-bad, its failing case)
    make equiv-mutants  # proofs of surviving mutants (and equiv-mutants-bad)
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
| `signoff/` | sign-off configurations of both revisions, the locked limits, the open items |
| `eco/` | the ECO revision: its RTL patch and its design file for the sign-off command |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records, layout pictures and report excerpts |
