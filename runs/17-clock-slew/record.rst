Run 17: clock slew at TT on the routed database of run 16
=========================================================

Run 16's whole sign-off run found one class of miss in the design: clock slew at TT of 65.4 ps against the
limit of 60 ps, at 8 of 14,298 clock pins, all on one leaf net behind an ingress clock gate. This run takes
run 16's routed database (``5_route.odb``, flow of commit aa286da) through a new first step of the ECO stage,
``flow/lcu/eco_clock.tcl``, and then through the unchanged threshold swaps, finish and GDS.

Diagnosis
---------

A session with the TT Liberty alone, on run 16's final database and its SPEF, gave the sign-off figure to the
digit (65.388 ps at ``u_ingress.g_entry[0].g_group[3].slice[102]_reg/CLK``). Only the 15 sinks of that one net
lay above 50 ps; every other clock pin of the block was at 50 ps or less.

.. code-block:: text

   net clknet_4_5__leaf_u_ingress.g_entry[0].g_group[3].entry_clk: 15 sinks, worst 65.4 ps,
     driver clkbuf_4_5__f_u_ingress.g_entry[0].g_group[3].entry_clk (BUFx12f_ASAP7_75t_L)
     at 26.406 78.300 um, sinks centred at 20.452 104.895 um
   driver input slew 13.7 ps; net 17.1 fF; largest resistor 630 ohm, then 178, 156, 136 ohm

The tree builder left the leaf buffer 20 um south of its sinks' box, and the router joined it to them through a
20 um wire on M3 (``( 26757 78525 ) ( * 98652 )`` in the DEF), which alone is 630 ohm of the net's 3.4 kohm.
The slew is set by that wire, not by the driver: with the buffer's SLVT flavour, in the same session, the worst
sink still read 64.2 ps.

The geometry is not unique to this net. On the database before routing, 181 of the 1,484 buffer-driven clock
nets have their driver more than 5 um outside their sinks' box (up to 51 um for two other ingress leaf nets with
7 sinks each), but their wires run on upper layers and their slew stays under 50 ps. The tree builder's
placement of leaf buffers behind the ingress clock gates is the cause to mend in the clock stage of a later
full pass; this run mends the routed database.

Attempts
--------

1. SLVT flavour of the leaf driver, which keeps the footprint and every wire: 64.2 ps (TT session on run 16's
   final database). Not enough.
2. The driver moved to the legal site nearest its sinks' centre (19.710, 105.030 um; legalisation moved it
   0.5 um), its two nets given new guides by incremental global route, and incremental detailed route with the
   other wires kept. The router walked the whole block as a full route does (the same 62,013 pin-access
   groups and 0.9 million track-assigned wires as run 16's routing) and, ten minutes into its first pass, stopped
   on a pin that the move had not touched::

      [ERROR DRT-1231] Pin u_ring.ring_holding\[4\]_reg/SE does not have access point

   The run was stopped there.
3. The same move, then every wire removed and the block routed again from its guides, as the routing stage does
   (this run). The step is scripted as ``FLOW_ECO_STEP=move`` of ``flow/lcu/eco_clock.tcl``; ``make`` runs it
   between a TT measurement of the routed database (``5_2_eco_clock_measure``) and another of the result
   (``5_2_eco_clock_check``). The threshold below which no net is moved is 54 ps, 10% under the limit.

Route
-----

Attempt 3 moved the driver as attempt 2 did and routed the block again at eleven threads. Detailed routing
converged to no violation after seven passes in 2 h 27 min, with a peak of 38.9 GB (30,468, 4,452, 3,217, 68, 8,
8, 0; run 16: 30,065, 4,386, 3,195, 64, 13, 13, 0), and found no antenna violation. The whole step, with its
pin access and the save, took 2 h 37 min.

The TT measurement of the result (``5_2_eco_clock_check``) found no clock net over the threshold:

.. code-block:: text

   clock slew at tt on 5_2_eco_clock: 14371 clock pins, worst 48.6 ps at u_ingress.g_entry[3].g_group[3].slice[41]_reg/CLK
   threshold 54.0 ps: 0 nets over it

ECO stage and finish
--------------------

.. list-table:: Run 17, extracted wires, functional mode
   :header-rows: 1

   * - Figure
     - Routed again
     - After the functional swaps
   * - setup WNS / TNS at SS
     - -26.1 ps / -0.17 ns (26 endpoints; u_ldq.second_at_order_reg/D worst)
     - +0.4 ps / 0
   * - hold WNS at SS / FF
     - +6.6 / +2.4 ps
     - +6.6 / +2.4 ps
   * - stall loop slack (60 ps kept)
     - 114.4 ps
     - 114.4 ps
   * - cells, utilisation, SLVT
     - 114,323, 58.0%, 6.5%
     - 114,323, 58.0%, 6.5%

126 setup swaps in two rounds and one SLVT swap for slew; the shift-mode sessions found hold met (+18.2 ps at
SS, +10.7 ps at FF) and made no swap. ``make gds`` took 3 h 15 min in all from run 16's routed database.

Sign-off command on the final database
--------------------------------------

``signoff run signoff/lcu.toml --record -j 15`` from commit 2160ba1, 85 minutes; the project's floorplan and
scan checks and ``make views`` ran beside it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 1185 s
   PASS  lvs, gatesim, equiv, electrical, ir, routing, crossings, constrained, sdc, goals
   OPEN  rtl          0 of 1 items passed, 392 s
           error run: read_slang: yosys exited with -9: no output; ...
   FAIL  clocks       16 of 17 items passed, 5073 s
           fail pending/*: nothing fails under the pending row lcu:clocks: remove the row
   SIGNOFF FAIL lcu (not signed off): 26 passed; failed: clocks; open: rtl

   slew/func/TT: 48.609 ps (at most 60), u_ingress.g_entry[3].g_group[3].slice[41]_reg/CLK; 0 of 14298 pins over

.. list-table:: Sign-off slack of run 17's final database
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +0.4 / +155.0 / +235.8 ps
     - +7.5 / +6.3 / +2.4 ps
   * - shift
     - +974.6 / +1041.1 / +1076.5 ps
     - +7.5 / +6.3 / +2.4 ps

The only failed item is the pending row of the clock slew, which the run made stale; it is removed. The rtl
check's Yosys was killed for memory again beside the other checks. IR drop 0.78% on VDD and 0.60% on VSS
(estimate). Own checks on the final database: floorplan 17 of 17, scan chains (16 chains, 939 or 940 flops, 212
on ``ring_clk``) and shift simulation through all 16 chains pass, and the shift simulation's failing case fails;
``make views`` built and checked all ten views.

With that row removed, a second whole run with ``--record`` on the same database, from commit 469bc1f (80
minutes, alone on the machine), ended::

   OPEN  rtl          0 of 1 items passed, 398 s
   SIGNOFF OPEN lcu (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the same figures to ``runs/signoff.csv``.

Open from this run: the tree builder's placement of leaf buffers behind the ingress clock gates (181 drivers
more than 5 um outside their sinks' box), to be mended in the clock stage of the next full pass, which would
make the second routing unnecessary.
