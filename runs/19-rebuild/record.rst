Run 19: both revisions rebuilt from an empty build folder, views, release 1.0
==========================================================================

The build folder of runs 16 to 18 was lost with the machine it was on. This run rebuilt both revisions from an
empty build folder on a new machine of the same kind (15 cores, 48 GB, OpenROAD 26Q2, Yosys 0.69), by
``make gds`` and then ``make eco-gds`` at the recorded thread counts (``THREADS=8``, ``DROUTE_THREADS=11``), flow
of commit 1e84f09, whose stage scripts give the same results as those of runs 16, 17 and 18. It then built the
hand-off views of both revisions and ran ``signoff run --release`` on both configurations.

Base revision: the same database as run 17
------------------------------------------

Every stage repeated the figures of runs 16 and 17 exactly; the new machine ran the stages in about 40% of the
time. From an empty build folder to the GDS took 3 h 43 min (run 16 and run 17's clock-slew step together took
about nine hours on the old machine).

.. list-table:: Base revision, run 19 against runs 16 and 17
   :header-rows: 1

   * - Stage
     - Time (run 16 or 17)
     - Figures (equal in both)
   * - synthesis
     - 4 min (13 min)
     - 88,378 cells
   * - placement
     - 31 min (49 min)
     - setup -2.5 ps / -5.0 ps (ideal clocks), hold +7.5 ps
   * - clock tree
     - 8 min (19 min)
     - setup -2.2 ps / -2.8 ps, hold +17.0 ps SS, +8.7 ps FF
   * - global route and repair
     - 24 min (60 min)
     - setup +0.3 ps, hold +17.5 ps SS, +11.8 ps FF
   * - shift-mode hold
     - 2 min (4 min)
     - 3 buffers, 114,323 cells
   * - detailed route, eleven threads
     - 1 h 11 min (3 h 03 min), peak 37.8 GB
     - 30,065, 4,386, 3,195, 64, 13, 13, 0 violations
   * - clock slew at TT, one leaf buffer moved, routed again
     - 1 h 06 min (2 h 37 min), peak 39.1 GB
     - 65.4 ps before, 48.6 ps after; 30,468, 4,452, 3,217, 68, 8, 8, 0 violations
   * - threshold swaps (func, then shift)
     - 11 min
     - 127 swaps (126 setup, 1 slew), 0 in shift; setup +0.4 ps, hold +6.6 ps SS, +2.4 ps FF
   * - finish and GDS
     - 3 min
     - 114,323 cells, 58.0%

The project's own checks on this database passed: four-state reset check and its failing case, the floorplan
check's failing case, ``make rtl-equiv`` (14,286 registers, 53 clock gates, 9 register files) and its failing
case (``u_ctrl.state[0]_reg.D``), the floorplan check of the final database (17 of 17), the scan-chain check and
the shift simulation through all 16 chains, with its failing case (chain 3 broken). ``make views`` built and
checked all ten views: LEF 140.832 x 222.480 um with 2,789 signal pins and 2 supply pins, no M7 shape in the
band from 46.912 to 93.888 um; Liberty for SS, FF and TT (each in a session of its own, 2,791 pins, 4,379 arcs
by bit); SDC of both modes; SPEF and netlist.

A slip during the run: ``make views THREADS=4``, started beside the ECO's routing, changed the thread count in
every flow stage's hash, rewrote the floorplan of ``build/lcu`` and had begun placement when it was stopped; no
later database was touched. The stage hashes were written again at eight threads and the floorplan stage run
again at eight threads; the views now take their own count (``VIEW_THREADS``, commit 0651620).

ECO revision: the same database as run 18
-----------------------------------------

``make eco-gds`` on the rebuilt base database repeated run 18: the edit from spare gates and one spare flop (8
gates and 1 flop rewired, 0 cells added, 0 moved, 22 nets to route), the block routed again from its guides
(30,367, 4,425, 3,150, 113, 8, 0 violations, 55 min at eleven threads, peak 41.1 GB), 11 threshold swaps (10
setup, 1 slew) and none in the shift mode, then setup +5.2 ps at SS and hold +6.6 ps at SS, +1.8 ps at FF on the
flow's extraction. The whole stage took 1 h 21 min (run 18: about three hours).

The ECO revision's own checks on its final database: four-state reset check of the patched RTL,
``make eco-rtl-equiv`` and its failing case, and ``make eco-views`` (ten views built and checked; the abstract has
the base revision's outline, 2,789 signal pins, 2 supply pins and M7 band). A first ``make signoff-own-eco`` stopped
at the floorplan check, whose record path a change of this run had wrongly moved to the ECO folder (the ECO has no
floorplan stage of its own, so the check reads the base floorplan's record); the path was put back (commit de5f3c2).

Release runs
------------

A first ``signoff run signoff/lcu.toml --release`` started beside the ECO's routing was stopped after 15 minutes,
when the two together used 45 of the 48 GB. The runs that count were made with the command's processes marked
as the kernel's first choice to kill for memory, so that no flow stage could be killed in their place.

``signoff run signoff/lcu.toml --release -j 7 --out build/lcu/signoff-release``, from commit 0651620, on the
rebuilt base database, with the ECO's threshold swaps and finish stage beside it for its first 15 minutes and
the ECO revision's release run beside it from minute 33:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       18 of 18 items passed
   PASS  lock, size, placement, structure, grid, bench, design, crossings, coverage, equiv, lvs, macros,
         parasitics, electrical, corners, power, gatesim, mutants, drc, ir, routing, constrained, exceptions,
         sdc, goals
   ERROR rtl          0 of 1 items passed, 213 s
           error run: read_slang: yosys exited with -9: no output; ...; read_verilog: yosys exited with 1:
           rtl/lcu_pkg.sv:78: ERROR: syntax error, unexpected TOK_ID
   SIGNOFF FAIL lcu (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels,
   faults
   figures: setup_slack_ns=0.000434 hold_slack_ns=0.002439 power_mw=95.437 synth_cells=88369 ...

Every check that judges the design passed, and the record check found every main figure within 2% of run 17's
row in ``runs/signoff.csv``, which confirms that the rebuilt database is run 17's. A release allows no open item,
so the rtl check under its 'tool:' row fails the release: its Yosys was killed for memory after 213 s, this time
with the other checks and the second release run beside it, and the fallback reader of the command does not
parse the package's SystemVerilog. The base revision is not signed off, and release 1.0 of it is not a
signed-off release.

``signoff run signoff/lcu_eco.toml --release -j 6 --out build/lcu_eco/signoff-release``, from commit 0651620, on
the rebuilt ECO database, begun again once the ECO's own checks had finished (a first start found the patched
RTL folder being rebuilt by them). The machine was stopped before the run ended, and its report went with it.
The last progress read, 29 minutes into the run: 21 checks passed, frozen (0 cells changed), equiv, slack,
gatesim and ir among them; the rtl check had ended in ERROR after 238 s, its Yosys killed for memory as in the
base revision's run; mutants, drc, routing, clocks, sdc, constrained, exceptions, record and goals were still
running. A release allows nothing open, so the verdict could not have been a pass.
