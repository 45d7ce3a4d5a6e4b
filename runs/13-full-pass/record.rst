Run 13: full pass of the frozen RTL with the calibrated wire model
==================================================================

The frozen RTL (commit 4bb2fe8, synthesis reused from the placement trial of run 10 by its content hash) went
through the flow of commit 5439e51 at eight threads in the frozen outline, with the wire model of run 12, the
stall-loop reserve from timing-driven placement on, and slew repaired to 220 ps before routing. From global
route on it continued with the flow of commit 52296a4, which adds the shift-mode hold stage and the ECO stage
that repairs setup by threshold swaps; detailed routing runs at eleven threads.

Stages before routing
---------------------

.. list-table:: Setup at SS (ideal clocks at placement), hold at SS and FF, size
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS
     - Hold WNS SS / FF
     - Cells, utilisation
   * - placement
     - 52 min
     - -40.4 ps / -33.2 ns
     - +10.5 / -0.1 ps (ideal)
     - 104,219, 53.7%
   * - clock tree and hold repair
     - 42 min
     - -22.3 ps / -0.06 ns
     - +15.7 / +9.7 ps
     - 112,410, 57.2%
   * - global route, before repair
     - 
     - -57.9 ps / -10.3 ns
     - -22.4 / -40.0 ps
     - 
   * - global route, after repair
     - 50 min
     - -29.5 ps / -2.10 ns
     - +18.6 / +6.9 ps
     - 114,063, 57.8%, SLVT 8.9%
   * - shift-mode hold (new stage)
     - 5 min
     - 
     - shift: -52.6 / -39.1 ps before, +29.1 / +10.0 ps after (11 buffers)
     - 

Global route had no overflow (41.5% of the capacity, against 42.9% in run 11). The stall loop kept 79.7 ps at
global route against the 60 ps reserve. The placement stage took 52 minutes against 28 in run 11, because
repair works harder against the heavier wires (setup TNS -33.2 ns against -0.013 ns in the placement trial of
run 10, which used the platform's values).

Diagnosis at global route
-------------------------

The worst setup paths all start at a store-buffer register file and end at the filter counters, through the
SEC-DED syndrome of the read word and the line decode of the filter:

.. code-block:: text

   375.61 ^ clkbuf_5_14__f_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
   435.99 ^ clkbuf_macro_539503/Y (BUFx12f_ASAP7_75t_L)
   442.96 ^ u_stbuf.g_lane[1].g_macros.u_st1_lo.u_macro/rclk (fakeregfile_128x64)
   682.76 v u_stbuf.g_lane[1].g_macros.u_st1_lo.u_macro/rdata_out[57] (fakeregfile_128x64)
   ...
   -29.52 slack (VIOLATED) at u_ldq.filter_count[1][480]_reg/D

The register file is clocked at 443 ps, 60 ps after the mean register arrival of 383 ps, because its own clock
buffer hangs below a leaf-level driver and drives the 50 fF of the two clock pins. The read path therefore
loses 60 ps that the register-to-register paths keep. Taking the macro buffers' input one level higher in the
tree would clock the register files near the mean arrival and give these paths the time back (write paths into
the register files are short). That is the next change of the clock stage; it was not made in this run,
because the run was already past the clock tree.

Global-route hold at FF read -40 ps before repair, against +9.7 ps after the clock tree, between gated
branches of the ingress and stagger registers (launch 219 ps, capture 292 ps). The calibration scales the
layer resistance for every net, clock nets included, while the tree was built against the platform's M5 values,
so part of that skew may be the estimate's. The repair added hold buffers against it. Whether the skew is real
is decided on extracted wires below.

Hold repair after the setup repair took setup from +0.3 ps (with the reserve) back to -29.5 ps, so the global
route stage should end with a second setup pass.

ECO stage, tried on run 11's routed database
--------------------------------------------

Before this run reached routing, the ECO stage was tried on run 11's routed database (flow of commit 5439e51,
four threads). Its extraction gave exactly the sign-off figures (setup -52.7 ps, 7.03 ns; 42 pins over a slew
of 240 ps). Slew repair inserted 57 buffers on 41 nets, full setup repair then reached +0.07 ps with 112
resized cells and 17 pin swaps, and hold repair at a margin of 5 ps added five buffers. The partial reroute of
402 nets then ran detailed routing over the whole block: after 22 minutes it was 20% through its first pass
and had reached 33 GB, so it was stopped before the routing run of this pass could start beside it.

