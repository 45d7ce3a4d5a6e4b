Run 23: restore bound, and the layout of the five mends
=======================================================

The apply's read choice was mended so that a restore ends within 72 cycles for every write pattern (Lockstep
Compare Unit Design Review, K4), and the block was laid out again with that RTL and the four mends of run 22.

Restore bound
-------------

The R stage of the apply chose the bank from the bank-queue occupancy at the start of the cycle alone. The writes
of the entries in M and Q were not seen, so an interval whose bundle k < 24 writes r4k and r4k+2 and whose bundle
24+k writes r4k+1 and r4k+3 was read in runs for one bank, and Q held until that queue had room. The pass took 76
cycles from its first read, and beside a queued pass of four entries a restore took 80 to 91 cycles against 72.

The read choice now counts two figures per bank at the start of the cycle: the writes in flight (bank queue, and
the live slots of the entries in Q and M) and the waiting writes (live slots of the unread entries). A bank with
four or more writes in flight yields to one with fewer, else the bank with more waiting writes is read, else the
one with fewer in flight (Specification, section 10.2). The reference model follows the same rules cycle by cycle.

A search over write patterns of up to 48 entries, on a copy of the pipeline of section 10.2
(``scripts/apply_search.py``, hill climbing from 300 random starts of 400 steps, seeds 1 to 4), gives the longest
pass under each rule. A rule that counted only the writes in flight, without the waiting writes, was tried first in
the same search and was dropped.

.. list-table:: Longest apply pass from its first read, cycles
   :header-rows: 1

   * - Read choice
     - One-bank pairs (K4)
     - Longest found
   * - bank-queue occupancy only (before)
     - 76
     - 76 (``--rule previous --limit 53`` fails, as intended)
   * - writes in flight only (tried, ``--rule flight``, seed 1)
     - 53
     - 64
   * - writes in flight, then waiting writes (this change)
     - 53
     - 53

With D = 53 the restore bound of section 11.4 is 68 cycles at STAGGER 1 and 70 at STAGGER 3. ``make
restore-worst`` gives 66 and 67 cycles at STAGGER 1 and 68 and 69 at STAGGER 3 for run rollback's worst case and
the same case with the one-bank pattern (90 and 92 before), so ``restore_worst`` left ``signoff/pending``.

Run rollback now ends with twelve restores of that pattern beside a queued pass of four entries, each from an idle
block: pauses of 0 to 8 cycles before the short interval, and three cases in which the running pass makes its
first read 3, 2 and 1 cycles before ROLLBACK. The bench cannot take a thirteenth run, so the cases joined run
rollback. On the RTL before the change the run fails in both revisions:

.. code-block:: text

   before: test rollback: 23680 core cycles, 5570 ring cycles, 7754 mismatches
           FIGURE restore_cycles 91
   after:  test rollback: 0 mismatches, FIGURE restore_cycles 68

The twelve restores take 65 to 57 cycles at pauses 0 to 8 and 66, 67 and 68 at the late starts; the last one is
at the bound. Every vector file whose apply order changed was written again, and both revisions' benches pass all
twelve runs. The mutants check's draw leaves one survivor, 97 in ``lcu_ctrl``, the equal mutant that the proof
``first_mismatch_flag`` covers.

Rates under the new read choice
-------------------------------

The read choice also shortens passes in ordinary traffic, so the rates that Specification 14.2 and 17.1 gave from
the previous choice were measured again with the reference model (``rates.py`` in this folder, about 2 minutes at
four processes). The same script with ``--tree`` on a checkout of commit fc76e2d, the last before the change,
gives back the previous figures, so it measures the same workloads.

