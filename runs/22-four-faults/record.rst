Run 22: four faults at the ports, and scan_en in the shift mode
===============================================================

Four faults seen at the block's ports were mended in the RTL, the reference model, the message model and the
documents together, so that the block is laid out once more for both revisions. Each fault has a testbench case
that fails on the RTL of commit 698cc0b and passes after the mend. A review that had no part in the change then
worked the new rules through concrete cases (Lockstep Compare Unit Design Review, section 8), and its finding K6
was mended in the same change.

Device load beside an older device store
----------------------------------------

The clear flag of the deferred-load queue was set for device loads too, so a device load could leave in the
cycle after the release of the last older bundle with stores and reach the L2 pins together with an older device
store to another line. The L2 then served the load first. The flag is now never set for a device load.

.. code-block:: text

   before: L2 row 80: device load of bundle 2 link 1 at the pins with the older store of bundle 1 lane 1
   bench on the old RTL, run order: MISMATCH core cycle 80 l2_ld1_valid: expected 0, got 1

With the issue's input the store and the load were both at the pins in R0+62 (the input counts the release
pipeline one cycle short), and the load is now at the pins in R0+63. Run order also carries random device stores
and device loads (78 device loads, 48 of them one cycle after the last older store). In the ECO revision the
exact input does not fail, because the device store closes its own interval, but the random traffic does.

Configuration copy after a core-domain reset
--------------------------------------------

The core side copied the ring side's holding register at the first update after a reset. The ring side had
loaded that register when the request fell at the start of the reset, before any write made during it, so a
repaired INJ_BIT parity error came back in INIT. The first update after a reset now only starts a handshake, and
the copy is taken from the next one. The ring side reloads its holding register 12 to 15 core cycles after
``rst_n`` falls, so a repair written 4 to 8 cycles into the reset, as the input gave it, already reached the copy
before the mend. Run reset keeps a repair at 7 cycles, which must keep working, and adds one at 16 cycles, which
failed (``alarm (cause 6) in R0+2``), and a hold request written during a reset.

Sustained rate on other seeds
-----------------------------

The reference model ran the workload of Specification 17.1 over seeds 1 to 200 (``rate_sweep.py`` in this
folder). Over cycles 800 to 2799, 21 seeds fell below 990 bundles or 1,980 stores per 1,000 cycles. A count of
the lost cycles by cause gave two causes.

* The closing record could commit only once the running apply pass had ended. A pass of 48 entries takes 46.6
  cycles on average and up to 55, against the interval of 48, so the commit often came late. The release runs at
  exactly the offered rate, so it caught up with the commit point and idled, and the held stores grew. Every lost
  release cycle in the stores figure was such a wait.
* More held stores defer more loads for longer, and bursts of deferred loads filled the queue of eight entries.
  Every lost bundle was a stall on a full queue.

The cost of a deferred-load send in release cycles, which the input named, was measured with a rule that lets a
load's own bundle pass it. It changed the lowest rate by one bundle, so that rule was dropped. The mend queues the
closing record as soon as the running pass has read its last entry (Specification 6.3) and gives the queue ten
entries. The table gives the lowest figures over the seeds.

.. list-table:: Lowest rates of the reference model, bundles and stores per 1,000 cycles
   :header-rows: 1

   * - Rule
     - Seeds 1 to 200, cycles 800 to 2799
     - Variant, seeds 1 to 100
     - Seeds 1 to 40, cycles 10,000 to 19,999
   * - commit after the pass ends, queue of 8 (commit 698cc0b)
     - 980, 1,968 (21 seeds below)
     - 976, 1,954 (19 below)
     - 992, 1,982
   * - commit after the pass ends, queue of 10
     - 997, 1,968 (9 below)
     - 991, 1,959 (4 below)
     - not run
   * - commit once the pass has read its last entry, queue of 8
     - 990, 1,980
     - 988, 1,977 (1 below)
     - not run
   * - both, queue of 10 (this change)
     - 1,000, 1,987
     - 994, 1,981
     - 999, 1,997

The variant draws a load for a random quarter of the bundles, returns each store credit one cycle after its store
and each read after 5 to 20 cycles. With the new commit rule a queued pass can be a whole interval, which changes
the restore bound (Specification 11.4): 67 cycles at STAGGER 1 and 69 at STAGGER 3 for the worst case with a short
queued pass, within 72. Run workload checks the floor on the RTL, and the generator measures twelve further seeds
against it.

