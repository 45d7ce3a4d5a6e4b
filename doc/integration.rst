Lockstep Compare Unit Integration Notes
=======================================

1 Placement
-----------

The block ``lcu`` is hardened once and placed four times, one instance between the two cores of each lockstep
pair. Each instance faces the pair's leading core with its west edge, the trailing core with its east edge and L2
with its south edge. The ring, the alarm, the clocks, the resets and the scan ports leave on the north edge. Both
revisions, ``lcu`` and ``lcu_eco``, have the same outline, pins and abstract.

The block is placed in R0. A pair whose leading core lies to the east takes the block in MY, which swaps the west
and east edges and keeps the bundle bits of the two edges at equal heights. Other orientations would turn the L2
pins away from the south and are not used.

The planned core is 113.2 um wide and 181.2 um tall (Lockstep Compare Unit Specification, section 15.1), and the
die adds 2.16 um on each side, 117.5 um by 185.5 um. The die outline of the final abstract is
to be filled from run N.

2 Pins and Edges
----------------

The pin groups and their counts are listed in the Lockstep Compare Unit Interface, section 1. The table gives the
pin layers of each edge.

=====  =====================================================  =============================
Edge   Groups                                                 Layers
=====  =====================================================  =============================
west   leading core, bundle in, stall, read return, restore    M6 for inputs, M4 for outputs
east   trailing core, same groups                             M6 for inputs, M4 for outputs
south  load release, store release, credits, read return      M5
north  ring, alarm, clocks, resets, scan and test             M5
=====  =====================================================  =============================

Bit i of ``lead_rb_data`` and bit i of ``trail_rb_data`` are at the same height, and so are the matching output
bits, so the top routes both cores' buses straight into the block at equal heights. The pin coordinates are those
of the LEF abstract. Every port is registered inside the block, and the port budgets of the Specification, section
16.3, split each cycle between the block and the top.

3 The M7 Band
-------------

The top level reserves a third of the M7 tracks for the pair's L2 buses, which cross over the block between the
two cores. The block leaves a band of M7 free for them, and the abstract carries no M7 shape there. M7 runs
north-south in ASAP7, so the band suits the top's buses directly.

The band covers the middle third of the die width at full height, with both ends on the 64 nm M7 grid. At the
planned outline it runs from x = 39.2 um to x = 78.3 um of the die, which gives the top 612 of the 1,836 M7 tracks
over the block. The band's coordinates in the final abstract are to be filled from run N. South pins inside the
band are on M5. No power via of the block crosses the band, and the block's M7 power straps stand only in the west
and east thirds.

4 Power
-------

The block's supply pins VDD and VSS are M9 straps 1.6 um wide at a pitch of 17.28 um, and M8 and M9 carry only
power. The top connects to them from its bumps or its own grid above the block. Each SRAM is budgeted at 2 mW,
which is 18 mW for the nine macros of one instance. The power of the standard cells at the sustained workload is
to be filled from run N.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. The drop of the
top's grid up to the block's M9 pins and the block's own drop from those pins must together stay within 3%. The
block's own drop is to be filled from run N, and the top's share is 3% less that figure.

5 Clocks, Resets and Test
-------------------------

``core_clk`` runs at 850 MHz and ``ring_clk`` at 200 MHz, asynchronous to each other. Both run at 100 MHz in scan
shift. The clock latency of the block's tree, which the top balances against its own registers, is given by the
block's timing model and is to be filled from run N.

``rst_n`` and ``ring_rst_n`` may be asserted asynchronously and are synchronized inside the block. At power-up
``ring_rst_n`` must act before ``rst_n`` is released, and every core-domain reset lasts at least four ``ring_clk``
cycles (Interface, section 9). The L2 ends of the credit links must be reset by the same ``rst_n``. The ring is a
daisy chain from ``ring_out`` of one node to ``ring_in`` of the next. Its budget gives 2.5 ns of the 5 ns ring
cycle to each side of the block edge, so the top times a path between two instances from their timing models.

Each instance has 16 scan chains, ``scan_in[k]`` to ``scan_out[k]``, with the pins of a chain side by side on the
north edge. Chains 0 to 14 are on ``core_clk`` and chain 15 is on ``ring_clk``. ``scan_en`` and ``test_mode`` are
held low in functional operation.

``alarm_p`` and ``alarm_n`` are routed as a pair to the die's alarm collector, which must treat both 0,0 and 1,1
as a fault of the alarm path (Interface, section 6).

6 Connection Rules
------------------

The rules that the logic around the block must follow are given in the Lockstep Compare Unit Interface, section 9.
The table says where the top level checks each of them.

============================================================  ==============================================
Rule                                                          Checked in
============================================================  ==============================================
``rst_n`` low for at least four ``ring_clk`` cycles           reset controller of the die
``rst_n`` released after ``ring_rst_n`` has acted             reset controller of the die
L2 credit ends reset by the block's ``rst_n``                 top netlist
no credit pulse before R0, at most 16 credits per link        L2 configuration and the top's testbench
stores applied in release order, link 0 first                 L2 design
every accepted load returned once                             L2 design
``ring_node_id`` tied off, unique on its ring                 top netlist
``scan_en`` and ``test_mode`` low in functional mode          top constraints
cores follow the skid, flush and restore rules                core integration and the top's testbench
============================================================  ==============================================

7 Hand-off Views
----------------

The Makefile builds the views below for each revision from a clean checkout. The table lists them.

=========  ========================================================================================
View       Contents
=========  ========================================================================================
GDS        layout of the block, with the nine macros as the kit's empty register-file cells
LEF        abstract with the pins, the obstructions and the free M7 band
Liberty    timing model for each of the SS, FF and typical corners, each written in its own session
netlist    final Verilog netlist with scan inserted
SPEF       parasitics for each corner
SDC        the block's constraints for the func and shift modes
=========  ========================================================================================

The register files of the kit have no layout, so the GDS holds empty cells in their place, and figures that rest
on their typical-only timing model are estimates. The make target and the file names of the views are
to be filled from run N. The sign-off status of each revision is to be filled from run N.
