Routing of the committed RTL
============================

The run continued run 07-clock-tree on the RTL of commit 6094621 with global route and repair on its
parasitics, then detailed route. Detailed routing did not converge within the session, so the ECO stage, the
finish, the GDS and the whole ``signoff run`` were not reached. Global route ran at eight threads. The register
files are timed by their typical-only view with a 10% derate, so every timing figure is an estimate.

Global route
------------

Global route found no overflow on M2 to M7 (38.3% of the capacity used, M7 at 11.9% with its middle third
blocked), with M2 at 0.50 and M3 at 0.35 of their tracks kept back for pin access::

    Layer   Resource   Demand   Usage    Overflow
    M2       442690    221085   49.94%   0
    M3       730025    393102   53.85%   0
    M4       705645    268556   38.06%   0
    M5       661953    226860   34.27%   0
    M6       526414    159158   30.23%   0
    M7       359290     42827   11.92%   0

Global-route parasitics are longer than the placement estimates, and 2,160 endpoints missed setup before
repair (WNS -76.0 ps with the stall register's 60 ps margin in, TNS -44.4 ns). Setup repair took about 40
minutes at this stage (937 cells resized, 88 buffers) and hold repair added 402 buffers::

    after repair    corner ss   wns_setup_ps -11.7   tns_setup_ps -0.26   wns_hold_ps 13.0
                    corner ff   wns_setup_ps 249.5   tns_setup_ps 0.0     wns_hold_ps 2.2
    stall register  slack 0.21 ps with 95 ps of uncertainty, so 60.2 ps of margin
    cells 104,814   utilisation 57.0%   SLVT 6.6%

The remaining misses were filter-counter updates from the store-buffer read (the worst -11.7 ps into
``u_ldq.filter_count``), left for the ECO stage on extracted wires.

Detailed route
--------------

The first attempt ran the router to convergence (up to 64 passes) at eight threads. Its first pass took 52
minutes and 30.9 GB and left 31,253 violations; the second pass had reached 30% with 23,838 after 19 more
minutes, which put convergence well past the time left in the session, so it was stopped::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 23271 violations.
        elapsed time = 00:52:17, memory = 29925.77 (MB).
    [INFO DRT-0199]   Number of violations = 31253.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 23838 violations.
        elapsed time = 00:18:49, memory = 32334.41 (MB).

A second attempt (``make THREADS=8 DROUTE_THREADS=14 DROUTE_ITER=1 ECO=0 gds``) gave a first routed
database with the violations of a short run. At fourteen threads pin access took 6 minutes and the first pass
31 minutes (30.2 GB), with the same 31,253 violations as at eight threads. An end iteration of 1 also runs the
second pass, which took 45 minutes more (36.3 GB peak) and left 5,268 violations, most of them spacing and
end-of-line rules on M2 and M3::

    [INFO DRT-0199]   Number of violations = 5268.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0    144      0     71      0     14      0      2      0
    EOL                  0    303     60      0     84      0      3      0      0      0      0
    Metal Spacing       54     65   1599      0    114      0      9      0      4      0      3
    Recheck              5    153    117      0     17      0      1      0      0      0      0
    Short                0    150     34      1    134      0      3      0      0      0      0
    eolKeepOut           0   1524    256      0    332      0     12      0      0      0      0
    Total wire length = 762605 um.

The finish stage on that database (filler, final netlist, extraction) had just started when the session had to
close, so no final database, GDS or extracted timing exists from this run.

At this size the router's first passes decide the run time. The global-route adjustments (M2 0.50, M3 0.35,
M4 to M7 0.20) leave M2 and M3 near half full; wider margins on M2 and M3 and a convergence run of its own,
started first in a session, are the next steps.

ECO stage and finish
--------------------

Not run. The ECO stage (``flow/lcu/eco.tcl``: extraction, setup and hold repair on the extracted wires,
rerouting of the nets that repair touched) and the finish stage (filler, final database, netlist, SPEF, SDC,
the GDS with the register files left empty) wait for a routed database.

Sign-off
--------

The whole ``signoff run`` in both modes was not made, because it reads the routed database and the GDS. The
function checks ran on the same RTL (``--only lock,design,bench,coverage,mutants``) and passed::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    note: survivor 25 (all): bit 8 of a constant inverted in 'memwr_v2', in the logic of u_ldq.filter_count
    note: survivor 94 (control): rtl/lcu_ctrl.sv:220: u_ctrl.second_flag stuck at 0 in '~second_flag'
    figures: bench_bundles_per_kcycle=936 bench_stall_latency_cycles=4 bench_restore_cycles=53

Survivor 25 changes the address of the filter's clear write for one line. The whole filter is cleared in every
cycle that starts with both lanes empty, which includes every cycle after a core reset before the first pop, so
the reset value of a counter is never read; no test can tell it apart, and the test that would catch the same bit
on the clear after lanes drain (loads to every line right after a clear) is not written yet. Survivor 94 holds
the second-mismatch flag at 0 in the first-mismatch term: the flag is set only by a first mismatch, whose cycle
also records MISMATCH as the first error, and only a core reset clears the record, so a second mismatch never
finds the record empty; it was judged equivalent by this reasoning, not by a proof (the tool's equivalence run
did not finish in 15 minutes). The earlier survivor on the filter's saturation hold is caught by the filter
run's new phase (17,740 mismatches with the hold disabled on one line).

Own checks
----------

Run on the databases that exist:

- Floorplan targets (``scripts/check_floorplan.py``) on the placement and on the clock-tree database: 16 of 16
  pass, with 56.6% placed utilisation, aspect 1.601, 6.3% SLVT cells, pins on their sides, mirrored bundle
  pins, the M7 band blocked and clear. The bad case fails 13 of its 16 items, the SLVT share among them.
- Scan chains (``scripts/check_scan.py``) on the netlist of the globally routed database: 16 chains of 868 or
  869 flops on ``core_clk`` and 212 on ``ring_clk``, pass. The scan shift simulation (Icarus, kit cell models)
  pushed a pattern through every chain with no wrong bit, in 4.5 minutes, once the finish stage's net rename was
  applied to the netlist (the spare tie cells share names with their nets, which Verilog does not allow).
  With the scan-in of one flop of chain 3 cut (``--break-chain 3``, as ``make scan-sim-bad`` runs it) the
  simulation fails on chain 3 and exits with status 1.
- The four-state reset check passed and its bad case failed as expected.

Not run: the floorplan check on a routed DEF (the band and layer checks on wires), and the scan simulation on
the final database.