Loads of committed bundles at a rollback
----------------------------------------

The open fault F4: at a rollback every deferred load was discarded and every outstanding id made stale, and stale
returns were dropped, so the data of a committed bundle's load could never reach the cores. The interface now
names the resume point by a count of committed bundles in the final restore beat, the cores keep the loads of
bundles below it, and a core writes load data only through a writeback of a later bundle and never delivers a
writeback that passes an older load's (Lockstep Compare Unit Interface, section 3.3). The block keeps the
deferred loads of committed bundles and forwards every return. Run rollback carries the input (bundle 5's load at
L2 for 150 cycles over the rollback at bundle 60) and a committed device load held in the queue at a rollback. On
the old RTL it fails at cycle 230 (no resume count), 273 and 274 (the return dropped toward both cores) and 429
(the device load never sent).

The review then found K6: a faulty leading core could give a load the id of a kept load, whose return would
reach both cores as committed data with no alarm. A popped load whose id the block still holds, or two loads of
one bundle with one id, now raise PROTOCOL one cycle later. Run protocol has the four cases, and each fails on an
RTL with the check removed.

Other findings of the review stay open and are listed there: K4, a write pattern for which one apply pass takes
76 cycles, so a restore can take 90 cycles at STAGGER 1 against 72, was already in the RTL of commit 698cc0b.

scan_en in the shift mode
-------------------------

