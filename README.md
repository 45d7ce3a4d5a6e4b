# LCU: lockstep compare unit

The lockstep compare unit (`lcu`) sits between the two cores of one lockstep pair of a four-pair automotive
safety processor. It compares each 640-bit retire bundle of the trailing core with the leading core's bundle of
one cycle earlier (STAGGER = 1) through two-rail checker trees. Stores wait in an ECC-protected store buffer until
the checkpoint that covers them closes. Register writebacks go to a log, which is applied at each checkpoint to a
committed copy of the 96 architectural registers; buffer, log and copy sit in register-file macros. On a mismatch the block flushes both cores and streams the committed
state back to them. A second mismatch within one checkpoint interval raises the two-rail alarm. The block is one
flat ASAP7 design at 850 MHz (SS, 0.63 V, 100 C) with nine register files, hardened once and placed four times on
the die.

<img src="runs/15-full-pass/layout.png" alt="routed lcu" width="240">

*Routed block of the frozen RTL, run 15-full-pass: flops light blue, other cells dark blue, register files grey,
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

The frozen RTL went from synthesis to a routed GDS in run 15-full-pass (flow of commit 9de9f37, eight threads,
detailed routing at eleven), with the nets that the functional ECO taps kept through synthesis. Detailed
routing converged with no violation. On extracted wires setup missed by 74.8 ps, all on input paths from
`l2_rd_id` through a hold buffer that the shift-mode hold stage had added; the ECO stage's 68 threshold swaps
closed it to +0.3 ps with no wire moved, and one SLVT swap cleared the 4 slew pins. Hold is met in both modes,
the stall loop keeps 93.7 ps for the ECO term, and the floorplan, scan-chain and scan-shift checks pass. The
sign-off command ran on this database with every check but rtl and mutants (not recorded, since it was not a
whole run): all pass, drc and lvs included, but slack, which finds hold missed by 8.7 ps at FF on 138 input
endpoints (4 at SS, -5.1 ps) in both modes. The flow had read the SDC before any parasitics, so its port
budgets counted from a late register and showed that hold met; the ECO stage now reads it again on extracted
wires and sees the miss as sign-off does. The clock, global-route and shift-mode hold stages now do the same,
so that hold is repaired before routing; the next pass from the clock tree on is to show it. Register-file timing rests on the kit's typical-only view, so
every timing figure is an estimate.

Run 13-full-pass, the same RTL without the ECO hooks, found the faults that run 15 no longer has: the ECO
stage's resizer dropped the wires of 106 nets on swapped cells, its extraction dropped the router's 190,272
patches before the database was saved, and the GDS stream cut five short wire ends. With the fixes, the sign-off
command passed slack, electrical, drc, lvs, power, IR drop, equivalence, crossings and gate-level simulation on
run 13's database, in a run that was not recorded because no single commit's flow made that database.

The ECO revision (requirement 7: a device store that compares clean closes the checkpoint at once) is specified
(specification section 14), modelled, and written as an RTL patch in `eco/` that `make eco-rtl` applies to a
copy; its bench passes with zero mismatches. Its netlist is the base netlist with the edit's eight gates and one
flop (`make eco-synth`), proved equal to the patched RTL by `make eco-rtl-equiv`, and the sign-off equiv check
proved the same edit on a placed database equal to that netlist (14,293 of 14,293 registers). The edit on the
routed database (`make eco-gds`) is not yet run.