.. code-block:: text

   0* |  0 |   0 | 0 | 0 |  0 | +0.0% | -41.372 | -1265.7 | -3884.6 | 329 | u_ldq.queue_order\[3\]\[3\]_reg/D
   final | 0 | 112 | 0 | 0 | 17 | +0.0% | 0.072 | -749.6 | 0.0 | 0 | u_ldq.queue_order\[0\]\[3\]_reg/D
   Completing 20% with 0 violations.
   elapsed time = 00:22:19, memory = 33471.39 (MB).

Threshold swaps keep every wire, because the three flavours of a cell share their footprint and pin shapes.
Repeated with swaps alone (repair_timing -sequence vt_swap), setup repair reached the same +0.07 ps with 142
swaps, and only the 62 slew and hold buffers were left to route (116 nets). The ECO stage of commit 52296a4
therefore repairs setup by swaps only, repairs hold to zero on the extracted wires, and runs detailed routing
only when a cell was added or moved. The slew margin before routing is meant to leave it nothing to add.

The shift-mode hold stage was tried on run 11's global-route database in the same way: 80 endpoints within
its 10 ps margin, mostly scan inputs and the reset synchronisers' first stages, took 78 buffers, and hold
went from -2.4 to +10.0 ps at FF on global-route wires.

Clock stage change, tried from this run's placement
---------------------------------------------------

The clock stage of commit 3ad0b15 takes the register files' clock buffers from one level higher in the tree
(for example clknet_4_2_0 in place of clknet_5_4__leaf). It was run on this run's placed database at three
threads, beside the detailed route, to judge it at the clock tree.

.. list-table:: Clock-tree stage, setup at SS and hold
   :header-rows: 1

   * - Clock stage
     - Setup before repair (WNS / TNS / endpoints)
     - Setup after repair
     - Hold SS / FF
     - Cells
   * - commit 5439e51 (this run, eight threads)
     - -187.0 ps / -110.1 ns / 3,581
     - -22.3 ps / -57.5 ps
     - +15.7 / +9.7 ps
     - 112,410
   * - commit 3ad0b15 (three threads)
     - -187.0 ps / -57.9 ns / 2,935
     - -18.5 ps / -25.6 ps
     - +16.6 / +9.7 ps
     - 112,273

The worst path before repair, into a clock gate's enable, is the same in both. After repair the store-buffer
reads no longer miss; what is left is the log's bank counter into the live bits (u_wblog.bank_count[1] to
u_wblog.m_live[0], -18.5 ps) and two read-pointer paths into the deferred-load queue (-3.9 and -1.5 ps). The
thread counts differ, so the comparison is indicative only.

Detailed route and extracted wires
----------------------------------

Detailed routing at eleven threads converged to no violation after seven passes in 2 h 32 min, with a peak of
38.2 GB (30,002, 4,355, 2,961, 50, 10, 10, 0; run 11: 28,328, 4,083, 3,080, 48, 8, 6, 6, 0), and found no
antenna violation.

The ECO stage's extraction of the routed database, before any repair, gave these figures, against run 11's
sign-off figures of the RTL before the freeze with the platform's wire model:

.. list-table:: Extracted wires before the ECO stage, SS
   :header-rows: 1

   * - Figure
     - Run 11 (sign-off)
     - Run 13
   * - setup WNS / TNS / endpoints
     - -52.7 ps / -7.03 ns / 428
     - -18.0 ps / -0.505 ns / 57
   * - stall loop slack (60 ps kept)
     - 53.6 ps
     - 89.9 ps
   * - hold WNS SS / FF (func)
     - +16.8 / +3.6 ps
     - +13.2 / +4.2 ps
   * - pins over 250 ps of slew
     - 43 (worst 331 ps)
     - 7 (worst 337 ps)

The worst setup paths now run from the log's bank counter into its unread and live bits
(u_wblog.bank_count[5] to u_wblog.unread[48], -18.0 ps) and from the L2 read id into the outstanding-id table
(l2_rd_id[7] to u_ldq.outstanding[119], -16.4 ps). The store-buffer reads that were worst at global route
met on extracted wires.

