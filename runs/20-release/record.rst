Run 20: release runs on a third build, from an empty build folder
==================================================================

The build folder of run 19 was lost again with its machine, before the ECO revision's release run had given its
verdict. This run rebuilt both revisions from an empty build folder on a new machine of the same kind (15 cores,
48 GB), by ``make gds`` and then ``make eco-gds`` at the recorded thread counts (``THREADS=8``,
``DROUTE_THREADS=11``), from commit 927345b, whose flow files are those of commit 0651620. It then ran
``signoff run signoff/lcu_eco.toml --release`` on the ECO database to its verdict. Continuous integration ran
from a fresh clone beside the first hour of the base build.

Base revision
-------------

.. list-table:: Base revision, run 20 against run 19
   :header-rows: 1

   * - Stage
     - Finished, time (run 19)
     - Figures (equal in runs 16, 17, 19 and 20)
   * - synthesis
     - 22:28, 5 min (4 min)
     - 88,378 cells
   * - placement
     - 23:15, 47 min (31 min; continuous integration ran beside it)
     - as run 19
   * - clock tree
     - 23:24, 9 min (8 min)
     - as run 19
   * - global route and repair
     - 23:51, 27 min (24 min)
     - setup +0.3 ps, hold +17.5 ps SS, +11.8 ps FF
   * - shift-mode hold
     - 23:53, 2 min (2 min)
     - as run 19
   * - detailed route, eleven threads
     - 01:00, 1 h 07 min (1 h 11 min), peak 38.2 GB
     - 30,065, 4,386, 3,195, 64, 13, 13, 0 violations
   * - clock slew at TT, one leaf buffer moved, routed again
     - 02:06, 1 h 06 min (1 h 06 min), peak 38.5 GB
     - 48.6 ps after; 30,468, 4,452, 3,217, 68, 8, 8, 0 violations
   * - threshold swaps (func, then shift)
     - 02:18, 12 min (11 min)
     - 127 swaps; setup +0.4 ps, hold +6.6 ps SS, +2.4 ps FF
   * - finish and GDS
     - 02:21, 3 min (3 min)
     - GDS written

From an empty build folder to the GDS took 3 h 58 min.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of commit 927345b in a folder of its own, with an empty HOME and nice 10, beside
the base build's synthesis and placement: 10 steps passed, 0 failed, in 63 minutes (22:24 to 23:27). The lock
check is not applicable in a clone outside the project's folder, and says so. Its mutant-proof Yosys reached
22.8 GB beside the placement, with the machine's free memory down to 1 GB at one reading; its processes were
marked as the kernel's first choice to kill for memory, and none was killed.

ECO revision
------------

``make eco-gds`` on the rebuilt base database, 02:21 to 03:40 (1 h 19 min; run 19: 1 h 21 min), repeated run 18
and run 19: 8 gates and 1 flop rewired from the spares, 0 cells added, 0 moved, 22 nets to route; the block
routed again from its guides with 30,367, 4,425, 3,150, 113, 8, 0 violations in 56 min at eleven threads, peak
41.3 GB; setup -4.0 ps after the edit, then 11 threshold swaps and none in the shift mode; setup +5.2 ps at SS,
hold +6.6 ps at SS and +1.8 ps at FF on the flow's extraction. The ECO's own checks and views were not run again
in this run: the database is the one on which run 19 ran them, figure for figure.

Release run of the ECO revision
-------------------------------

A first ``signoff run signoff/lcu_eco.toml --release -j 6``, from commit dfedcf3, was started at 03:40 straight
after ``make eco-gds`` and ``make eco-rtl``, by hand and not through ``make signoff-eco``. It missed the ECO
revision's synthesised netlist, ``build/lcu_eco/1_synth.v``, which ``make eco-synth`` writes and which
``make signoff-eco`` builds through the own checks before its sign-off run: size, equiv and gatesim ended in
ERROR on the missing file (the run's own error, not the design's). Its rtl check ended in ERROR after 442 s,
Yosys killed for memory again. The run was stopped after 21 minutes, with 15 checks passed (frozen, slack,
lvs, ir, electrical, grid, bench and coverage among them), and does not count.

``make eco-synth`` (4 s) wrote the netlist, and a second run,
``signoff run signoff/lcu_eco.toml --release -j 6 --out build/lcu_eco/signoff-release-2`` from commit dfedcf3,
was started at 04:13 with nothing else on the machine. It ended at 04:55, after 42 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       19 of 19 items passed
   PASS  lock, size, placement, bench, structure, design, coverage, lvs, grid, crossings, parasitics,
         electrical, corners, macros, power, gatesim, ir, drc, routing, mutants, exceptions, constrained, sdc,
         goals
   ERROR rtl          0 of 1 items passed, 399 s
           error run: read_slang: yosys exited with -9: no output; ...; read_verilog: yosys exited with 1:
           build/eco/rtl/lcu_pkg.sv:78: ERROR: syntax error, unexpected TOK_ID
   SIGNOFF FAIL lcu_eco (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels,
   faults
   figures: setup_slack_ns=0.005227 hold_slack_ns=0.001765 power_mw=95.437 synth_cells=88378
            eco_cells_changed=0 ...

Every check that judges the design passed, with frozen (0 cells changed, clock tree, pins, pin order and outline
kept) and the record check (every main figure within 2% of run 18's row in ``runs/signoff.csv``). The rtl check,
open under its 'tool:' row, fails the release, which allows nothing open: its Yosys was killed for memory after
399 s, and the command's fallback reader does not parse the package's SystemVerilog. The ECO revision is not
signed off, and release 1.0 of it is not a signed-off release.
