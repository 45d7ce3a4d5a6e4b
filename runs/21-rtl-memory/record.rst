Run 21: the filter counters out of the memory path, and the flow for one pass
=============================================================================

The sign-off command's rtl check never finished on this machine (runs 11 to 20): its Yosys collected the filter's
counters into one memory and expanded it to a 13.2 GB netlist, and the command's reader was killed for memory at
49.0 GB. This run changes two array declarations in the RTL, after the freeze, for that reason alone; checks
the new RTL against the frozen RTL; runs the rtl check alone on both revisions; and prepares the flow for one
pass of ``make signoff``: the ingress leaf buffers placed at their sinks in the clock stage, the ECO revision's
routing, and the order of the sign-off steps. Figures of this run come from the build folder of run 20 (frozen
RTL) unless a step names another.

RTL change after freeze
-----------------------

``rtl/lcu_ldq.sv``: the 1,024 three-bit counters of the filter were one unpacked array,
``logic [2:0] filter_count [LINES]``, written from the 1,024 ``always_ff`` blocks of ``g_filter``. They are now one
packed vector, ``logic [LINES-1:0][2:0] filter_count``; no statement that reads or writes them changed. The
mutant-proof environment of the load queue (``flow/equiv/lcu_ldq_env.sv``) follows with a packed
``filter_view``.

Arrays collected into memories, listed by ``runs/21-rtl-memory/memories.tcl`` (read_slang, proc -norom, flatten,
memory_collect, and no mapping; written for this run), on the RTL of commit 0e16290 and on the new RTL (each in about 5 s at 0.26 GB):

.. list-table:: Arrays that Yosys collects into memories
   :header-rows: 1

   * - Array
     - Words x bits
     - Read / write ports, frozen RTL
     - Read / write ports, new RTL
   * - ``u_ldq.filter_count``
     - 1,024 x 3
     - 1,024 / 3,072
     - not a memory
   * - ``u_ldq.queue_order``
     - 8 x 9
     - 8 / 2
     - 8 / 2
   * - ``u_ldq.queue_load``
     - 8 x 52
     - 1 / 2
     - 1 / 2
   * - ``u_wblog.writer_entry``
     - 96 x 7
     - 2 / 2
     - 2 / 2
   * - ``u_stbuf.order_lanes``
     - 256 x 2
     - 1 / 1
     - 1 / 1
   * - ``u_cstate.parity``
     - 2 x 48
     - 2 / 2
     - not a memory