.. list-table:: Reference-model rates, bundles (and stores) per 1,000 cycles, STAGGER 1
   :header-rows: 1

   * - Workload
     - Previous choice (fc76e2d)
     - This change
   * - workload, seeds 1 to 200, cycles 800 to 2799, lowest
     - 1,000 (1,987)
     - 1,000 (1,995)
   * - workload, seeds 1 to 40, cycles 10,000 to 19,999, lowest
     - 999 (1,997)
     - 999 (1,997)
   * - variant, seeds 1 to 100, cycles 800 to 2799, lowest
     - 994 (1,981)
     - 994 (1,983)
   * - run interval16, its own seed, cycles 500 to 1499
     - 738
     - 782
   * - workload at interval 32 without loads, seed 1000
     - 904
     - 949
   * - ECO revision, device store in lane 0 of every 16th / 4th / 1st bundle, seed 1000
     - 957 / 957 / 957
     - 988 / 994 / 994

The device-store rows make the lane-0 store of the workload a device store and leave the stimulus otherwise the
same; the earlier table of Specification 14.2 (961, 966 and 957) came from a workload of that description drawn
differently, which this script does not rebuild. A probe on a copy of the model, not kept, counted the stall terms
of those runs: only the log term raises the leading stall (4, 2 and 2 cycles for n = 16, 4 and 1, each followed by
bundles held in the skid FIFO), and the deferred-queue term no longer does.

Read path
---------

The first form of the RTL made the bank choice for every possible content of M one cycle ahead and selected it
through an adder from M's registers, ahead of the 128-entry search. Placement began its timing repair at -302.5 ps
into ``u_wblog.m_bank[1]_reg/D``, against -194.2 ps in run 22, and was stopped. The pick for each preferred bank
is now searched in parallel from the unread mask, and the choice, which comes from M's registers through adders and
comparators, selects between the two picks at the end. Placement then began its last repair at -78.6 ps and ended
at +0.1 ps with ideal clocks (run 22: -17.6 ps).

Synthesis gives 91,175 cells with the macros (run 22: 89,037), 14,205 um² of cells and macros. In the frozen
outline that is 47.7% of the core, and the project's floorplan check, which holds the synthesised area within one
point of the 46% that sized the outline, fails ``outline utilisation``. The die is fixed by the locked die-area
goal, so the item stays open.

Layout of the base revision
---------------------------

``make gds`` ran in the checkout from commit 05df50b for synthesis to global route and was started again from
the shift-mode hold repair on at commit 00e98c2, whose ECO sizing step (commit 1de50f4) judges at a margin of 10
ps and skews with chains of up to two buffers; the commits between change no stage before it. Stages ran at eight
threads, detailed routing and the ECO stage's routes at eleven. The table gives the flow's own
figures at SS with 5% OCV and the register files' typical view, so they are estimates.

.. list-table:: Stages of run 23, base revision
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS SS / FF
     - Cells
   * - placement
     - 0.0 ps / 0 (from -78.6 ps before the last repair)
     - +7.9 / 0.0 ps (ideal clocks)
     - 109,422
   * - clock tree
     - -2.4 ps / -3.5 ps
     - +11.5 / +9.0 ps (5,961 hold buffers)
     - 117,457
   * - global route, repaired
     - 0.0 ps / 0 (from -56.6 ps before repair, -58.2 ps after hold repair)
     - +16.7 / +10.8 ps (535 hold buffers)
     - 121,020
   * - shift-mode hold
     -
     - +16.7 / +10.8 ps after (3 cells)
     - 121,023
   * - detailed route, extracted
     - -45.4 ps / -0.377 ns
     - +18.1 / +3.9 ps
     - 121,023
   * - threshold swaps, extracted again
     - +1.6 ps / 0 (2 slew and 330 setup swaps, no cell added or moved)
     - +18.1 / +3.9 ps
     - 121,023
   * - sizing step, changed nets routed, extracted
     - +10.5 ps / 0 (9 capture registers skewed by one buffer, 12 cells resized)
     - +17.4 / +3.3 ps
     - 121,032

Global route has no overflow and uses 45.9% of the capacity (run 22: 44.4%), 1,095,708 um of wire. It took
94 minutes, most of it in hold repair. Run 22 reached global route at -42.0 ps, with its worst path from the bank
count through the read choice into ``m_live``; with the choice off the head of that path the repaired global route
meets setup.

