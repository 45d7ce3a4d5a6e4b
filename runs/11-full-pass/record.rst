First full pass of the previous RTL
===================================

The build cache of runs 07 and 08 was lost, so the pass was rebuilt from synthesis on the RTL of commit
6094621 with the flow scripts of commit fa347e6, every stage at eight threads but detailed routing, which ran
at eleven. Synthesis, placement and the
clock tree gave the figures of run 07-clock-tree again to the picosecond (setup -0.2 ps, hold +10.1 and +8.9 ps
after the tree, 104,139 cells). The register files are timed by their typical-only view with a 10% derate, so
every timing figure is an estimate.

Global route
------------

Run 08-route had left 5,268 detailed-route violations after two passes, most of them spacing and end-of-line
rules on M2 and M3, with global-route adjustments of 0.50 on M2 and 0.35 on M3. This pass kept 0.65 and 0.50 back
and found no overflow, with demand moved up to M4 to M6::

    Layer   Resource   Demand   Usage    Overflow
    M2       287638    161012   55.98%   0
    M3       580080    337993   58.27%   0
    M4       705645    304335   43.13%   0
    M5       661953    271233   40.97%   0
    M6       526414    198740   37.75%   0
    M7       359290     64194   17.87%   0
    Total wirelength: 954604 um

The detours cost timing. Before repair the worst setup slack was -101.5 ps (-76.0 in run 08-route) with 2,406
endpoints missing, and after repair::

    corner ss   wns_setup_ps -32.5   tns_setup_ps -380.8   wns_hold_ps 19.5
    corner ff   wns_setup_ps 244.7   tns_setup_ps 0.0      wns_hold_ps 8.4
    cells 104,989   utilisation 57.1%   SLVT 7.3%

The remaining misses are spread over the log's bank counter into the live bits (-32.5 ps), the skid FIFO's read
pointer into the first log macro (-17.2 ps) and the read-return valid into the outstanding-load table (-16.3 ps).
The stall register kept 13.3 ps with its 60 ps of added uncertainty, so the loop has 73.3 ps of margin at global
route.

Detailed route
--------------

Detailed routing ran at eleven threads, beside a placement trial at four. The first pass took 30 minutes and
left 28,328 violations (31,253 in run 08-route), the second 47 minutes and 4,083 (5,268), and the third 34
minutes and 3,080, with a peak of 35.4 GB::

    [INFO DRT-0199]   Number of violations = 4083.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0    126      0     96      0      8      0      3
    EOL                  0    203     36      0     71      0      3      0      0      0
    Metal Spacing       53     44   1131      0    102      0     11      0      4      0
    Recheck              8    139     94      0     10      0      0      0      0      0
    Short                0     89     19      0    125      0      2      0      0      0
    eolKeepOut           0   1236    162      0    289      0     18      0      0      0
    Total wire length = 772732 um.

The fourth pass took 20 minutes and left 48, and four short passes then cleared the rest. The router stopped
after its eighth pass with no violation, 2 hours 23 minutes after it started, and the antenna check found
nothing::

    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 771774 um.
    Total number of vias = 1060903.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The wider margins on M2 and M3 cut the violations of the first two passes by 9% and 22% and the first pass's
time by a tenth. The kinds of violation stayed the same, but the third pass left 3,080 where run 08-route had no
third pass, and the fourth took them to 48.

Finish and GDS
--------------

The finish stage (``make THREADS=8 DROUTE_THREADS=11 ECO=0 gds``, so without the ECO stage) placed the fillers,
wrote the final database, netlist, SDC and DEF, extracted the wires and streamed the GDS. Its timing on the
extracted wires is worse than at global route::

    corner ss   wns_setup_ps -52.7   tns_setup_ps -7033.0   wns_hold_ps 16.8
    corner ff   wns_setup_ps 242.9   tns_setup_ps 0.0       wns_hold_ps 3.6
    stall register  slack 53.6 ps (no added uncertainty at this stage)

The worst paths run from the skid FIFO's ``u_ingress.side`` register into the deferred-load queue's position and
load fields (-52.7 ps), then the log's bank counter into the live bits (-39.5 ps). The stall loop keeps 53.6 ps,
short of the 60 ps that the ECO term needs. The ECO stage, which repairs on the extracted wires and reroutes what
it touches, was not run, because the whole pass took the session. The first stream stopped because KLayout could
not tell the format from the partial file's name; with that fixed (commit 6769b7b) the GDS took 28 seconds.

Sign-off
--------

``signoff run signoff/lcu.toml`` judged the pass in five partial runs with ``--only`` (function, logic, layout and
decks, timing and project, and the rtl check again), each with its own ``--out``, from a checkout of commit
fa347e6 (the RTL of 6094621). Together they judged every check in both modes, func and shift, but no single run
gives the whole verdict, and none recorded its figures. The timing run took 74 minutes, most of it in the
port audit of the constraints; the layout run 29 minutes, with routing the longest. The table lists each check
as the runs gave it.