The other arrays have at most 256 words and two write ports, so their expansion stays small (at most 512
word-port pairs, against 3.1 million for the filter's counters). Four are left as written; ``u_cstate.parity``
changed for its names, as the next section says.

Equivalence with the frozen RTL
-------------------------------

A second declaration had the same kind of fault. The first rtl check below named the two parity words of
``u_cstate.parity`` (2 x 48 bits, written bit by bit) ``parity[1][k]`` in the RTL, while synthesis had widened
the array into one memory word and named the second bank's bits ``parity[0][48+k]``; the 96 flops found no
partner. That array is now a packed vector as well, ``logic [1:0][BANK_REGS-1:0] parity``, and both sides name its
bits ``parity[0]`` to ``parity[95]``.

Each changed module was proved equal to its frozen version (commit 0e16290) by the project's sequential miter
``flow/equiv/mutant_sec.tcl`` (gold: the frozen folder, gate: the new one; ABC's ``dprove`` from the zero state),
with the plain register file model ``tests/cases/rtl_change/fakeregfile_64x64.v`` read on both sides, so that the
two copies of the macro behave alike:

.. code-block:: text

   lcu_ldq, frozen against new:        Networks are equivalent.  (yosys 59 s, 2.4 GB; abc 6 s)
   lcu_cstate, frozen against new:     Networks are equivalent.  (yosys 13 s, 0.8 GB; abc 17 s)
   lcu_cstate, frozen against a copy
   that writes each parity bit
   inverted (~^write_data):            Output 0 of miter "cstate_bad" was asserted in frame 2.
                                       Networks are not equivalent.
   lcu_ldq, frozen against the new
   RTL with the mutant
   filter_reset_stale applied:         Output 0 of miter "ldq_bad" was asserted in frame 494.
                                       Networks are NOT EQUIVALENT after simulation.  (abc 486 s)

The last two are the miter on bad inputs, which it must fail. The mutant proofs (``make equiv-mutants
equiv-mutants-bad``) pass on the new load queue and environment: three proved equal, two failing with a
counterexample as expected, in 3 min 33 s at a peak of 2.5 GB. Both mutant patches of the filter apply to the new
RTL unchanged (their lines moved by two), and ``eco/device_close.patch`` applies with no fuzz (``make eco-rtl``).

Synthesis
---------

The synthesised netlist is not the same as the frozen one, so every later stage is built again by the pass.

.. list-table:: Synthesis, frozen against new RTL (same script and Yosys)
   :header-rows: 1

   * - Figure
     - Frozen RTL (run 20)
     - New RTL
   * - cells with the macros
     - 88,378
     - 93,106 (ceiling 94,000)
   * - flops
     - 14,286
     - 14,286
   * - buffers and ties
     - 7,914
     - 7,468
   * - logic cells
     - 80,455
     - 85,629
   * - area (Yosys, um2)
     - 13,702.9
     - 13,898.1
   * - SLVT share
     - 11.4%
     - 11.5%

The frozen RTL reached the counters' flops through Yosys's memory passes, the new RTL through its process and
flop passes, and ABC maps the result into 4,728 more cells (1.4% more area); which gates grew was not traced
further. The count stays under the specification's ceiling, with 894 cells to spare.

The sign-off command's rtl check alone
--------------------------------------

``signoff run signoff/lcu.toml --only rtl`` and the same for ``lcu_eco.toml``, each with its own ``--out``, on the
new RTL against run 20's final databases (frozen RTL), side by side (signoff 1.6d):

.. code-block:: text

   lcu      OPEN  rtl   4 of 6 items passed, 2955 s   (49 min 22 s, peak 3.6 GB)
   lcu_eco  OPEN  rtl   4 of 6 items passed, 3036 s   (50 min 43 s, peak 3.6 GB)
     ports      pass  the same port bits as the RTL
     outputs    pass  1177 of 1177 outputs proved equal to the RTL
     clocks     pass  11166 of 11166 registers' clocks and edges proved equal to the RTL
     resets     pass  11166 of 11166 registers' resets and sets proved equal to the RTL
     registers  fail  684 of 11166 registers' next states differ from the RTL (base; 1,368 in the ECO)
     macros     error 62 of 1310 macro inputs are undecided, with differences elsewhere
     note: 3126 registers of the RTL have no partner: u_ldq.filter_count[1], u_ldq.filter_count[0], ...
     note: every difference comes through those registers: rebuild if the RTL changed; ...

The check now runs to its end at 3.6 GB, where it had been killed at 49 GB. Its failures are those of a layout
older than the RTL: the counters are named by bit in the new RTL (``filter_count[0]`` to ``[3071]``) and by word
and bit in the frozen layout, so none of the 3,072 finds a partner, and the 96 parity flops of the committed state
are named differently by the two sides, as the equivalence section says. The full pass builds a layout from the
new RTL, on which the whole runs judge the check.

A trial of the check on a layout database of the new RTL came before the full pass: the floorplan stage's
database of the new netlist, with the nets that share an instance's name renamed as the finish stage renames them
(the command's netlist reader stopped on ``spare_tie_ctrl`` otherwise), judged by a configuration outside the
repository that differs from ``signoff/lcu.toml`` only in its files. ``--only rtl``, 13 min 5 s, peak 2.7 GB:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 780 s
     ports      pass  the same port bits as the RTL
     outputs    pass  1177 of 1177 outputs proved equal to the RTL
     registers  pass  10680 of 14292 registers' next states proved equal to the RTL
     clocks     pass  14286 of 14286 registers' clocks and edges proved equal to the RTL
     resets     pass  14286 of 14286 registers' resets and sets proved equal to the RTL
     macros     pass  1254 of 1310 macro inputs proved equal to the RTL
     random     pass  0 differences from the RTL in 64 random runs of 20000 cycles
     note: not a full proof: 3668 of 45351 compare points rest on 20000 random cycles
           (u_wblog.u_log2.u_macro/raddr_in[0], ... and 3665 more)

So the check passes on a database of the new RTL; the whole runs of the full pass judge it on the final
databases. 3,668 of its 45,351 compare points rest on the random runs rather than on a proof, as the command
allows for this check.

Clock stage: ingress leaf buffers at their sinks
------------------------------------------------

``flow/lcu/clock.tcl`` now moves every leaf buffer of the trees below the 53 ingress clock gates to the centre of
its sinks' box right after the tree is built, and the detailed placement that follows legalises them. A trial of
the stage on run 20's placement (frozen RTL, six threads) gave:

.. code-block:: text

   clock: 448 ingress leaf buffers at their sinks' centre, farthest 41.2 um before and 4.3 um after

188 of the 448 had stood more than 5 um from their sinks' centre, none did after legalisation. The stage's timing
stayed as in run 20 (setup -2.2 ps SS, hold +10.7 ps SS and +8.5 ps FF, against -2.2, +17.0 and +8.7), in 599 s.
The TT clock-slew measurement of the ECO stage stays in the flow as a check; its move-and-route step keeps the
database as it is unless a net is over its threshold of 54 ps.

ECO revision: routing only the changed nets
-------------------------------------------

The edit of ``flow/lcu/eco_device.tcl`` now finds the nets whose pins it changed (by the pins of every signal net
before and after the edit), removes only their wires and routes with every other wire kept. On run 20's final
database it finds 19 nets (the whole route of run 18 listed 22, since it also counted the rewired flop's clock,
scan-enable and scan-in nets, whose pins do not change). Three attempts, all at eight threads on run 20's final
database:

1. Incremental route as the router runs it, with its own pin access: after 5 min 41 s of pin access for the whole
   block (62,013 groups), the first pass stopped on a pin that the edit had not touched, as in run 17::

      [ERROR DRT-1231] Pin u_ring.ring_holding\[4\]_reg/SE does not have access point

   The router went on with its pass after printing the error; the session was stopped at 20% of the pass, at
   35.5 GB.
2. A ``pin_access`` of the session's own before the route, and the route with ``-no_pin_access``: the same error
   on the same pin. The routing stage's access points cannot serve alone either: the spare gates' outputs had no
   net at the routing stage and hold no access point in the database (0 of the spares' outputs, against every
   connected pin).
3. The net of that pin (``net35745``, a branch of the scan-enable tree) unrouted as well: the first pass went past
   the pin with no error and ended after 20 min 35 s with 409 violations, at a peak of 39.7 GB. The session was
   stopped there, at the start of the second pass, because the full pass had started and its placement needed
   the memory; whether the later passes clear the 409 and how many of the kept wires they move is for the full
   pass to show.

The flow takes attempt 3: make runs the edit in a session that it stops as soon as the router prints DRT-1231,
and starts another with that pin's net unrouted as well, up to five sessions (``flow/eco.mk``). The stage's report
gives ``nets_rerouted``. The incremental route peaks near a whole route's memory, so ``make signoff`` now runs the
ECO stage alone, after the base revision's GDS, and the two revisions' checks, views and sign-off runs side by
side after it.

Full pass (``make signoff SIGNOFF_FLAGS=--record``)
---------------------------------------------------

From a fresh clone of commit 6c22754 with an empty build folder, started 07:13. The rtl trial above and the third
ECO routing attempt ran beside its first 10 minutes (synthesis and floorplan) and the start of its placement, and
were then stopped or had ended; from 07:23 nothing else ran on the machine.

.. list-table:: Base revision, run 21 (run 20: frozen RTL)
   :header-rows: 1

   * - Stage
     - Finished, time (run 20)
     - Figures
   * - synthesis
     - 07:18, 5 min (5 min)
     - 92,859 cells, the netlist identical to the trial's
   * - placement
     - 07:48, 29 min (47 min beside CI)
     - setup +0.7 ps, hold +7.5 ps at SS; 108,387 cells, 54.2%
   * - clock tree
     - 07:57, 9 min (9 min)
     - 448 ingress leaf buffers at their sinks' centre, farthest 19.4 um before and 6.1 um after; setup -4.1 ps,
       hold -18.1 ps SS and -14.0 ps FF (input paths into ``u_ldq.return_id``, left for global route)
   * - global route and repair
     - 08:32, 34 min (27 min)
     - overflow 0 (42.4% of capacity); 2,016 hold buffers; setup +0.2 ps, hold +13.1 ps SS, +4.6 ps FF
   * - shift-mode hold
     - 08:34, 2 min
     - 2 hold buffers
   * - detailed route, eleven threads
     - 09:36, 1 h 02 min (1 h 07 min), peak about 39.6 GB
     - 32,242, 4,577, 3,417, 72, 5, 5, 0 violations
   * - clock slew at TT
     - 09:40, 4 min (1 h 06 min with the reroute)
     - worst 47.7 ps, 0 nets over 54 ps: nothing moved, no second route
   * - threshold swaps (func, then shift)
     - 09:53, 13 min
     - 2 slew and 12 setup swaps; setup +2.9 ps, hold +6.6 ps SS, +7.0 ps FF
   * - finish and GDS
     - 09:56, 3 min
     - 119,437 cells, 58.7%

From the empty build folder to the base GDS took 2 h 43 min, against 3 h 58 min in run 20.

ECO stage, alone: the first session's route stopped in its third pass (406, 220 violations) on
``[ERROR DRT-1231] Pin u_wblog.q_data\[51\]_reg/SE does not have access point``; make stopped it and the second
session, with that pin's net unrouted too, converged to 0 violations (``nets_rerouted 20``; stage 2,310 s). The
threshold swaps then made 1 slew swap, with 1 pin still over the limit after it, and no setup or hold swap:
setup +2.3 ps, hold +6.6 ps SS and +7.0 ps FF on the flow's extraction.

Then the two lanes side by side. The own checks pass on both final databases (four-state reset check and its
failing case, floorplan 17 of 17, scan chains, scan shift simulation and its failing case), and ``make views``
and ``make eco-views`` built and checked ten views of each revision. The whole sign-off runs (``-j 7`` each,
``--record``):

.. code-block:: text

   SIGNOFF PASS lcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lcu_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt,
                levels, faults, record
     lcu and lcu_eco: PASS rtl 7 of 7 items (976 s and 897 s), PASS slack 36 of 36, PASS clocks, drc, lvs, equiv
     lcu_eco: PASS frozen 5 of 5 (cells_added 0, cells_moved 0, cells_resized 1, nets_rerouted 227)
     lcu_eco: FAIL electrical 17 of 19: slew/func/SS and slew/shift/SS, 1 pin over;
              worst spare_g_ctrl_ao22x1_0/B2 0.2935 ns (at most 0.25)

``make signoff SIGNOFF_FLAGS=--record`` ran through as one command in 4 h 58 min 41 s (07:13 to 12:12), exit
status 2 because the ECO revision's run failed; peak machine memory 43.8 GB (the ECO stage's route; the largest
single process 44.1 GB resident by ``time -v``, the same route). ``runs/signoff.csv`` is that run's record.

Figures of the sign-off runs: base setup +2.947 ps at SS, hold +6.787 ps at SS and +7.011 ps at FF, clock slew
40.3 ps, power 95.70 mW, 92,850 synthesised cells, 113,922 placed, 58.7%; ECO setup +2.281 ps, hold +6.989 ps.

The ECO revision's one miss is the class met in run 18: the edit taps ``head_st_attr[1]`` far from the spares
(143 um in run 18), and the tap's long branch on the driver's net gives the spare AO22's B2 input 293 ps of slew.
The threshold swap stage made its one SLVT swap of the driver and could do no more without a new cell. The
router's second session routed 20 nets, and the command counts 227 nets with changed wires, so the router moved
207 neighbours' wires while keeping the rest of the block's 110,000 nets. The cause to mend is in the edit: the
tap needs a driver of its own near the far end (a spare buffer, or a pair of spare inverters), not a stronger
flavour of the existing driver. That fix, the ECO stage again and its sign-off run, and both release runs, are
the next work.

Release run of the base revision
--------------------------------

``signoff run signoff/lcu.toml --release -j 13 --out build/lcu/signoff-release`` from commit 1172d17 (flow files
those of commit 6c22754; the commits between change documents and ``runs/signoff.csv``), on the pass's
databases, alone on the machine, 29 min 17 s, largest process 13.5 GB:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 811 s
   PASS  clocks       16 of 16 items passed, 1745 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
