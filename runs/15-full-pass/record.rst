Run 15: full pass of the frozen RTL with the ECO hooks
=====================================================

The frozen RTL (commit 4bb2fe8) went through the flow of commit d521e41 from synthesis with the nets that
the functional ECO taps kept (commit f6bd09e), every stage at eight threads and detailed routing at eleven.
The synthesised netlist (88,378 cells) was taken by its content hash from the ECO trial build of the same
scripts. Against run 13 the pass adds the register files' clock buffers one level higher in the tree, a
setup pass of threshold swaps at the end of global route, slew repair of the nets that new hold buffers
drive, and the ECO stage that keeps every wire (run 13's record).

A first placement with the pre-route slew margin at 200 ps instead of 220 ps spent 40 minutes in the first
timing-driven repair and was stopped; the margin stayed at 220 ps, since the ECO stage's threshold swaps
cleared run 13's seven slew pins.

Stages before routing
---------------------

.. list-table:: Setup at SS (ideal clocks at placement), hold at SS and FF, size
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS
     - Hold SS / FF
     - Cells, utilisation, SLVT
     - Run 13
   * - placement
     - 58 min
     - -2.5 ps / -5.0 ps
     - +7.5 / 0 ps (ideal)
     - 103,578, 53.6%, 6.8%
     - -40.4 ps
   * - clock tree
     - 24 min
     - -2.2 ps / -2.8 ps
     - +18.1 / +8.6 ps
     - 111,536, 57.0%, 6.5%
     - -22.3 ps / -57.5 ps
   * - global route, before repair
     - 
     - -53.6 ps / -6.94 ns
     - -15.3 / -27.3 ps
     - 
     - 
   * - global route, repaired
     - 35 min
     - -1.6 ps / -1.6 ps
     - +23.4 / +9.1 ps
     - 112,350, 57.3%, 6.6%
     - -29.5 ps / -2.10 ns
   * - shift-mode hold
     - 3 min
     - 
     - -59.5 / -43.8 to +28.2 / +10.0 ps (6 buffers)
     - 
     - -52.6 to +29.1 ps

Global route left no overflow (41.7% of the capacity used, M3 the fullest at 57.5%). The stall loop keeps
112.8 ps at global route (run 13: 79.7 ps).

Detailed route
--------------

Detailed routing at eleven threads converged to no violation after seven passes in 2 h 47 min, with a peak of
38.4 GB (29,783, 4,219, 3,112, 36, 6, 6, 0; run 13: 30,002, 4,355, 2,961, 50, 10, 10, 0), and found no antenna
violation.

ECO stage and final database
----------------------------

On extracted wires the routed database missed setup by 74.8 ps at 306 endpoints (TNS -12.4 ns), against -1.6 ps
at global route. Every one of the worst paths starts at ``l2_rd_id[6]``, goes through ``hold45496`` (HB4xp67,
105 ps), and ends in the outstanding-id and stale tables of the load queue:

.. code-block:: text

                        590.00  981.11 v input external delay
     1    0.96   10.29    2.71  983.82 v l2_rd_id[6] (in)
     1    0.76   34.73  105.12 1088.94 v hold45496/Y (HB4xp67_ASAP7_75t_R)
     ...
                 20.99    0.09 1511.02 v u_ldq.outstanding[139]_reg/D (SDFHx1_ASAP7_75t_L)
                                -74.78   slack (VIOLATED)

That hold buffer is not in the global-route database: the shift-mode hold stage put it there, and that stage
times only the shift mode, so the functional setup that it cost was first seen on extracted wires. The ECO
stage's 68 threshold swaps closed it, and one SLVT swap cleared the 4 slew pins (up to 264 ps). The shift-mode
hold stage should check functional setup after its repair; it is left as it is for this pass.

.. list-table:: Run 15, extracted wires, SS unless noted
   :header-rows: 1

   * - Figure
     - Routed database
     - Final database
   * - setup WNS / TNS
     - -74.8 ps / -12.4 ns (306 endpoints)
     - +0.3 ps / 0
   * - hold WNS SS / FF, func
     - +9.5 / +1.1 ps
     - +9.5 / +1.1 ps
   * - hold WNS SS / FF, shift
     - 
     - +19.2 / +8.3 ps
   * - stall loop slack (60 ps kept)
     - 93.7 ps
     - 93.7 ps
   * - pins over 240 ps of slew
     - 4 (worst 264 ps)
     - 0
   * - cells, utilisation, SLVT
     - 
     - 112,356, 57.3%, 6.7%
   * - floorplan check
     - 
     - 17 of 17 pass

A scan-chain check begun on the final database with the default thread counts of the Makefile (four, not the
run's eight and eleven) rewrote the routing stage's hash and restarted detailed routing; it was stopped within
a minute, before it wrote anything but its log, which replaced this run's routing log. The hashes were
recomputed at the run's counts and the databases' dates restored. The Makefile's defaults are now the run's
counts.

Sign-off command on the final database
--------------------------------------

The sign-off command ran on run 15's final database with every check but rtl (it needs the machine alone) and
mutants (its survivor proofs outgrew the memory beside the ECO stage and were stopped; CI runs it), at twelve
cores, without --record, since it is not a whole run.

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 1238 s
           fail hold/func/FF: -0.008693 ns (at least 0), lead_rb_data[522] to u_ingress.g_ingress[4].lead_slice[10]_reg/D;
                138 of 29318 endpoints miss, by 0.5331 ns in all
           fail hold/func/SS: -0.005099 ns ..., 4 of 29318 endpoints miss
           (the same in shift, and at TT -0.004474 ns at 3 endpoints)

Every other check that finished passed: lock, size, structure, design, bench, coverage, placement, crossings,
grid, equiv, gatesim, lvs (7 of 7), macros, parasitics, electrical, corners, power, drc (3 of 3), ir and
routing (6 of 6). The clocks, sdc, constrained, exceptions and goals checks had not finished when the
session ended, so their results on this database are not known.

The hold misses are inputs held by their port budgets: ``lead_rb_data[522]`` launches at the reference
register's clock (``u_ldq.queue_load[3][49]``, 184.5 ps at FF) and reaches an ingress register behind its clock
gate (211.2 ps) through one input buffer. The flow's extraction had this hold met because every stage after the
clock tree reads the SDC when it loads its database, before any parasitics, and ``at_mean_arrival`` then picks
a register that the routed tree clocks late (``u_trail_read.g_last[2].slice[0]``, 391 ps at SS), so the flow's
input budgets were 78 ps too pessimistic for setup and about 10 ps too optimistic for hold. The ECO stage now
reads the SDC again on its extracted wires; global route and the shift-mode hold stage need the same, so that
hold is repaired before routing against the budgets that sign-off uses.

Own checks on the final database: floorplan 17 of 17; scan-chain check (16 chains, 939 to 940 flops, and 212
on ring_clk) and shift simulation through all 16 chains pass, and the broken-chain case fails as it must. On
the synthesised netlist with the ECO hooks, make rtl-equiv passes (14,286 registers) and its one-gate case
fails; the four-state reset check passes and its failing case fails.