The table gives the targets against the latest measured figures. Each figure names its run.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | met at every corner and mode; +0.3 ps in the flow's extraction after the ECO stage (-74.8 ps before it) | 15-full-pass, sign-off run without record | met, not signed off |
| Stall loop margin kept for the ECO | >= 60 ps | 93.7 ps extracted | 15-full-pass | met (flow extraction) |
| Hold at SS and FF, both modes | slack >= 0 | -8.7 ps at FF (138 endpoints), -5.1 ps at SS (4), -4.5 ps at TT (3), in both modes, all inputs into ingress registers | 15-full-pass, sign-off run without record | open |
| Slew | <= 250 ps | electrical check passes; none over 240 ps after one SLVT swap (4 before) | 15-full-pass, sign-off run without record | met, not signed off |
| Routing on M1 to M7, no violation | 0 | 0 after seven router passes; DRC 3 of 3 and LVS 7 of 7 | 15-full-pass, sign-off run without record | met, not signed off |
| Global route overflow | 0 | 0 (41.7% of the capacity used) | 15-full-pass | met |
| SLVT share of cells | <= 35% | 6.7% routed | 15-full-pass | met |
| Static IR drop per rail | <= 3% | 0.84% (estimate: register-file power from Liberty; previous RTL); the ir check passes on run 15 | 11-full-pass, sign-off; 15-full-pass, sign-off run without record | met |
| Die area | <= 31,333 um² | 31,332.3 um² | 10-release-rules | met |
| Outline north-south / east-west | 1.6 | 1.598 (136.512 x 218.160 um core) | 10-release-rules | met |
| Starting utilisation | 46% | 46.1% | 10-release-rules | met |
| Mismatch to both stall pins | <= 5 cycles | 4 cycles | function checks of this commit | met |
| Rollback, first cycle to last trailing beat | <= 72 cycles | 66 cycles (worst case, both apply passes pending) | function checks of this commit | met |
| Sustained rate, workload | >= 990 bundles per 1,000 cycles | 1,000 | function checks of this commit | met |
| Testbench against the reference model | zero mismatches | zero, 12 runs in each revision | function checks of this commit | met |
| Coverage, lines and branches | >= 90% | 99.7%, 99.7% | 10-release-rules, function checks | met |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95.0%; both survivors proved equal (94, 25) | 10-release-rules, function checks | met |
| Size | about 47,000 cells (estimate), ceiling 94,000 | 88,378 synthesised with the macros and the ECO hooks; ECO revision 88,387 (edited netlist) | 15-full-pass | met ceiling |
| ECO revision: device store, compare to release at L2 | | 7 cycles isolated, 40 in the base revision (model, matched cycle by cycle by the bench) | function checks of this commit | met |

Closed: specification, reference model, Murphi models, full-size RTL with the release and send rules, testbench
with zero mismatches, directed runs for the restore worst case (66 cycles) and for store credits withheld over
more than 128 bundles, coverage and mutants with proofs of both survivors (survivor 25, whose reset clear of
filter counter 0x1a8 lands on counter 0x0a8, is proved equal at the load queue's outputs by sequential
equivalence in ABC, with the controller proved not to pop in the cycle after reset; both copies start from
the zero state and have the read-return clock gates taken out), constraints by mode, synthesis, scan, floorplan and frozen outline,
placement, clock tree, global and detailed routing of the frozen RTL, timing and slew on extracted wires
(runs 13 and 15), GDS, and the ECO revision at RTL level with its netlist and proof path (the edited netlist against
the patched RTL and the placed ECO trial). Open: F4; hold at the input ports (above); the whole
sign-off run of the base revision's final database and its record (`runs/signoff.csv`); the netlist ECO on a routed database and its sign-off; and the rtl check, which was killed for memory at 43 GB
and for which `make rtl-equiv` (the RTL against the synthesised netlist, beside the command's passing equiv
check) stands in. The open sign-off items stand in `signoff/pending`. The layout figures are those of run
15-full-pass, made by the flow of commit 9de9f37; the function figures are those of this commit's checks.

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
surviving mutants with their failing cases. The function checks and the mutant proofs run beside synthesis and
placement. Its last line counts the steps that passed and failed. A trial from a fresh clone of commit e0f5bff
with an empty HOME passed all eight steps in 34 minutes on this machine, against an aim of 20; the mutant proofs
came later and take about 7 minutes on their own (not yet timed inside a CI trial).

## Build

    make synth          # build/lcu/1_synth.v and the cell report
    make place          # floorplan, power grid, scan, placement and repair; build/lcu/layout.png
    make cts groute     # clock tree and hold repair, global route and repair
    make route eco      # shift-mode hold repair, detailed route, then repair on extracted wires (threshold swaps;
                        # a reroute only where slew or hold repair added cells)
    make gds            # filler, final database, netlist, SPEF and SDC, and the GDS (ECO=0 skips the ECO stage)
    make views          # LEF, Liberty for SS, FF and TT, SDC by mode, SPEF and netlist, and their check
    make signoff        # from a clean checkout: both revisions to GDS, own checks, views and signoff run
                        # (signoff-base signs off the base revision before signoff-eco builds the ECO;
                        # SIGNOFF_FLAGS=--record adds the record)
    make model          # the Murphi models (outside CI, a few minutes)
    make eco-rtl        # the ECO revision's RTL: rtl/ copied to build/eco and eco/*.patch applied
    make rtl-equiv      # the RTL against the synthesised netlist (and rtl-equiv-bad, its failing case)
    make equiv-mutants  # proofs of surviving mutants (and equiv-mutants-bad)
    make scan-sim       # scan shift simulation through every chain (SCAN_DB= the database)

Every stage is run at a fixed thread count (`THREADS`, 8 unless given, and `DROUTE_THREADS`, 11 unless given, for
detailed routing; the runs in `runs/` name theirs), because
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
