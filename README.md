# LCU: lockstep compare unit

The lockstep compare unit (`lcu`) sits between the two cores of one lockstep pair of a four-pair automotive
safety processor. It compares each 640-bit retire bundle of the trailing core with the leading core's bundle of
one cycle earlier (STAGGER = 1) through two-rail checker trees. Stores wait in an ECC-protected store buffer until
the checkpoint that covers them closes. Register writebacks go to a log, which is applied at each checkpoint to a
committed copy of the 96 architectural registers; buffer, log and copy sit in register-file macros. On a mismatch the block flushes both cores and streams the committed
state back to them. A second mismatch within one checkpoint interval raises the two-rail alarm. The block is one
flat ASAP7 design at 850 MHz (SS, 0.63 V, 100 C) with nine register files, hardened once and placed four times on
the die.

<img src="runs/23-restore-bound/layout.png" alt="routed lcu" width="240">

*Finished base revision of run 23-restore-bound: flops light blue, other cells dark blue, register files grey,
the M7 band kept for the top level green.*

## Targets and results

**Both revisions of this RTL are signed off.** The whole sign-off runs of the base revision (`signoff/lcu.toml`)
and of the ECO revision (`signoff/lcu_eco.toml`) ended in **SIGNOFF PASS** (run 23-restore-bound, 28 and 29
checks). The databases were laid out from the RTL of commit 05df50b by the flow of commit 00e98c2, and the ECO
revision and both sign-off runs were made at commit 3e33309, whose RTL, constraints and flow are those of this
commit. `runs/signoff.csv` is the record of those runs, and `runs/23-restore-bound/record.rst` gives every stage.
The release runs (`signoff run --release`) of both revisions ended in **SIGNOFF PASS** as well (29 and 30 checks,
the record check among them), from commit cfdd9b4 on the same databases: this is release 1.1.

The RTL mends five faults of the previous release. A device load no longer reaches the L2 beside an older device
store, a configuration write made during a core-domain reset reaches the core copy, the sustained rate holds 990
bundles per 1,000 cycles over every seed measured, the loads of committed bundles survive a rollback (fault F4),
and the apply's read choice counts the writes in flight and the waiting writes of each bank, so that every restore
ends within 72 cycles (Design Review K4). The shift-mode constraints time `scan_en` against its 3.0 ns budget:
at least +5.786 ns at SS into core_clk and +6.341 ns into ring_clk in the base revision's sign-off run. Both
revisions' benches pass all twelve runs against the reference model, and each of the mutants check's two draws
leaves one survivor, an equal mutant that `make equiv-mutants` proves (`first_mismatch_flag` in the default draw,
`filter_reset_value` in the draw of `--seed 2`).

The table gives the figures of run 23's final databases, from their sign-off runs unless the row says otherwise.
The register files have a typical-only timing view, so every timing, power and IR figure is an estimate.