The calibration script of run 12, run on this database and its extraction, now finds the estimates pessimistic:
the placement estimate gives -48.4 ps and the global-route estimate -32.8 ps against -18.0 ps extracted, with
the wire capacitance within 1.7%. Part of that is expected, since repair closed the paths that the estimates
showed, but the global-route resistance factor of 1.55 is the larger error (1.30 gives -21.0 ps there), so the
next fit should use both databases.

ECO stage: slew repair inserted 4 buffers and resized 2 cells for the 7 pins, 31 threshold swaps closed setup
(WNS +0.006 ps with the 60 ps stall reserve), and no hold repair was needed. The 20 nets of the new buffers
made the stage reroute the whole block (about 36 GB at eight threads).

The stage was changed to leave slew to the margin before routing (commit ea238b3) and run again. Its 31
threshold swaps closed setup again, with no cell added or moved, but six nets still counted as touched, so it
began another whole-block reroute; it was stopped, because the session had no time left for it. A probe of the same
repair on the routed database afterwards found the cause: the resizer counted three hold buffers (HB4xp67, R
flavour) and BUFx4 in the SL flavour as flavours of one cell and swapped them, which changes their layout
(for example hold47460, HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, on the path from l2_rd_id). The ECO stage now
keeps the hold buffers out of the swaps (commit 62cf1b2). The finish stage then ran on the routed database without the ECO stage
(ECO=0), so the final database carries none of the swaps.

Final database
--------------

.. list-table:: Run 13 final database (ECO=0), extracted wires
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS at SS
     - -18.0 ps / -0.505 ns (57 endpoints)
   * - stall loop slack at SS
     - 89.9 ps (60 ps kept for the ECO term)
   * - hold WNS SS / FF, func
     - +13.2 / +4.2 ps
   * - cells, utilisation, SLVT
     - 114,074, 57.8%, 8.9%
   * - floorplan check
     - 17 of 17 pass (frozen outline included)
   * - GDS
     - streamed

Not run on this database: the sign-off command (no time was left after routing), the scan checks and views. A
make target of the scan check rebuilt the floorplan and began placement from the worktree, because the
placement database was older than the floorplan's, and was stopped; the final database was not touched.

Next: the sign-off run on this database; slew at 7 pins; hang the register files' clocks one level higher (commit 3ad0b15); refit the
global-route resistance factor with both databases; rerun from synthesis with the nets that the functional
ECO taps kept (commit f6bd09e).

ECO stage with the hold buffers kept out
----------------------------------------

The ECO stage of commit 62cf1b2 then ran on the routed database (the flow's stage hashes had been rewritten by a
make target at four threads, so they were recomputed at eight and the databases' dates restored; no stage before
the ECO stage ran again). 37 threshold swaps closed setup with no cell added or moved and no net rerouted, and
the shift-mode pass found nothing to repair. The finish stage ran on its result (ECO=1).

.. list-table:: Extracted wires, SS, before and after the ECO stage
   :header-rows: 1

   * - Figure
     - Before (ECO=0 final)
     - After (ECO=1 final)
   * - setup WNS / TNS
     - -18.0 ps / -0.505 ns
     - +2.8 ps / 0 ns
   * - stall loop slack
     - 89.9 ps
     - 90.0 ps
   * - hold WNS SS / FF
     - +13.2 / +4.2 ps
     - +13.2 / +4.3 ps
   * - pins over 250 ps of slew
     - 7
     - 7 (not repaired, see above)

Not run on the final database: the sign-off command, the scan checks and the views.

Wires lost by the ECO stage
---------------------------

A sign-off run on the final database of the section above (lvs) found 106 of 110,062 nets open, for example
``net35369 (place35370/Y on M1 at 92.215 130.986 um does not reach _083884_/A)``. The routed database had every
net wired; the ECO stage's result had 106 nets with no wire at all, although the stage reported no net to
reroute. The resizer routes the nets that it changes through the global router's incremental mode, and when
that mode closes (inside ``repair_timing`` too) the router reroutes every net that it saw change and drops the
net's detailed wires. The 37 threshold swaps had therefore cut the wires of every net on a swapped cell, and
the extraction after the stage saw those nets with no parasitics, so its +2.8 ps was too good.

