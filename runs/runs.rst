Runs of lcu
===========

The table lists every run that decided something, newest last. Timing is at SS with 5% OCV; clocks are ideal
before the clock tree, and the register files are timed by a typical-only view, so every slack is an estimate.
Each run has a record in its folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the RTL
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Size
   * - 00-first-synthesis
     - before 90470b0
     - synthesis
     - +75.5
     - 0
     - not run
     - not run
     - not run
     - 60,306 cells (STAGGER 2)
   * - 01-first-placement
     - before 90470b0
     - placement, global route
     - -16.2
     - -0.28
     - -0.1 (FF, ideal)
     - 0
     - not run
     - 69,801 cells, 52.6%
   * - 02-first-clock-tree
     - before 90470b0
     - clock tree
     - -51.3
     - -1.38
     - met at SS and FF
     - not run
     - not run
     - 79,514 cells, 57.7%
   * - 03-placement
     - 90470b0
     - placement
     - -44.4
     - -1.32
     - +8.1 (SS), -0.1 (FF, ideal)
     - not run
     - not run
     - 84,699 synthesised, 96,051 placed, 53.0%
   * - 04-throughput-study
     - 92551aa
     - reference model only
     -
     -
     -
     -
     -
     -
   * - 05-function-signoff
     - 90470b0
     - sign-off function checks
     -
     -
     -
     -
     -
     - 12 bench runs, zero mismatches
   * - 06-ci-trial
     - 90470b0
     - global placement (CI)
     - not reported
     -
     -
     -
     -
     - 83,415 synthesised, 52.9%

   * - 07-clock-tree
     - 6094621
     - clock tree (placement parasitics)
     - -0.2
     - -0.0005
     - +10.1 (SS), +8.9 (FF)
     - not run
     - not run
     - 83,086 synthesised, 104,139 after the tree, 56.6%
   * - 08-route
     - 6094621
     - global route; detailed route, two passes
     - -11.7 (global route)
     - -0.26
     - +13.0 (SS), +2.2 (FF)
     - 0 (global route)
     - 5,268 after two passes (31,253 after one)
     - 104,814 cells, 57.0%
   * - 09-release-study
     - c74f0e2
     - reference model only
     -
     -
     -
     -
     -
     -
   * - 10-release-rules
     - 4bb2fe8
     - function checks; placement trial at four threads
     - -3.6
     - -0.013
     - +10.7 (SS), -0.1 (FF, ideal)
     - not run
     - not run
     - 88,488 synthesised, 102,222 placed, 52.9%
   * - 11-full-pass
     - 6094621
     - GDS and sign-off (no ECO stage)
     - -52.7 (extracted)
     - -7.02
     - +16.8 (SS), +3.6 (FF) in func; -19.2 (SS) in shift
     - 0 (global route)
     - 0 after eight router passes; DRC and LVS pass
     - 104,989 cells, 57.1%
   * - 12-wire-calibration
     - 6094621 (run 11's database)
     - estimates against extraction
     - -52.7 extracted; -16.2 placement and -32.5 global-route estimates before, -50.5 and -50.6 after
     - -7.03 extracted
     -
     -
     -
     -
   * - 13-full-pass
     - 4bb2fe8
     - GDS with the ECO stage; sign-off run without record
     - +0.01 extracted (-18.0 before the ECO stage, -29.5 at global route); sign-off slack passes
     - 0
     - +13.2 (SS), +4.2 (FF) in func; +13.2, +7.3 in shift
     - 0 (global route)
     - 0 after seven router passes; drc and lvs pass after the stream and ECO-stage fixes
     - 114,074 cells, 57.8%
   * - 14-committed-loads
     - 4bb2fe8 (study, not landed)
     - reference and message models, review
     -
     -
     -
     -
     -
     -
   * - 15-full-pass
     - 4bb2fe8, ECO hooks kept
     - GDS with the ECO stage
     - +0.3 extracted (-74.8 before the ECO stage, -1.6 at global route)
     - 0
     - +9.5 (SS), +1.1 (FF) in func; +19.2, +8.3 in shift
     - 0 (global route)
     - 0 after seven router passes
     - 112,356 cells, 57.3%
   * - 16-full-pass
     - 4bb2fe8, ECO hooks kept
     - GDS with the ECO stage; whole sign-off run with record
     - +2.2 extracted (-20.9 before the ECO stage, +0.3 at global route)
     - 0
     - +6.3 (SS), +3.7 (FF) in func; +19.0, +10.8 in shift
     - 0 (global route)
     - 0 after seven router passes
     - 114,323 cells, 58.0%
   * - 17-clock-slew
     - 4bb2fe8, ECO hooks kept
     - run 16's routed database: clock-slew step (one leaf buffer moved, block routed again), threshold swaps,
       GDS; whole sign-off run with record
     - +0.4 extracted (-26.1 before the swaps)
     - 0
     - +6.6 (SS), +2.4 (FF) in func; +18.2, +10.7 in shift
     - 0 (run 16)
     - 0 after seven router passes
     - 114,323 cells, 58.0%
   * - 18-eco
     - 4bb2fe8 with ``eco/device_close.patch``
     - run 17's final database: the ECO edit from spares (0 cells added or moved), block routed again,
       threshold swaps (11), GDS; whole sign-off run of ``lcu_eco.toml`` with record
     - +5.2 extracted (-4.0 before the swaps)
     - 0
     - +6.6 (SS), +1.8 (FF) in func; no shift-mode swap needed
     - 0 (run 16)
     - 0 after six router passes
     - 114,323 cells, 58.0%
   * - 19-rebuild
     - 4bb2fe8, and with ``eco/device_close.patch``
     - both revisions again from an empty build folder on a new machine; views of both; release runs of both
     - +0.4 and +5.2 extracted, equal to runs 17 and 18
     - 0
     - equal to runs 17 and 18
     - 0
     - 0, the same router passes as runs 16, 17 and 18
     - 114,323 cells, 58.0%
   * - 20-release
     - 4bb2fe8, and with ``eco/device_close.patch``
     - both revisions a third time from an empty build folder; release run of the ECO revision
     - +0.4 and +5.2 extracted, equal to runs 17 to 19
     - 0
     - equal to runs 17 to 19
     - 0
     - 0, the same router passes as runs 16 to 19
     - 114,323 cells, 58.0%
   * - 21-rtl-memory
     - 6c22754 (filter counters and parity bits packed), and with ``eco/device_close.patch``
     - ``make signoff`` from a clean checkout as one command: both revisions, own checks, views, whole runs
     - +2.9 and +2.3 extracted (flow)
     - 0
     - +6.6 SS, +7.0 FF (flow), both revisions
     - 0
     - 0 after seven passes (base); ECO: 20 nets routed again, other wires kept
     - 119,437 cells, 58.7%
   * - 22-four-faults
     - 6555621 (four faults mended, load-id check, synthesis without ABC's fanout buffers); rebuilt from an empty
       folder with the flow of commit 4fba512 (ECO stage with the sizing step and a second swap pass)
     - base revision to GDS and its whole sign-off run (slack fails); ECO revision not laid out
     - -7.25 at sign-off (-42.0 global route, -20.5 after the first swaps, -16.5 after the sizing step)
     - -0.012 at sign-off (2 endpoints)
     - +3.9 SS, +1.9 FF at sign-off, both modes
     - 0 (44.4% of the capacity used)
     - 0 after six passes; sizing step: 107 nets routed again, other wires kept
     - 89,046 synthesised; 125,733 cells, 61.3%
   * - 23-restore-bound
     - 05df50b (apply read choice counting the writes in flight and the waiting writes per bank, picks searched
       in parallel); flow of commit 00e98c2 from the shift-mode hold repair on (ECO sizing step of 1de50f4)
     - both revisions to GDS and their whole sign-off runs: SIGNOFF PASS (base 28 checks, ECO 29, 4 cells added)
     - +10.47 base, +9.26 ECO at sign-off (0.0 at placement and global route, -45.4 after detailed route, +1.6
       after the swaps, +10.5 after the sizing step)
     - 0 at sign-off (-0.377 after detailed route)
     - +17.4 SS, +3.3 FF base; +17.3 SS, +3.1 FF ECO, at sign-off, both modes
     - 0 (45.9% of the capacity used)
     - 0 after seven passes; sizing step 53 nets and ECO edit 23 nets routed again, other wires kept
     - 91,175 synthesised; 121,032 cells, 62.4%

Runs 01 and 02 used an earlier RTL of the same design (61,236 cells, before the log live bits and the
1024-line filter); they decided the macro arrangement, the strap pitches and how the register files are
clocked, which the present flow scripts keep. Runs 07, 08, 11, 13, 15, 16, 17, 18, 19 and 20 ran every stage at eight threads, but detailed routing at fourteen in run 08
and at eleven in runs 11, 13, 15, 16, 17, 18, 19 and 20.

The RTL is frozen at commit 4bb2fe8, with the outline that 46% utilisation gives for it fixed at commit
f4e0d5b: core 136.512 x 218.160 um, die 140.832 x 222.480 um (31,332.3 um2). Runs 07, 08 and 11 are of the
RTL before the freeze, in its outline of 136.512 x 216.000 um.
