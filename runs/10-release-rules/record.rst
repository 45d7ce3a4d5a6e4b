Release and send rules in the RTL
=================================

The rules that run 09-release-study found (3-bit filter counters, a clear flag per deferred-load queue entry
with a last-stores index register, release of the order-FIFO head in the cycle of a send, and the send's link
rule on the leading stall) were written into the specification, the reference model, the vectors and the RTL of
commit 4bb2fe8. The cause was the workload's shortfall of 936 bundles per 1,000 cycles against 990 (Lockstep
Compare Unit Design Review, P1).

Function checks
---------------

``signoff run signoff/lcu.toml --only lock,design,bench,coverage,mutants`` on the new RTL and vectors (16
minutes)::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        16 of 16 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 955 s
    note: survivor 25 (all): bit 8 of a constant inverted in 'memwr_v2', in the logic of u_ldq.filter_count
    note: survivor 94 (control): rtl/lcu_ctrl.sv:222: u_ctrl.second_flag stuck at 0 in '~second_flag'
    figures: bench_bundles_per_kcycle=1000 bench_stall_latency_cycles=4 bench_restore_cycles=53

The lock check ran in a scratch clone, where it had nothing to compare, and the lock files are unchanged by the
commit. Survivors 25 and 94 are the same as on the previous RTL (run 08-route gives the argument for each); the
tool's equivalence and spread proofs did not finish within their time-outs. The previous RTL fails ten of the
twelve runs on the new vectors (``design,bench`` on a clone with the RTL of commit fa347e6), the first
mismatches on ``l2_st0_valid`` and ``l2_ld*_valid``.

.. list-table:: Figures before and after
   :header-rows: 1

   * - Figure
     - RTL of 6094621
     - RTL of 4bb2fe8
   * - workload, bundles per 1,000 cycles (cycles 800 to 2799)
     - 936
     - 1,000
   * - reference model, cycles 10,000 to 19,999 (seeds 1000, 1, 2, 3)
     - 850, 859, 862, not run
     - 996, 997, 992, 997
   * - stall latency, restore (cycles)
     - 4, 53 and 56
     - 4, 53 and 56
   * - lines, branches covered
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 95.0%
   * - synthesised cells, flops
     - 83,086, 13,230
     - 88,488, 14,286

Timing of the new terms
-----------------------

OpenSTA at SS with ideal clocks and no wires, on the synthesised netlists of both RTLs: the new pop term
(``lead_stall`` and the registered send conditions against the head's load enables) arrives at about 125 ps
against 196 ps for the state branch, and the worst arrival at the pop fell from 530.9 to 438.5 ps because the
send no longer depends on the pop. The worst path into ``u_ctrl.lead_stall`` still starts at the log's unread
bits (860.5 ps against 871.2), and the worst filter-counter update arrives at 1,066.9 ps against 1,078.3.
These figures come from the netlist before a register was renamed; the synthesis after the rename has the same
cell and flop counts.

Outline and placement
---------------------

The floorplan sizes the core for 46% utilisation of the synthesised cells and macros at an aspect of 1.6. For
this RTL it gives a core of 136.512 x 218.160 um (aspect 1.598, 46.1%) and a die of 140.832 x 222.480 um
(31,332.3 um2), against 132.192 x 211.680 um and 136.512 x 216.000 um for the previous RTL. That outline was
frozen with the RTL: the floorplan script now states it instead of deriving it, and the floorplan check holds
the die to it.

A placement trial at four threads (the flow's runs use eight, so the figures differ in detail) gave, with ideal
clocks::

    corner ss   wns_setup_ps -3.6   tns_setup_ps -13.4   wns_hold_ps 10.7
    corner ff   wns_setup_ps 251.8  tns_setup_ps 0.0     wns_hold_ps -0.1
    cells 102,222   utilisation 52.9%   SLVT 6.4%

The worst paths run from the skid FIFO's read pointer to the log's live bits (-3.6 ps). The stall register keeps
8.8 ps at placement, on the same path from the log's unread bits as before (13.1 ps on the previous RTL at eight
threads). The worst filter-counter update misses by 0.2 ps. The floorplan check passes all 17 items on the
placed trial, the frozen outline among them, and its bad case still fails. The early sign-off run on the placed trial
(``make early``) passed lock, placement, exceptions, constrained and sdc, with 61,028 timed endpoints and 14
exceptions covering 508 endpoints.

Not run on this RTL: the clock tree, routing and the whole sign-off, which the next full pass takes.