Detailed routing converged with no violation after seven passes (35,341, 4,904, 3,910, 88, 8, 8, 0), in 1 h 44
min at eleven threads with a peak of 40.2 GB, 890,986 um of wire and 1,286,973 vias. The clock-slew step of the
ECO stage measured 54.0 ps at TT at its worst pin (``u_cstate.last_popped[74]_reg/CLK``), not over its threshold of
54.0 ps, so no clock buffer moved and the routed database was kept.

On extracted wires the worst path after detailed routing ran from ``u_wblog.g_entry[53].entry_live[0]_reg``
through the 128-entry search into ``u_wblog.m_bank[1]_reg`` (-45.4 ps), with its capture register clocked 63 ps
before its launch register. The estimate at global route had given 0.0 ps. The threshold swaps of the ECO stage
took setup to +1.6 ps; the sizing step then works on the endpoints under its margin of 10 ps.
The sizing step found 10 endpoints under 10 ps (``m_live``, ``m_bank`` and five filter counters among them), gave
nine capture registers one skew buffer each (the shortfall needed no second one) and resized 12 cells, for +10.6 ps
on the estimate. Its route of 53 nets, the three pins of run 22 included, converged in one session with no
violation after five passes (521, 237, 233, 2, 0) in 55 minutes, and the extraction gives +10.5 ps: unlike run 22,
the route took nothing back.

The second pass of threshold swaps on the new extraction and the shift mode's pass found nothing to swap, and the
finished database gives setup +10.5 ps and hold +17.4 ps at SS and +3.3 ps at FF in both modes' flow reports. It
was streamed to GDS at 00:38 of the run's day, 6 h 20 min after synthesis started. The project's floorplan check
on the finished database passes 15 of 17 items: ``outline utilisation`` is open (47.7%, listed in
``signoff/pending``), and ``placed utilisation`` fails with placed cells, taps and macros filling 62.4% of the
core against its bound of 60% (run 22: 61.3%). That bound is also checked on the globally placed database in CI,
where it passes (57.7%), so it is not listed as open there and stays failing on the finished database.
``layout.png`` in this folder shows the finished base revision (flops light blue, other cells dark blue, register
files grey, the M7 band green).

The sign-off command's slack check alone (``signoff run signoff/lcu.toml --only slack``, from commit 89a312f,
7 min 33 s) passes on the finished base revision, both modes at SS and FF with 5% OCV; the register files' paths
are estimates from their typical view:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 453 s
   figures: period_ns=1.176 setup_slack_ns=0.010472 hold_slack_ns=0.003253

ECO revision
------------

``make eco-rtl eco-synth eco-gds`` ran from commit 3e33309 on the finished base revision (68 min, routes at eleven
threads, other steps at eight). The patch applies to the mended RTL with no fuzz, and the ECO netlist is the base
netlist with the edit's gates (91,184 cells with the macros). The edit made the device-store close request from
spare gates and one spare flop of the ``ctrl`` group, which is already a clock leaf and a scan link, and buffered
the two hook taps longer than 30 um, the mend of run 21's slew miss: ``head_st_attr[0]`` (62.4 um, one BUFx4) and
``head_st_attr[1]`` (164.9 um, three BUFx4).

.. code-block:: text

   eco_device: 4 buffers on the hook taps longer than 30.0 um
   eco_device: 8 gates and 1 flop rewired, 4 cells added, 0 moved, 23 nets to route
   eco_device: wires of 23 nets removed, every other net keeps its wires

The route of the 23 nets converged in one session with no violation after four passes (251, 119, 107, 0) in 37
minutes, peak 43.7 GB. The threshold swap passes of both modes found nothing to swap. On the flow's extraction
setup is +8.8 ps, hold +17.3 ps at SS and +3.1 ps at FF, and the stall loop keeps 88.9 ps with the new term
(base revision: 90.0 ps, reserve 60 ps).

Own checks and views
--------------------