| Target (specification) | Limit | Base revision | ECO revision | State |
|---|---|---|---|---|
| Clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | +10.472 ps, TNS 0 | +9.259 ps, TNS 0 | met |
| Hold at SS and FF, both modes | slack >= 0 | +17.407 ps at SS, +3.253 ps at FF | +17.257 ps at SS, +3.106 ps at FF | met |
| Stall loop margin kept for the ECO | >= 60 ps (base), slack >= 0 with the new term (ECO) | 90.0 ps (flow) | 88.9 ps with the new term (flow) | met |
| `scan_en`, shift mode | 3.0 ns budget, slack >= 0 | >= +5.786 ns into core_clk, +6.341 ns into ring_clk | the same paths within 2 ps | met |
| Slew | <= 250 ps | worst 233.3 ps, electrical check 19 of 19 | worst 233.3 ps, electrical check 19 of 19 | met |
| Clock slew at the sinks | <= 60 ps at TT | 53.99 ps, 0 of 14,820 pins over | 53.99 ps | met |
| Routing on M1 to M7, no violation | 0 | 0; drc and lvs checks pass | 0; drc and lvs checks pass | met |
| Global route overflow | 0 | 0 (45.9% of the capacity, flow) | no global route of its own (23 nets routed again) | met |
| SLVT share of cells | <= 35% | 9.5% (floorplan check) | 9.5% (floorplan check) | met |
| Static IR drop per rail | <= 3% | 0.78% VDD, 0.60% VSS | 0.78% VDD, 0.60% VSS | met |
| Die area | <= 31,333 um² | 31,332.3 um² | 31,332.3 um² | met |
| Outline north-south / east-west | 1.6 | 1.598 (core 136.512 x 218.160 um) | the same | met |
| Starting utilisation | 46% | 47.7% of the frozen core synthesised (floorplan check, band 45% to 47%) | the same | open |
| Placed utilisation (project's bound) | <= 60% | 57.7% at global placement (CI); 62.4% on the finished database | 62.4% on the finished database | open on the finished database |
| Mismatch to both stall pins | <= 5 cycles | 4 cycles | 4 cycles | met |
| Rollback, first cycle to last trailing beat | <= 72 cycles | 68 on the bench (run rollback); 67 and 69 at STAGGER 1 and 3 in `make restore-worst` | 68 on the bench | met |
| Sustained rate, workload | >= 990 bundles per 1,000 cycles | 1,000 in the workload run; at least 1,000 over seeds 1 to 200 in the reference model | 1,000 | met |
| Testbench against the reference model | zero mismatches | 12 of 12 runs; gatesim check passes | 12 of 12 runs; gatesim check passes | met |
| Coverage, lines and branches | >= 90% | 99.76% lines, 99.70% branches | 99.76% lines, 99.70% branches | met |
| Mutants caught, all and control | >= 85%, >= 70% | 30 of 30, 19 of 20 in the command's draw | 30 of 30, 19 of 20 | met; the control survivor is the equal mutant that `first_mismatch_flag` proves |
| Size | about 47,000 cells (estimate), ceiling 94,000 | 91,175 synthesised with the macros, 121,032 placed | 91,184 synthesised, 121,036 placed | ceiling met; twice the plan (Design Review P2) |
| Power at TT, run workload | | 96.73 mW (register files 60.6 mW) | 96.73 mW | estimate |
| Device store, compare to release at L2 | | 40 cycles | 7 cycles | met (model figures, which the passing bench holds cycle by cycle) |
| ECO revision: cells added plus moved, tree frozen | <= 250 | | 4 added, 0 moved; frozen check 5 of 5 | met |
| Sign-off command, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | met |
| Sign-off command, release run | SIGNOFF PASS | SIGNOFF PASS, 29 checks (from commit cfdd9b4) | SIGNOFF PASS, 30 checks (from commit cfdd9b4) | met |
| Hand-off views | GDS, netlist, LEF, Liberty SS/FF/TT, SPEF, SDC by mode | ten views built and checked | ten views built and checked | met |

Closed at this commit: the five mends in RTL, reference model, Murphi models, specification and interface, each
with a bench run that fails on the previous RTL; `scan_en` timed in the shift mode; the ECO edit's long hook taps
buffered (run 21's 293 ps slew miss); both revisions laid out, signed off, with their own checks and views. The
mends were made by a new layout, not by a metal change, so no fault-specific ECO script or patch exists; the ECO
revision's patch `eco/device_close.patch` applies to the mended RTL with no fuzz (`make eco-rtl`).

Open at this commit:

- the project's floorplan check on the finished databases: `outline utilisation` is open (47.7% of the frozen
  core against 45% to 47%, listed in `signoff/pending`; the die is fixed by the locked die-area goal), and
  `placed utilisation` fails (62.4% against the project's bound of 60%, with the clock tree and about 6,500 hold
  buffers placed), so `make signoff-own` and `make signoff` end with a failure although every sign-off check
  passes;
- the size, about twice the planned 47,000 cells, within the ceiling (Design Review P2);
- `make signoff` as one command from a clean checkout was not run for this RTL: run 23 ran its steps as separate
  commands in one build folder.
## Release 1.1

Release 1.1 is commit cfdd9b4. Its RTL is that of commit 05df50b, with the ECO patch of `eco/` for the ECO
revision, and its flow that of commit 00e98c2 (the flow was restarted there from the shift-mode hold repair, and the
commits between 05df50b and 00e98c2 change no stage before it; see the run record). The databases are those of run 23-restore-bound, and
`signoff run --release` was run on both configurations from commit cfdd9b4, side by side at seven cores each:

- base revision (`signoff/lcu.toml`, 73 min, largest process 13.9 GB): SIGNOFF PASS, 29 checks passed, the
  record check among them (every figure within its band of the recorded run);
- ECO revision (`signoff/lcu_eco.toml`, 69 min, 15.0 GB): SIGNOFF PASS, 30 checks passed, frozen (4 cells
  added, 0 moved) and the record check among them.

Nothing was open in either release run. The project's own floorplan check stays open outside the command, as
listed above.

## Release 1.0

Release 1.0 is commit dfedcf3. Its RTL is the RTL frozen at commit 4bb2fe8 with the ECO patch of `eco/`, and
its flow that of commit 0651620, from which the base revision's release run was made (the commits between change
only documents, run records and the sign-off targets of the Makefile). Its databases were built from an empty
build folder, in run 19-rebuild and again in run 20-release, each stage repeating runs 16 to 18 figure for figure.
`signoff run --release` was run on both configurations:

