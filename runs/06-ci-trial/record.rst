Trial of make ci from a fresh clone
===================================

``.ci/run`` ran on commit 604447b in a fresh clone with an empty home folder, as CI runs it. It took 36 minutes
(the function checks beside synthesis and placement; mutants alone took 16 minutes). The closing lines::

    check_scan: 16 chains, lengths 867 868 868 868 868 867 868 868 868 868 867 868 868 868 868 212
    check_scan: PASS
    SIGNOFF PARTIAL lcu (not signed off): 5 passed; not run: gatesim, size, ...
    ci: function: pass
    ci: reset-xcheck: pass
    ci: reset-xcheck-bad: pass
    ci: synth: pass
    ci: global-place: pass
    ci: scan-check: pass
    6 passed, 0 failed

The gate and the floorplan check of the globally placed database read::

    PASS  check_setup      0
    PASS  macros           0  9 macros
    PASS  placement        0  legal
    PASS  supply_pins      0
    PASS  grid_VDD         0  connected
    PASS  grid_VSS         0  connected
    PASS  outline aspect           core 132.19 x 211.68 um, north-south / east-west = 1.601
    PASS  outline utilisation      synthesised cells and macros fill 46.1% of the core
    PASS  placed utilisation       placed cells, taps and macros fill 52.9% of the core
    PASS  mirrored pins            1052 leading pins, 0 without a twin at the same height []
    PASS  band blockage            M7 blockage over x 45.50 to 91.01 um, full height
    check_floorplan: PASS (15 of 15 passed)

The early sign-off passed lock, placement (taps), exceptions, constrained and sdc. After the run the crossing
bounds were split by side (commit 7fdc417); the early sign-off and the gate were run again on that constraint
file and passed, and the early run no longer notes an unproved false path inside one clock. The synthesis in this
clone gave 83,415 cells, against 84,699 from the same inputs in run 03-placement.