===========  ========  ===========================================================================================
Check        Result    Figures and notes
===========  ========  ===========================================================================================
lock         pass      2 of 2
design       pass      14 of 14
bench        pass      16 of 16; 936 bundles per 1,000 cycles, stall latency 4, restore 53 and 56 cycles
coverage     pass      99.7% of lines, 99.7% of branches
mutants      pass      96.7% of all, 100% of control; survivor 25 (filter clear-write address) as before
gatesim      pass      24 of 24, the synthesised and the final netlist from three random starts and all ones
size         pass      83,077 synthesised cells
equiv        pass      6 of 6, final netlist against the synthesised one with scan_en at 0
structure    pass      6 of 6
crossings    pass      7 of 7, 128 crossings
rtl          error     killed for memory on this machine (below)
frozen       n/a       the configuration freezes nothing
placement    pass      4 of 4; 99,582 placed cells, 57.1%
macros       pass      11 of 11
grid         pass      7 of 7
routing      pass      6 of 6; 771,775 um of wire, 1,060,903 vias, no router violation
antenna      n/a       the kit has no antenna rules
power        pass      91.8 mW on the workload, 60.6 mW of it the register files' (estimate)
ir           pass      0.84% static drop (5.8 mV), fed from the M9 pin shapes
drc          pass      no violation on the 62 of 308 windows that the deck ran on
lvs          pass      7 of 7; the kit has no LVS deck, so metal and vias were traced to the cells' pins
corners      pass      11 of 11; one set of RC rules serves the slow and the fast corner
parasitics   pass      3 of 3
slack        fail      setup -52.7 ps at SS in func (428 of 27,209 endpoints, -7.02 ns in all); hold -19.2 ps at
                       SS in shift (``rst_n`` into the core reset synchroniser, 1 endpoint), -14.7 at TT, -15.4 at FF
electrical   fail      slew over 0.25 ns at 43 pins at SS (worst 0.331 ns), 9 at TT and 8 at FF, in both modes
clocks       pass      16 of 16; latency 352 ps, skew 55 ps, port registers within 27 ps of the mean, clock slew
                       59.4 ps at TT against 60
sdc          pass      21 of 21
constrained  pass      19 of 19; 56,804 timed endpoints
exceptions   pass      3 of 3; 14 exceptions over 508 endpoints
rebuilt      n/a       no committed view is listed
levels       n/a       no hardened block
goals        open      936 bundles per 1,000 cycles against 990, on the pending list of that commit; the frozen
                       RTL measures 1,000 (run 10-release-rules); stall latency and restore pass
faults       n/a       no project fault is listed
record       error     runs/signoff.csv has no row yet; it is written by a whole run with ``--record``
===========  ========  ===========================================================================================

The setup misses are those that the finish stage reported; the ECO stage that would repair them on the extracted
wires did not run. The hold miss in the shift mode comes from the flow's repair, which reads the functional
constraints only. The slew misses are on nets that the extracted wires made slower than the global-route
estimate, with no repair after routing. The register files' timing and power rest on typical-only views, so
those figures are estimates.

The rtl check could not run on this machine. In the first run its Yosys read of the final netlist was killed
for memory (status -9, 21 GB) while three other sign-off runs shared the machine. Started again beside only the
timing run (about 6 GB), the read passed at 28 GB, and then the check's own Python process grew to 43 GB and
was killed for memory after 48 minutes::

    [23034.026810] Out of memory: Killed process 11488 (python3) total-vm:44319756kB, anon-rss:43157824kB

The check stays open as a tool limit in ``signoff/pending``. Gatesim (the bench on the final netlist) and equiv
(the final netlist proved equal to the synthesised one) passed, and no own check stands in for it yet.

Own checks
----------

Run on the final database:

- Floorplan targets (``scripts/check_floorplan.py`` of commit 6769b7b) on ``6_final.def``: 16 of 17 pass, with
  57.1% placed utilisation, aspect 1.601, 7.7% SLVT cells, pins on their sides, mirrored bundle pins, the M7
  band blocked and clear of every routed shape, and no signal shape above M7. The frozen-outline item fails as it
  must on this older outline. The check's DEF reader first stopped on the routed wires' TAPER keyword, which it
  had taken for a via; that was fixed in the same commit.
- Scan chains (``make scan-check scan-sim scan-sim-bad SCAN_DB=build/lcu/6_final.odb``): 16 chains of 868 or
  869 flops on ``core_clk`` and 212 on ``ring_clk``; the shift simulation pushed a pattern through every chain
  with no wrong bit, and with one scan input of chain 3 cut it fails on chain 3 as it should (12 minutes for the
  three).

- Hand-off views (``make -j3 THREADS=8 DROUTE_THREADS=11 ECO=0 views``, 4 minutes): the LEF abstract
  (136.512 x 216.000 um, 2,789 signal pins and 2 supply pins, no M7 obstruction between 45.504 and 91.008 um),
  Liberty models for SS, FF and TT (2,791 pins and 4,379 arcs by bit each), the func and shift SDC, the netlist
  and the SPEF copies; ``scripts/check_views.py`` passed all ten views.

Not run: the four-state reset check (unchanged RTL, passed in run 08-route) and the ECO stage.