The ECO stage now finds its swaps in one session and writes them to a list, and a second session applies the
list to the routed database as it was read, with no router running. A repair
that would add or move a cell stops the stage, since it needs new wires. Both sessions end with a check that
every net with two pins or more has its wires, which failed on the old order (``eco: 127 nets have no wires:
_000817_ _000819_ _005105_ ...``). Slew is now repaired by the same kind of swap: the driver of each net with a
pin over the limit takes its SLVT flavour, which keeps the footprint.

Rerun of the ECO stage and finish on this run's routed database (flow of commit 52296a4 with that ECO stage,
eight threads):

.. list-table:: Run 13, ECO stage with the wires kept, extracted, SS unless noted
   :header-rows: 1

   * - Figure
     - Routed database
     - After the ECO stage
   * - setup WNS / TNS
     - -18.0 ps / -0.505 ns (57 endpoints)
     - +0.01 ps / 0 ns
   * - hold WNS SS / FF, func
     - +13.2 / +4.2 ps
     - +13.2 / +4.2 ps
   * - hold WNS SS / FF, shift
     - 
     - +13.2 / +7.3 ps
   * - stall loop slack (60 ps kept)
     - 89.9 ps
     - 89.9 ps
   * - pins over 240 ps of slew
     - 7 (worst 337 ps)
     - 0
   * - swaps
     - 
     - 5 for slew, 37 for setup, none in shift
   * - nets without wires
     - 0
     - 0
   * - cells, SLVT share
     - 114,074, 8.9%
     - 114,074, 8.9%

Run 13's earlier figures after the ECO stage (+2.8 ps setup, 7 slew pins) are withdrawn.

An incremental detailed route of eight nets on this routed database, as the functional ECO will need, was
measured at four threads: pin access took 20 minutes, and its first pass, which visits the whole block though
it routes only nets without wires, was 20% done after another 19 minutes at 27.5 GB, and was stopped.

Sign-off command on this database
---------------------------------

The sign-off command ran on the final database of the section above (flow of commit 52296a4 with the ECO
stage of commit d521e41, not the flow of any one commit, so the run was not recorded), every check but the
function group, rtl, frozen, clocks, sdc, constrained, exceptions and routing, at four cores. The last five
were still running when the database was rebuilt under them and were stopped.

.. list-table:: Sign-off checks on run 13's final database
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, placement, equiv, crossings, grid, macros, corners, parasitics
     - pass
   * - power, ir, gatesim
     - pass (ir 0.8% or less on both rails; gatesim 24 of 24)
   * - slack
     - pass in both modes at both corners; fails only on its pending row, which no longer has a miss
   * - electrical
     - pass; fails only on its pending row
   * - lvs
     - 6 of 7; gds/wires: five M2 places missing from the GDS
   * - drc
     - 2 of 8; V1.M2.EN.2 at 24,240 places, M3.S.6 1,308, M2.S.6 217, V1.S.3 4, M4.S.2 2, and gds/wires as lvs

Both layout failures came from the flow, not the routing. The five missing places are short wire ends
(``( 70680 * ) ( 70677 * 0 )``) that the GDS stream's DEF reader joins and cuts by 6 nm, each with a warning
in the stream's log; the stream now merges them first (``scripts/def_wire_ends.py``, commit eeb6644). The
DRC markers sit at stacked V1/V2 vias whose M2 is only the vias' pads: the routed database holds 190,272
patches there (M2 stubs that meet the minimum area), and the ECO stage's extraction re-ordered every net's
wires and dropped them before the stage saved its database. The ECO stage and the ECO edit now save before
they extract (commit 9de9f37). With both fixes the final database keeps all 190,272 patches, the stream
reports no joined path, lvs passes 7 of 7 and drc passes 3 of 3 (69 windows, as the command samples).

.. code-block:: text

   FAIL  drc          2 of 8 items passed, 3459 s
           fail rule/V1.M2.EN.2: 24240 of 'enclosure of V1 by M2 on one side : 5nm' at (44.90, 133.19) ...
   PASS  lvs          7 of 7 items passed, 382 s      (after the fixes)
   PASS  drc          3 of 3 items passed, 1565 s     (after the fixes)