- base revision (`signoff/lcu.toml`, from commit 0651620, run 19-rebuild): SIGNOFF FAIL. 28 checks pass, the record check among
  them (every main figure within 2% of run 17's row), and the rtl check fails: its Yosys was killed for memory
  after 213 s.
- ECO revision (`signoff/lcu_eco.toml`, from commit dfedcf3, run 20-release): SIGNOFF FAIL. 29 checks pass,
  frozen (0 cells changed), equiv and the record check (every main figure within 2% of run 18's row) among them,
  and the rtl check fails: its Yosys was killed for memory after 399 s.

**Release 1.0 is not a signed-off release**: a release allows nothing open, and in it the rtl check of each
revision was open under its 'tool:' row. The records are in `runs/19-rebuild/record.rst` and `runs/20-release/record.rst`.

Closed in release 1.0: specification, reference model, Murphi models, full-size RTL with the release and send
rules, testbench with zero mismatches in both revisions, directed runs for the restore worst case (66 cycles) and
for store credits withheld over more than 128 bundles, coverage and mutants with proofs of both survivors
(survivor 25, whose reset clear of filter counter 0x1a8 lands on counter 0x0a8, is proved equal at the load
queue's outputs by sequential equivalence in ABC, with the controller proved not to pop in the cycle after reset;
both copies start from the zero state and have the read-return clock gates taken out), constraints by mode,
synthesis, scan, floorplan and frozen outline, placement, clock tree, global and detailed routing, setup, hold,
slew and clock slew at sign-off (run 17), GDS with DRC and LVS, IR drop, the ECO revision at RTL level with its
netlist and proof path, the ECO on the routed database within 250 cells with the tree frozen (run 18-eco), and
the hand-off views of both revisions (`make views` and `make eco-views`, run 19-rebuild).

Open in release 1.0:

- the rtl check of both revisions (`lcu:rtl`, `lcu_eco:rtl`, then in `signoff/pending` with the reason 'tool:'):
  killed for memory in every run of the release, alone too, with `make rtl-equiv` and `make eco-rtl-equiv` (the
  RTL against the synthesised netlist, beside the command's passing equiv check) standing in. Because of it no run
  of the release ended in SIGNOFF PASS.
- fault F4 (high severity): the load of a committed bundle still at the L2, or a committed device load still in
  the deferred-load queue, at a rollback was dropped, and the cores resumed past its bundle without its data
  (Design Review K1 to K3);
- faults found after the release: the restore bound (a restore of up to 91 cycles, Design Review K4), the
  sustained rate on other seeds of the workload, a device load at the L2 beside an older device store, and a
  configuration write during a core-domain reset that missed the first handshake.
- `make signoff` run through from a clean checkout as one command: runs 19-rebuild and 20-release made every one of its steps
  from an empty build folder, as separate commands with the two revisions' work side by side, but the command
  itself, which runs them one after another (base revision to GDS 3 h 43 min, ECO stage 1 h 21 min, each
  sign-off run about an hour and more), was not run through for the release.

## Closure history

Run 21-rtl-memory signed off the base revision of the frozen RTL (SIGNOFF PASS in its whole and release runs);
its ECO revision failed on one slew of 293 ps at the edit's longest hook tap. Run 22-four-faults laid out the RTL
with four mends and failed setup at sign-off by 7.25 ps on the apply's read path. Run 23-restore-bound took the
bank choice off the head of that path (placement and global route then met setup on the flow's estimates),
closed setup on extracted wires by threshold swaps and a sizing step with useful skew on the routed database,
and made the ECO edit with buffered hook taps; both revisions pass their whole sign-off runs.

The RTL is frozen at commit 4bb2fe8, with the outline
fixed at commit f4e0d5b: core 136.512 x 218.160 um, die 140.832 x 222.480 um (31,332.3 um², now also a locked
goal), sized for 46% utilisation at an aspect of 1.6 (run 10-release-rules).

Fault F4, the loss of a committed bundle's load at a rollback, stayed open until run 22-four-faults settled the
core rule that it waited for (review rows K1 to K3) and mended the RTL after freeze.

The frozen RTL went from an empty build folder to a routed GDS in run 16-full-pass (flow of commit aa286da,
eight threads, detailed routing at eleven), with the nets that the functional ECO taps kept through synthesis.
Every stage after the clock tree reads the SDC again once parasitics exist, so the port budgets are counted as
sign-off counts them; global route repaired 3,057 input hold misses with 2,783 hold buffers, and detailed
routing converged with no violation. Its whole sign-off run found one miss in the design: clock slew at TT of
65.4 ps against 60 ps on the 15 sinks of one ingress leaf net, whose buffer the tree builder had left 20 um
south of them, joined by a 630-ohm M3 wire; an SLVT flavour of the buffer gave 64.2 ps.

Run 17-clock-slew (flow of commit 2160ba1) took run 16's routed database through a new first step of the ECO
stage, which measures clock slew at TT alone, moves the leaf buffer of any clock net over 54 ps to its sinks'
centre and routes the block again from its guides (the router's incremental mode stopped on an untouched pin,
DRT-1231). Routing converged with no violation in 2 h 27 min at 38.9 GB, the worst clock slew at TT is now
48.6 ps, and 127 threshold swaps took setup on extracted wires from -26.1 ps to +0.4 ps with no wire moved; the
stall loop keeps 114.4 ps for the ECO term. The whole sign-off run on this database (from commit 2160ba1, 85 minutes, recorded in
`runs/signoff.csv`) passed every check that judges the design: clocks (clock slew at TT 48.6 ps, none of 14,298
pins over 60), slack (setup +0.4 ps at SS, hold +2.4 ps at FF, both modes), drc, lvs, electrical, IR drop,
routing, equivalence, gate-level simulation, crossings, constraints and goals. Its verdict was FAIL only because
the pending row of the clock slew, now stale, was still in place (removed since), and the rtl check stays OPEN
under its 'tool:' row: run alone, the check's own Python was killed by the kernel at 49.0 GB; `make rtl-equiv`
stands in. A second whole run, from commit 469bc1f with the row removed, ended in SIGNOFF OPEN: 27 checks
passed and the rtl 'tool:' row is the only open item, so the base revision is still not signed off. The floorplan (17 of 17),
scan-chain and scan-shift checks pass on the final database. Register-file timing rests on the kit's
typical-only view, so every timing figure is an estimate.

Run 15-full-pass, of the flow before the budget fix, missed hold at sign-off by 8.7 ps at FF on 138 input
endpoints, and run 13-full-pass found the faults of the ECO stage and the GDS stream that later runs no longer
have (dropped wires of swapped cells, dropped router patches, cut wire ends).

The ECO revision (requirement 7: a device store that compares clean closes the checkpoint at once) is specified
(specification section 14), modelled, and written as an RTL patch in `eco/` that `make eco-rtl` applies to a
copy; its bench passes with zero mismatches. Its netlist is the base netlist with the edit's eight gates and one
flop (`make eco-synth`), proved equal to the patched RTL by `make eco-rtl-equiv`. Run 18-eco (`make eco-gds`,
flow of commit 6249db5) made the edit on run 17's final database from spare gates and one spare flop, which is
already a clock leaf and a scan link: 0 cells added, 0 moved, clock tree untouched. The block was routed again
from its guides (0 violations, 2 h 24 min at eleven threads, 41.9 GB), and the base revision's threshold swaps
then mended one setup miss of -4.0 ps away from the edit and a 318 ps slew on the longest tap (11 swaps, no cell
moved): setup +5.2 ps at SS and hold +1.8 ps at FF on the flow's extraction, stall loop with the new term 109.4 ps.
Its own checks (four-state reset check of the patched RTL, floorplan, scan chains, shift simulation of all 16
chains) pass. **The ECO revision is not signed off either:** its whole sign-off run (from commit 6249db5, 71 minutes,
recorded) ended in SIGNOFF OPEN with 28 checks passed, among them equiv, frozen (0 of 250 cells added or moved)
and slack (setup +5.2 ps, hold +1.8 ps); the rtl check stands under the same 'tool:' row (`lcu_eco:rtl`).

Run 19-rebuild rebuilt both revisions from an empty build folder on a new machine (flow of commit 1e84f09, the
same thread counts), after the build folder of runs 16 to 18 was lost: every stage repeated the figures of runs
16, 17 and 18 exactly, the base revision took 3 h 43 min from synthesis to the GDS and the ECO stage 1 h 21 min.
The own checks of both databases pass again, and `make views` and the new `make eco-views` built and checked the
ten hand-off views of each revision (same outline, pins and M7 band). Release 1.0 is described above.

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
placement. Its last line counts the steps that passed and failed. A trial from a fresh clone of commit e362672,
with an empty HOME and the machine otherwise idle, passed all ten steps in 29 minutes, against an aim of 20;
synthesis and global placement set the time.

## Build

    make synth          # build/lcu/1_synth.v and the cell report
    make place          # floorplan, power grid, scan, placement and repair; build/lcu/layout.png
    make cts groute     # clock tree and hold repair, global route and repair
    make route eco      # shift-mode hold repair, detailed route, then the ECO stage: clock slew at TT as a
                        # check (a leaf buffer over 54 ps would move to its sinks and the block be routed
                        # again; the clock stage already puts the ingress leaf buffers there), then
                        # threshold swaps on extracted wires, then for endpoints still short useful skew
                        # and larger drives with only the changed nets routed again, then threshold swaps
                        # again on the new extraction, then shift-mode swaps
    make gds            # filler, final database, netlist, SPEF and SDC, and the GDS (ECO=0 skips the ECO stage)
    make eco-gds        # ECO revision: the edit on build/lcu/6_final.odb, with only the nets it changed
                        # routed again, the threshold swaps, finish and GDS into build/lcu_eco
    make views          # LEF, Liberty for SS, FF and TT, SDC by mode, SPEF and netlist, and their check
    make eco-views      # the same views of the ECO revision, into build/lcu_eco/views
    make signoff        # from a clean checkout: base revision to GDS, then the ECO stage alone, then both
                        # revisions' own checks, views and signoff runs side by side
                        # (SIGNOFF_FLAGS=--record adds the record; SIGNOFF_JOBS, 7 unless given, each run's cores)
    make model          # the Murphi models (outside CI, a few minutes)
    make eco-rtl        # the ECO revision's RTL: rtl/ copied to build/eco and eco/*.patch applied
    make equiv-mutants  # proofs of surviving mutants (and equiv-mutants-bad)
    make scan-sim       # scan shift simulation through every chain (SCAN_DB= the database)

The views' sessions take `VIEW_THREADS` (8 unless given), which no stage hash holds.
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