From commits 3e33309 and 10e94c4 on the finished databases. Base revision: the four-state reset check passes and
its failing case fails as intended; the floorplan check passes 15 of 17 items, with ``outline utilisation`` open
(47.7%) and ``placed utilisation`` failing (62.4% against 60%), and its failing case fails as intended; the
scan-chain check passes (16 chains, 212 to 974 flops), the scan shift simulation passes on all 16 chains with 0
wrong bits and its failing case (a cut SI in chain 3) fails as intended; ``make restore-worst`` passes (66 and 67
cycles at STAGGER 1, 68 and 69 at STAGGER 3). ECO revision: the four-state reset check of the patched RTL passes,
the floorplan check gives the same two items (62.4%, 121,036 cells, 9.5% SLVT), and the scan-chain check and the
shift simulation pass. ``make views`` and ``make eco-views`` (``VIEW_THREADS=4``) built the ten views of each
revision and their check passes.

``make signoff-own`` had stopped at the first failing line, so the failing placed utilisation kept the scan checks
and the restore bound from running; from commit 10e94c4 every line runs and the target fails at the end.

Sign-off runs
-------------

``signoff run signoff/lcu.toml --record -j 8`` (from commit 3e33309 with the Makefile change of 10e94c4 not yet
committed, 70 min 30 s, largest process 13.9 GB) and ``signoff run signoff/lcu_eco.toml --record -j 6`` (from
commit 3e33309, beside it, 71 min 41 s, 15.1 GB):

.. code-block:: text

   SIGNOFF PASS lcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the sign-off runs (register files timed by their typical-only view: estimates)
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - setup WNS at SS, func
     - +10.472 ps (``u_st0_lo`` read data into ``u_ldq.filter_count[2435]_reg``)
     - +9.259 ps (``l2_rd_valid`` into ``u_ldq.outstanding[41]_reg``)
   * - hold WNS, SS / FF, both modes
     - +17.407 / +3.253 ps
     - +17.257 / +3.106 ps
   * - clock slew at TT
     - 53.99 ps at ``u_cstate.last_popped[74]_reg/CLK``, 0 of 14,820 pins over 60 ps
     - 53.99 ps, the same pin
   * - slew, capacitance, fanout
     - 0 pins over; worst slew 233.3 ps at SS
     - 0 pins over; worst slew 233.3 ps at SS
   * - static IR drop, VDD / VSS
     - 0.78% / 0.60%
     - 0.78% / 0.60%
   * - power, run workload at TT
     - 96.73 mW
     - 96.73 mW
   * - wire length
     - 890,992 um
     - 891,310 um
   * - frozen (cells added or moved, tree)
     -
     - 4 cells changed, clock tree, ports, pins and outline unchanged
   * - restore bound on the bench
     - 68 cycles (at most 72)
     - 68 cycles

``scan_en`` in the shift mode: the shift-mode setup report of the base run lists, among the five worst
endpoints of the core_clk group, ``scan_en`` into ``u_ingress.g_entry[3].g_group[2].slice[104]_reg`` at +5.912 ns
at SS, after four paths from ``rst_n`` into clock gates from +5.786 ns, so every path of that group from
``scan_en`` has at least +5.786 ns against its 3.0 ns budget; in the ring_clk group the worst is +6.341 ns
(``u_ring.inj_period[7]_reg``). The paths from ``scan_en`` bounded to one shift period across the clocks fall in
the path-delay group, whose worst path is a configuration crossing at +0.937 ns. Run 22 measured +3.444 ns into a
clock gate of ``u_trail_restore`` with the same constraints; the cause of the difference was not looked up. The ECO run gives the same paths within 2 ps.

Release runs
------------

``signoff run signoff/lcu.toml --release -j 7`` and ``signoff run signoff/lcu_eco.toml --release -j 7``, side by
side from commit cfdd9b4 (its ``runs/signoff.csv`` holds the figures of the sign-off runs above) on the same
databases, 73 min 22 s (13.9 GB) and 69 min 26 s (15.0 GB):

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS lcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS lcu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run in this record: ``make signoff`` as one command from a clean checkout (its steps ran as separate
commands in one build folder), and a fresh synthesis of the patched RTL (``make eco-resynth``).
