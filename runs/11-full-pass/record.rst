First full pass of the previous RTL
===================================

The build cache of runs 07 and 08 was lost, so the pass was rebuilt from synthesis on the RTL of commit
6094621 with the flow scripts of commit fa347e6, every stage at eight threads. Synthesis, placement and the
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

The wider margins on M2 and M3 cut the violations of the first two passes by 9% and 22% and the first pass's
time by a tenth, but the kinds are the same, and the router converges slowly.