The functional mode holds ``scan_en`` at 0 and the shift mode held it at 1 by case analysis, so no path started at
the port in any sign-off mode, and its budget of 3.0 ns in the shift mode rested on nothing. The shift
constraints now leave ``scan_en`` free, so its change between the last shift edge and the capture edge is timed at
the shift period into every scan flop and clock-gate test enable, on both clocks. Into the registers of the other
clock it is bounded to one shift period without a hold check. With the scan muxes and clock gates free, the
functional paths are timed at 10 ns in that mode as well. On the global-route database of a trial layout of commit
698cc0b (OpenSTA, the flow's parasitic estimate):

.. list-table:: Paths from ``scan_en`` in the shift mode, trial global-route database
   :header-rows: 1

   * - Constraints
     - Setup endpoints
     - Hold endpoints
     - Worst setup slack at SS
     - Worst hold slack
   * - case analysis on ``scan_en`` (before)
     - none
     - none
     - no path
     - no path
   * - ``scan_en`` free (after)
     - 28,580
     - 14,353
     - 2,618 ps (core_clk scan flops), 2,766 ps (clock gates)
     - 21.8 ps at FF, 64.4 ps at SS (``u_core_reset.stage2_reg/SE``)

The scan-enable net is one chain of about 45 buffers, which takes about 3.9 ns at SS, so the setup margin is
about 2.6 ns and no stage needs to repair it. Hold at FF is thin at +21.5 ps before any repair. The worst hold
path of the whole shift mode on that database, -47.5 ps at SS at ``u_core_reset.stage1_reg/D`` from ``rst_n``, was
-44.7 ps with the old constraints too, and three new functional endpoints into gated registers come under the
repair margin of 10 ps with positive slack. The flow's shift-mode hold repair reads the same constraints and
mends them in the next layout. The commit of the change named the -47.5 ps as exposed by it, which it is not. The
sign-off runs of run 22's layout give the final figures.

ECO taps
--------

Run 21's ECO revision failed on one slew of 293 ps at the spare AO22 that decodes the device bit of store 1,
whose hook net ``head_st_attr[1]`` it tapped 143 um away. The edit now measures each tap's distance to the nearest
pin of its hook net and buffers every tap over 30 um with a BUFx4 per 80 um. On a placed trial database of commit
698cc0b, with placement estimates:

.. list-table:: ECO edit on the placed trial database, SS
   :header-rows: 1

   * - Figure
     - Before the edit
     - Edit as in run 21
     - Edit with buffered taps
   * - slew at ``spare_g_ctrl_ao22x1_0/B2``
     -
     - 418.7 ps (162 um branch)
     - 55.5 ps (3 buffers)
   * - slew at the other readers of ``head_st_attr[1]``
     - 68.7 ps
     - 303.9 ps
     - 73.1 ps
   * - setup WNS / TNS
     - +0.7 ps / 0
     - -26.5 ps / -55.9 ps
     - +0.7 ps / 0
   * - cells added / moved
     -
     - 0 / 0
     - 4 / 0

The routed path of the edit with added cells (fillers removed, cells placed with every other cell locked, the
changed nets routed) had not run before; run 22's ECO stage is its first run.

Restore bound
-------------

Review finding K4: a running pass whose every entry writes two registers of one bank takes 76 cycles, because
the read choice sees the bank queues two stages late, and the restore then takes 90 cycles at STAGGER 1 and 92 at
STAGGER 3 against 72. The fault was in the RTL of commit 698cc0b already and is not mended here. The own check
``make restore-worst`` runs run rollback's worst case alone on the reference model (66 and 68 cycles, pass) and
the same case with that write pattern (90 and 92, fail), and the miss stands in ``signoff/pending``.

Synthesis size
--------------

The RTL of this change, before the load-id check, synthesised to 94,170 cells with the macros, above the ceiling
of 94,000, of which 7,961 were buffers and ties. Placement removes every synthesis buffer and buffers again from
placed wires, so synthesis now takes ABC's fanout buffers out of the netlist after mapping. A first try that ran
the platform's delay script without its buffering step gave the same count but sized every gate against
unbuffered fanout, 98% LVT. With the buffers taken out after ABC, the final RTL synthesises to 89,046 cells, 14,772
flops and 18 buffers and ties, 75.4% RVT and 7.1% SLVT, as the earlier netlists were mixed.

Function checks
---------------

``signoff run signoff/lcu.toml -j 4 --only lock,design,bench,coverage,mutants`` on commit 02b20a9: design,
coverage, bench and mutants pass in 7 min 7 s (the mutants check took 38 minutes in CI on the RTL before run 21).
It left six survivors. Five change the outputs and now die to new stimulus: run rollback makes each of the 256 load
ids the last stale id of a restore once, run protocol loads ids one bit away from every held id at every bit, and
run filter steps every counter through 4 to 6 and back while the lanes stay busy. The sixth (the second-mismatch
flag in the first-mismatch term) is the equal mutant that the proof ``first_mismatch_flag`` covers. On the updated
tree the check left no survivor in its draw (3 min 47 s). A second draw (``--seed 2``) left three survivors of
other kinds, which were not handled.

The message model (``make model``, 4 min 2 s) passes with the mended rules, and each broken copy
(``make model-broken``) stops on its intended failure, among them a device load with the clear flag and a rollback
that drops committed loads.

Layout of the base revision
---------------------------

``make gds`` ran in a clean clone of commit 6555621 (eight threads, detailed routing at eleven), whose layout
inputs later commits leave unchanged. A first start from commit cad91db was stopped in placement when synthesis
was changed to take out ABC's buffers after mapping. The table gives the flow's own figures at SS with 5% OCV and
the register files' typical view, so they are estimates.

.. list-table:: Stages of run 22, base revision
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS SS / FF
     - Cells, utilisation
   * - placement
     - -17.6 ps / -1.01 ns (from -194.2 ps before repair), stall loop +66.2 ps with ideal clocks
     - +7.4 / -0.1 ps (ideal)
     - 112,798
   * - clock tree
     - -3.2 ps / -4.8 ps
     - +10.2 / +9.3 ps (6,160 hold buffers)
     - 121,049
   * - global route, repaired
     - -42.0 ps / -0.19 ns (from -93.0 ps before repair, -82.6 ps after hold repair)
     - +15.2 / +5.8 ps (4,304 hold buffers)
     - 125,730, 61.3%
   * - shift-mode hold
     - 
     - -41.7 / -24.6 ps before, +15.2 / +13.3 ps after
     - 

Global route has no overflow and uses 44.4% of the capacity. The worst setup paths at placement ran from a store
macro's read through the SEC-DED decode of the released address into the filter counters' decrement, and at global
route end at ``u_wblog.m_live[0]_reg`` and the deferred-load queue entries. These paths were not changed by the
mends, and the stall loop kept its margin at placement. The worst one at global route runs from the apply's bank
count through the read choice of 128 entries into the M stage, and its registers are clocked 141 ps apart (launch
517.5 ps, capture 376.7 ps on the global-route estimate), so the clock tree's skew, not the logic, costs the
42 ps:

.. code-block:: text

   517.54  517.54   clock network delay (propagated)
            565.22 v u_wblog.bank_count[0]_reg/QN (SDFHx4_ASAP7_75t_SL)
   ...
           1571.02 v u_wblog.m_live[0]_reg/D (SDFHx1_ASAP7_75t_L)
   376.72 1552.72   clock network delay (propagated)
                    -41.92   slack (VIOLATED)

Global route leaves setup 42 ps short, where run 16 was +0.3 ps at the same stage, so detailed routing and the threshold swaps of the ECO stage must recover it.

The repairs added more cells than in run 21 (125,730 at global route against 119,435 in a trial of commit
698cc0b), because the mended RTL synthesises to about 3,600 more cells than that netlist without its buffers and
global route added 4,304 hold buffers where the trial added 2,016. Placed cells, taps and macros then fill about
61% of the core, above the 60% that the project's floorplan check allows on the final database. That check was
not run on this layout.

First build: detailed routing and the ECO stage
-----------------------------------------------

Detailed routing started at 03:27 UTC, was cut off in its fourth pass when its session ended, and was run again
from the global-route database in the next session: 35,075, 5,085, 3,920, 102, 2 and 0 violations in six passes,
1 h 14 min 48 s at eleven threads, peak 39.35 GB (run 21: 32,242, 4,577, 3,417, 72, 5, 5, 0 in 1 h 02 min).

The ECO stage on that routed database:

- clock slew at TT: worst 51.9 ps (``u_cstate.closing_resume[27]_reg/CLK``), no net over 54 ps, nothing moved;
- the functional threshold swaps stopped on ``[ERROR ODB-0368]``. The swap step still wrapped the hold buffers in
  ``set_dont_touch``, a leftover of the resizer's swap command that an own swap loop had replaced, and one setup
  path ran through a hold buffer (``hold49519``). The wrap is gone; the swap loops skip only cells that the
  database marks do-not-touch (the spare gates);
- with that fix, before the swaps setup -29.4 ps (TNS -82.6 ps) at SS and hold +2.5 ps at SS, +7.4 ps at FF; 4
  slew swaps and 62 setup swaps then left setup at -20.5 ps (TNS -36.4 ps) on two endpoints, hold +3.2 ps at SS
  and +6.6 ps at FF. Both endpoints are the apply path of the global-route table above, from
  ``u_wblog.bank_count[0]_reg`` to ``u_wblog.m_live[0]_reg`` (-20.47 ps) and ``m_live[1]_reg`` (-15.95 ps), SLVT
  throughout, launched at 461 ps and captured at 337 ps of clock latency (124 ps of skew).

Threshold swaps can do no more on an all-SLVT path. A trial of larger drive strengths alone (86 cells resized)
reached -13.1 ps. The capture registers have hold slack to spare at their inputs (72.2 and 47.3 ps) and setup
slack at their outputs (791.8 and 726.3 ps), so a new step of the ECO stage (``flow/lcu/eco_size.tcl``, between
the functional swaps and the shift-mode swaps) clocks such registers later through a buffer in front of the clock
pin, then takes larger drives of the same function and flavour for the cells of the paths still under a 5 ps
margin, legalises only the added and resized cells and routes only their nets, keeping every other wire. On that
database it skewed three registers (``m_live[0]``, ``m_live[1]``, ``u_ldq.first_ready[0]``, about 26 ps each),
resized 45 cells (25 of them moved by legalisation) and reached +5.4 ps before the route, with 104 nets to
route. Its route stopped twice on a pin without an access point (DRT-1231, at the SE pins of
``u_wblog.unread[75]_reg`` and ``u_ldq.filter_count[437]_reg``, both untouched scan flops), and the third session
was cut off when the machine was replaced. The build folder was lost with it.

Second build, from an empty build folder
----------------------------------------

``make gds`` started again at 09:19 UTC on the new machine, from commit c0be8d3 (eight threads, detailed routing
at eleven), whose layout inputs up to global route are those of the first build. Every figure through global
route repeated the first build's exactly: placement -194.2 ps before repair, clock tree -3.2 / -4.8 ps and +10.2 /
+9.3 ps, global route -42.0 / -0.19 ns and +15.2 / +5.8 ps, shift-mode hold +13.3 ps at FF. Synthesis took 4
minutes, placement 41, the clock tree 14, global route with its repairs 82 (4,926 s) and the shift-mode hold 4;
detailed routing started at 11:44.

The two pins at which the sizing step's route stopped in the first build are given to the stage
(``ECO_SIZE_PINS``), so that their nets are routed again from the first session on, as in the third session of
the first build.

Beside placement, a continuous-integration trial from a fresh clone of commit c0be8d3 with an empty HOME passed
all ten steps in 26 minutes at a lower priority.

Detailed routing converged as in the first build: 35,075, 5,085, 3,920, 102, 2 and 0 violations in six passes,
1 h 05 min 25 s at eleven threads (11:44 to 12:50), peak 39.6 GB. The ECO stage then repeated the first build's
figures: worst clock slew at TT 51.9 ps with nothing moved, functional swaps from -29.4 ps (TNS -82.6 ps) to
-20.5 ps (TNS -36.4 ps) with 4 slew and 62 setup swaps, hold +3.2 ps at SS and +6.6 ps at FF.

The sizing step found five endpoints under its 5 ps margin and made the same edit as in the first build: three
registers skewed, 45 cells resized (25 moved), +5.4 ps before the route on the earlier extraction, 104 changed
nets. Its first session, with the two known pins' nets unrouted too, stopped after 13 minutes at a third pin
without access point, ``u_stagger.g_stage[1].g_gate[2].slice[27]_reg/D``; the second session, with 107 nets
unrouted, converged in 34 min 3 s at a peak of 42.3 GB (895, 253, 232, 6, 2, 2, 0 violations). On the new
extraction:

.. list-table:: Sizing step of run 22, second build, flow figures at SS with 5% OCV (estimates)
   :header-rows: 1

   * - Point
     - Setup WNS / TNS
     - Hold WNS SS / FF
   * - before the step (functional swaps' extraction)
     - -20.5 ps / -36.4 ps
     - +3.2 / +6.6 ps
   * - after the edit, before its route (same extraction)
     - +5.4 ps
     -
   * - after the route, extracted again
     - -16.5 ps / -30.4 ps
     - +3.8 / +1.9 ps

The estimate before the route was 22 ps too good. The worst path after the route starts at the other bank-count
register:

.. code-block:: text

   461.33          ^ u_wblog.bank_count[1]_reg/CLK (SDFHx4_ASAP7_75t_SL)
   ...
   809.52          v _085646_/Y (OR3x1_ASAP7_75t_R)
  1039.34          v _087630_/Y (NAND2x1_ASAP7_75t_R)
  1091.67          v _087634_/Y (AO32x1_ASAP7_75t_R)
  1527.09          v u_wblog.m_live[0]_reg/D (SDFHx1_ASAP7_75t_L)
  1540.16          ^ eco_skew_0/Y (BUFx2_ASAP7_75t_R), 27.1 ps of added capture latency
                    -16.47   slack (VIOLATED)

It still has RVT cells, which a threshold swap can make faster without moving a wire, so the ECO stage now runs
the functional threshold swaps once more on the sizing step's extraction before the shift mode's. The stage is
split into three parts with a hash each (functional swaps, sizing step, second functional pass and shift), so
that a change to a later part keeps the routed work of the earlier ones. For this build the hashes of the first
two parts were written from the unchanged inputs that had made their databases, and those databases were kept;
the third part runs from the sizing step's database.

The path from ``bank_count[1]_reg`` to ``m_live[0]_reg/D``, reported alone on both databases with their own
extractions (OpenSTA, SS), was -20.17 ps before the step and -16.47 ps after it, through another branch. Its
first cells are the same in both; the step that grew is the arc into ``place34452/Y``, 37.90 ps before and
59.65 ps after, with that buffer's own load only 1.7 fF larger (16.59 to 18.25 fF) and its input slew smaller.
The 22 ps lie in the wire from ``place34460/Y`` to ``place34452/A``, which the step routed again: the step judges
its edits on the previous extraction, where a rerouted net keeps its old wire, and the new wire of that net is
slower. The new route of that net was not looked at in the layout.

The second functional pass made 28 setup swaps and no hold swap: setup -7.2 ps (TNS -12.0 ps) at SS, hold +3.8 ps
at SS and +1.9 ps at FF. Two endpoints stay short, both from ``u_wblog.bank_count[1]_reg``: ``m_live[0]`` by
7.25 ps and ``m_live[1]`` by 4.75 ps. The pass could swap no more cells on them within its rules (hold kept, the
block's worst slack not made worse). The shift-mode pass made no swap (setup +986.3 ps, hold +3.8 ps at SS and
+1.9 ps at FF). The finished database has 125,733 cells, 61.3% of the core with taps and macros (L 30.8%, R 57.6%,
SL 11.7%), and setup -7.2 ps on the flow's extraction. Its GDS was written at 15:07.

What remains for setup is a larger delay in front of the two capture registers' clock pins (their inputs had 72
and 47 ps of hold slack before the step, and one BUFx2 adds 27 ps), a launch register clocked earlier, or a
better route of the slowed wire; none was run.

Sign-off run of the base revision
---------------------------------

``signoff run signoff/lcu.toml --record -j 10 --out build/lcu/signoff`` started at 15:07 on the finished database
from commit 26648f4 (flow files those of commit 4fba512), with the own checks and the views beside it at first.
It ended at 16:12 after 1 h 04 min 56 s (largest process 13.8 GB):

.. code-block:: text

   PASS  size, placement, design, structure, bench (16 of 16), grid, equiv (6 of 6), coverage, crossings (9 of 9),
         lvs (7 of 7), gatesim (24 of 24), parasitics, electrical (19 of 19), corners, mutants, drc, power,
         macros (11 of 11), ir, rtl (7 of 7, 1,642 s), routing (6 of 6)
   FAIL  slack        35 of 36 items passed, 652 s
         fail setup/func/SS: -0.00725 ns (at least 0), u_wblog.bank_count[1]_reg/QN to u_wblog.m_live[0]_reg/D;
         2 of 30293 endpoints miss, by 0.012 ns in all
   PASS  constrained (19 of 19), clocks (16 of 16), sdc (21 of 21), goals (4 of 4)
   SIGNOFF FAIL lcu (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
                levels, faults, record

Its recorded figures: setup -0.00725 ns, hold +0.001945 ns, power 97.10 mW, cell area 15,668.9 um2, wire length
867,889 um, 89,037 synthesised cells, 77,809 timed and 30,560 excepted endpoints under 18 exceptions (run 21:
61,032 and 508 under 14; the shift mode now times ``scan_en``), and a longest max delay of 11.176 ns (run 21:
1.176 ns; its source was not looked up). ``--record`` wrote them into
``runs/signoff.csv``; the file is kept at run 21's figures, since this run failed.

The sign-off's setup figure equals the flow's (-7.25 ps). Hold, from its timing reports: functional mode +3.9 ps
at SS (``l2_rd_data[26]`` into ``u_ldq.g_return[0].slice[26]_reg``) and +1.9 ps at FF (``u_ldq.first_ready[1]_reg``
to ``first_ready[0]_reg``, the register that the sizing step clocks 27 ps later), met.

``scan_en`` in the shift mode, from the same run's shift-mode reports (five worst paths per clock group):

.. list-table:: Paths from ``scan_en``, shift mode, sign-off run of run 22's base revision
   :header-rows: 1

   * - Check
     - core_clk
     - ring_clk
   * - setup at SS against the 3.0 ns budget
     - +3.444 ns, worst of the group (into ``u_trail_restore.g_last[0].u_clkgate.u_icg``); scan flops from +3.508 ns
     - +6.070 ns, worst of the group (into ``u_ring.u_sync.q_reg``)
   * - setup at FF
     - +4.981 ns
     - not among the group's five worst
   * - hold at FF
     - not among the five worst, so above +9.6 ps (the group's fifth)
     - not among the five worst, so above +14.8 ps

The shift mode's slack items pass at both corners, with ``scan_en`` timed.

Own checks on the finished database: four-state reset check passes and its failing case fails as intended; the
floorplan check passes 16 of 17 items and fails ``placed utilisation`` (placed cells, taps and macros fill 61.3%
of the core against its bound of 60%), and its failing case fails as intended; the scan-chain check passes (16
chains, 212 to 972 flops), the scan shift simulation passes on all 16 chains with 0 wrong bits, and its failing
case (a cut SI in chain 3) fails as intended; ``make views`` built the ten views and their check passes. The
restore bound check (``make restore-worst``) was not run here; it stands in ``signoff/pending``.

Not run in this record: the ECO revision's layout (``make eco-gds``), its own checks, views and sign-off run, and
the release runs of both revisions.
