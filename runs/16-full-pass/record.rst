Run 16: full pass with the port budgets read on parasitics
==========================================================

The frozen RTL (commit 4bb2fe8, with the nets that the functional ECO taps kept) went from an empty build folder
through the flow of commit 589ab88, every stage at eight threads and detailed routing at eleven. Against run 15
the stages after the clock tree read the SDC again once parasitics exist, so that the port budgets count from
the register that sign-off takes as reference, global route repairs hold to 15 ps instead of 10 ps, and the ECO
stage tries slower threshold flavours on hold paths before it would need a hold buffer.

Synthesis gave the same netlist as run 15 (88,378 cells, 13 minutes) and placement the same figures. The clock
tree stage, which now reads the SDC again on its placement parasitics, came within 1.1 ps of run 15's hold.

Stages before routing
---------------------

.. list-table:: Setup at SS (ideal clocks at placement), hold at SS and FF, size
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS
     - Hold SS / FF
     - Cells, utilisation, SLVT
     - Run 15
   * - placement
     - 49 min
     - -2.5 ps / -5.0 ps
     - +7.5 / 0 ps (ideal)
     - 103,578, 53.6%, 6.8%
     - the same
   * - clock tree
     - 19 min
     - -2.2 ps / -2.8 ps
     - +17.0 / +8.7 ps
     - 111,526, 57.0%, 6.5%
     - -2.2 / -2.8 ps, +18.1 / +8.6 ps
   * - global route, before repair
     - 
     - -53.8 ps / -6.11 ns
     - -10.8 / -36.4 ps (3,057 endpoints)
     - 
     - -53.6 ps, -15.3 / -27.3 ps
   * - global route, repaired
     - 60 min
     - +0.3 ps / 0
     - +17.5 / +11.8 ps
     - 114,320, 58.0%, 6.5%
     - -1.6 ps, +23.4 / +9.1 ps
   * - shift-mode hold
     - 4 min
     - 
     - -56.1 / -40.4 to +34.4 / +14.4 ps (3 buffers)
     - 114,323
     - 6 buffers

With the budgets of sign-off, global route found hold missed at 3,057 endpoints, nearly all inputs into the
ingress registers, and repair added 2,783 hold buffers (run 15: about 800 cells in all at this stage). The
worst path before repair:

.. code-block:: text

   216.99  216.99   clock network delay (propagated)
     0.00  216.99 v input external delay
     1.48  218.47 v lead_rb_data[405] (in)
    41.66  260.13 v hold39199/Y (HB4xp67_ASAP7_75t_R)
    12.42  272.55 v input36519/Y (BUFx2_ASAP7_75t_L)
     0.14  272.68 v u_ingress.g_ingress[3].lead_slice[21]_reg/D (SDFHx1_ASAP7_75t_L)
   295.91  295.91   clock network delay (propagated)
     8.00  303.91   clock uncertainty
     5.20  309.11   library hold time
                    -36.43   slack (VIOLATED)

At FF the global-route estimate clocks the ingress registers 79 ps after the reference register. In run 15's
extraction the same two were 27 ps apart (184.5 and 211.2 ps at sign-off), so the estimate of the gated
branches' clock wires is heavier than the extraction, and this repair is likely more than the routed block
needs. Global route left no overflow (41.7% of the capacity used), and the stall loop keeps 108.8 ps.

Detailed route
--------------

Detailed routing at eleven threads converged to no violation after seven passes in 3 h 03 min, with a peak of
38.1 GB (30,065, 4,386, 3,195, 64, 13, 13, 0; run 15: 29,783, 4,219, 3,112, 36, 6, 6, 0), and found no antenna
violation. The 2,783 more hold buffers cost about 16 minutes of routing against run 15.

ECO stage
---------

