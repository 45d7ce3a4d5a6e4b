First placement of the full netlist
===================================

The run took the RTL as it stood during integration (STAGGER = 1, 61,236 cells with the nine
macros, 13,015 flops, 23.1% SLVT after synthesis) through floorplan, power grid, scan swap,
timing-driven placement, spare placement, chain stitching and repair. It decided the macro
arrangement and the strap pitches. The layout is in ``layout.png`` (flops light blue, other
cells dark blue, macros grey, channels orange, the reserved M7 band green, spares red).

Floorplan
---------

The core came out at 121.824 x 194.400 um (north-south / east-west = 1.596) for 46.1% of
synthesised cells and macros. A first arrangement put the log and committed-state row in the
middle of the block. An analysis of the stub with that row gave 55.7 mV of static drop at the
log macros, because no power via may cross the M7 band and their current left sideways on M6.
The macros were moved to the west and east thirds, and the M7 to M9 straps were made denser.
The drop on the stub fell as the table shows.

.. list-table:: Static drop of the stub, VDD, 2 mW per macro
   :header-rows: 1

   * - Grid
     - Macros
     - Worst drop
   * - M5 4.32, M6 8.64, M7 8.64, M8/M9 17.28 um pitch
     - row in the middle third
     - 55.7 mV (8.0%)
   * - the same
     - west and east thirds
     - 27.1 mV (3.9%)
   * - M5 2.16, M6 4.32, M7 4.32, M8/M9 4.32 um pitch
     - west and east thirds
     - 5.9 mV (0.85%)

Placement
---------

Global placement ran timing-driven and routability-driven at a target density of 0.62. The
legalised result read::

    corner ss   wns_setup_ps -179.7   tns_setup_ps -52453.0
    corner ff   wns_hold_ps  -0.1     tns_hold_ps  -0.3

The worst path then ran from ``l2_rd_id[1]`` through ten levels of the outstanding-id lookup
to ``u_ldq.return_valid_reg``, which repair_timing resolved. After repair_design and
repair_timing the block read::

    corner ss   wns_setup_ps -16.2    tns_setup_ps -276.3
    utilisation_pct  52.6   cells 69801   SLVT 16.9%

The remaining paths all start at the log macros and end at the error recorder
(``u_wblog.u_log1.u_macro`` to ``u_recorder.first_error_fields[9]_reg``, 27 levels after the
macro's 240 ps clock-to-output: decode of the (80,72) word, double-error flag, recorder
capture). They meet the placement target of -59 ps, but leave nothing for the clock tree.

A global route of the placed database showed no overflow:

.. list-table:: Global route usage after placement
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Usage
     - 43.7%
     - 48.1%
     - 34.3%
     - 28.7%
     - 24.0%
     - 6.2%

Checks
------

``scripts/check_gate.py`` passed (no unconstrained endpoint, no constraint matching nothing,
legal macros, every supply pin connected), and ``scripts/check_floorplan.py`` passed all 15
items. ``signoff run --early`` passed lock, taps, exceptions and constrained, and failed sdc on
the scan ports, which the functional constraints time without a budget in the limits.

Not done in this run: clock tree, routing, sign-off of drop (the figures above rest on the
stub and on the typical-only macro views).
