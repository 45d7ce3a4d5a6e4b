Run 12: pre-route wire model against extracted wires
====================================================

Run 11 lost setup slack at every step from placement to extraction. On the same routed database
(RTL of commit 6094621, flow of commit fa347e6) the placement estimate gave -16.2 ps, the global-route
estimate -32.5 ps and the extracted wires -52.7 ps, with 428 endpoints failing by 7.0 ns in all. Repair at
placement and after the clock tree therefore worked against wires that were too light, and the last 20 ps
appeared only after detailed routing, where the flow could no longer move cells.

scripts/wire_calibration.tcl reads a routed database and its SPEF, takes every 25th net with a load
(3,936 nets), and compares the wire capacitance and the setup slack at SS of three parasitic sources:
the extraction, the placement estimate and the global-route estimate on the stored route guides. It was run
three times on run 11's final database, at four and then two threads.

Capacitance was off in opposite directions. The placement estimate was 10.8% light and the global-route
estimate 7.8% heavy, so capacitance was set first from the ratios. With capacitance matched, slack was still
optimistic, so the remaining error is resistance (vias and the detours on M2 and M3 that the estimates do
not see). The resistance factor was then read off the slack.

.. code-block:: text

   model                  wire_cap_fF    wns_ps     tns_ps
   extracted                  5473.0     -52.7    -7033.0
   placement x1.0             4938.6     -16.2      -69.3
   global_route x1.0          5933.4     -32.5     -380.8
   placement r1.0 c1.11       5476.0     -39.0    -1557.0
   global_route r1.0 c0.92    5458.7     -13.3      -72.1
   placement r1.3 c1.11       5476.0     -50.5    -5688.9
   global_route r1.3 c0.92    5458.7     -26.5     -413.8
   placement r1.55 c1.11      5476.0     -85.5   -22300.5
   global_route r1.55 c0.92   5458.7     -50.6    -5836.7

The flow now estimates signal wires at 1.30 times the platform's resistance and 1.11 times its capacitance
at placement and clock-tree repair, and at 1.55 times the resistance and 0.92 times the capacitance of each
layer from M2 to M7 at global route. Both then give the extracted wire capacitance within 0.3% and setup
within 2 ps of the extracted worst slack on this database. TNS stays lighter than extracted (-5.7 and
-5.8 ns against -7.0 ns), so the factors are not raised further. Clock nets keep the platform's M5 values,
because run 11's tree met its skew and latency.

The fit rests on one database of the RTL before the freeze. It is checked again on the first routed
database of the frozen RTL (run 13), where the same script gives the new factors' error.

Two further changes went into the same flow commit, from the same run's sign-off results.

.. list-table:: Changes from run 11's sign-off results
   :header-rows: 1

   * - Miss in run 11
     - Cause
     - Change
   * - slew over 250 ps at 43 pins
     - long nets whose wire resistance the estimates missed (the same pins miss at FF)
     - repair to 220 ps before routing, and slew repair to 240 ps in the ECO stage on extracted wires
   * - stall loop margin 53.6 ps against 60
     - repair saw the 60 ps reserve only from global route on
     - the reserve is applied from timing-driven global placement on, in every repair step
   * - hold -19.2 ps in shift on rst_n
     - the flow repaired hold with the functional constraints only, where that input has no hold check
     - the ECO stage runs a second pass with the shift-mode constraints, which repairs hold only

Not run: the calibration was not repeated at FF, and the clock-net estimate was not fitted.