On extracted wires the routed database met hold in the functional mode at both corners (+6.3 ps at SS,
+3.7 ps at FF, with sign-off's port budgets), and missed setup by 20.9 ps at 18 endpoints (TNS -0.10 ns), all
from the skid FIFO's ``side`` register into the load queue's order fields:

.. code-block:: text

                 32.22    2.10  355.41 ^ u_ingress.side[21]_reg/CLK (SDFHx1_ASAP7_75t_SL)
    12   10.73  121.65   99.87  455.27 ^ u_ingress.side[21]_reg/QN (SDFHx1_ASAP7_75t_SL)
     ...
     1   17.95  196.04   88.45  864.39 ^ _088001_/Y (OR4x1_ASAP7_75t_SL)
     ...
                 21.28    0.12 1469.65 ^ u_ldq.second_at_order_reg/D (SDFHx1_ASAP7_75t_L)
                                -20.86   slack (VIOLATED)

The first ECO stage stopped with an error: the resizer's threshold-swap sequence also sized up two cells
(``_087935_`` and ``u_ingress.side[21]_reg``) and swapped the pins of a third, and the stage refuses any change
that the routed wires do not follow. The stage now makes its own swaps (commit aa286da): each combinational
cell on a failing path takes the next faster flavour where its setup slack improves and its hold slack stays
positive. 98 such swaps in two rounds and one SLVT swap for slew closed the functional mode with no wire moved.

.. list-table:: Run 16, extracted wires, functional mode
   :header-rows: 1

   * - Figure
     - Routed database
     - After the functional swaps
   * - setup WNS / TNS at SS
     - -20.9 ps / -0.10 ns (18 endpoints)
     - +2.2 ps / 0
   * - hold WNS at SS / FF
     - +6.3 / +3.7 ps
     - +6.3 / +3.7 ps
   * - stall loop slack (60 ps kept)
     - 112.8 ps
     - 112.8 ps
   * - pins over 240 ps of slew
     - 1
     - 0
   * - cells, utilisation, SLVT
     - 114,323, 58.0%, 6.5%
     - 114,323, 58.0%, 6.5%

The shift-mode sessions of the ECO stage found hold met (+19.0 ps at SS, +10.8 ps at FF) and made no swap. The
finish stage's extraction gave the same figures as the ECO stage's.

Sign-off command on the final database
--------------------------------------

The whole sign-off run (``signoff run signoff/lcu.toml --record -j 15``) ran on the final database of this
run from commit 1c2cb94. It was alone on the machine until well after the rtl check had ended; the project's
own floorplan and scan checks ran beside its last checks.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 263 s
   OPEN  rtl          0 of 1 items passed, 377 s
           error run: read_slang: yosys exited with -9: no output; ...
   PASS  lvs          7 of 7 items passed, 825 s
   PASS  gatesim      24 of 24 items passed, 948 s
   PASS  drc          3 of 3 items passed, 1241 s
   PASS  electrical   19 of 19 items passed, 1257 s
   FAIL  slack        36 of 37 items passed, 1262 s
           fail pending/*: nothing fails under the pending row lcu:slack: remove the row
   PASS  ir           2 of 2 items passed, 1659 s
   PASS  mutants      2 of 2 items passed, 1769 s
   PASS  routing      6 of 6 items passed, 2598 s
   PASS  exceptions   3 of 3 items passed, 4169 s
   PASS  constrained  19 of 19 items passed, 4169 s
   FAIL  clocks       14 of 16 items passed, 4169 s
           fail slew/func/TT: 65.388 ps (at most 60), u_ingress.g_entry[0].g_group[3].slice[102]_reg/CLK; 8 of 14298 pins over
           fail slew/shift/TT: 65.388 ps (at most 60), ...
   PASS  sdc          21 of 21 items passed, 4172 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row lcu:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared

Timing at sign-off, worst slack of each scene:

.. list-table:: Sign-off slack of run 16's final database
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +2.2 / +156.2 / +234.3 ps
     - +6.5 / +5.9 / +3.7 ps
   * - shift
     - +974.3 / +1041.0 / +1076.5 ps
     - +6.5 / +5.9 / +3.7 ps

The run took 70 minutes and wrote its figures to ``runs/signoff.csv``. Every item that judges the design passed
but one: the clock slew at TT is 65.4 ps against a limit of 60 ps at 8 of 14,298 clock pins, all on the leaf net
that ``clkbuf_4_5__f_u_ingress.g_entry[0].g_group[3].entry_clk`` (BUFx12f_ASAP7_75t_L, 15 sinks) drives behind an
ingress clock gate. No flow stage looks at clock slew at TT, and the tree was built to the data nets' slew
margin. The fix planned is an SLVT flavour for such leaf drivers in the ECO stage, which keeps the footprint and
every wire, with the timing read again; it is not yet made. The slack check failed on one item only: the pending row that listed
run 15's hold miss was still in place, and the command fails a row under which nothing fails. The row is now
removed, as is the row that waited for the first record. The rtl check's Yosys was killed by the kernel for memory at 13.4 GB while the command ran its other
checks beside it on the 15 cores; the check stays a 'tool:' row, and ``make rtl-equiv`` stands in. The mutants
check's own proof of the survivors was killed for memory the same way; the project's proofs of both survivors
(``make equiv-mutants``) pass. Static IR drop is 0.78% on VDD and 0.60% on VSS (an estimate, since register-file
power comes from Liberty).

Own checks on the final database: floorplan 17 of 17; scan-chain check (16 chains, 939 or 940 flops, and 212 on
``ring_clk``) and shift simulation through all 16 chains (284 s) pass. On the synthesised netlist
``make rtl-equiv`` passes (630 s) and its one-gate case fails, the four-state reset check passes and its failing
case fails, and ``make eco-rtl-equiv`` and its failing case behave alike.

``make views`` on the final database built the LEF abstract, the netlist, Liberty for SS, FF and TT (each corner
in a session of its own), the SDC of both modes and the SPEF, and its check passed all ten views, in 9 minutes
at 2.1 GB.
