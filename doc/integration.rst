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

The outline was fixed at RTL freeze: the core is 136.512 um wide and 218.160 um tall (Lockstep Compare Unit
Specification, section 15.1), and the die adds 2.16 um on each side, 140.832 um by 222.480 um. The abstract of
the base revision's final database (run 17-clock-slew, built again in run 19-rebuild, ``make views``) has that
outline, 2,789 signal pins and 2 supply pins. The ECO revision's abstract (run 19-rebuild, ``make eco-views``) has
the same outline, the same pins at the same places and the same M7 band; only its obstructions below M8 differ,
where the ECO's routing moved wires (388 M7 rectangles against 386, none in the band).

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
floorplan of run 03-placement it runs from x = 45.504 um to x = 91.008 um of the die, which gives the top 711 of
the 2,133 M7 tracks over the block. In the abstracts of both revisions (run 19-rebuild) the band runs from x = 46.912 um to x = 93.888 um of the die,
and the view check finds no M7 shape of the block inside it. South pins
inside the band are on M5. No power via of the block (V6 or V7) lies in the band, the block's M7 power straps stand
only in the west and east thirds, and its M8 and M9 straps cross above the band.

4 Power
-------

The block's supply pins VDD and VSS are full-height M9 straps 1.16 um wide, at a pitch of 4.32 um between two
straps of one net, and M8 and M9 carry only power. The top connects to them from its bumps or its own grid above
the block. Each SRAM is budgeted at 2 mW, which is 18 mW for the nine macros of one instance. The whole sign-off
run of the base revision's final database (run 23-restore-bound) gave 96.7 mW at the typical corner over the
bench's workload: 60.6 mW in the register files, 9.2 mW in the clock network and 1.4 mW of leakage. The register
files' share comes from their typical-only timing view, far above the 2 mW budget each, so the total is an
estimate; the standard cells drew about 36 mW of it.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. The block keeps
1.5% per rail for its own grid, from its M9 pins down, and the top keeps the other 1.5% for its grid up to those
pins (Lockstep Compare Unit Specification, section 15.5). The same sign-off run gave 0.78% on VDD (5.5 mV) and
0.60% on VSS, inside the block's share. Those figures also rest on the register files' typical-only view and are
estimates.

5 Clocks, Resets and Test
-------------------------

``core_clk`` runs at 850 MHz and ``ring_clk`` at 200 MHz, asynchronous to each other. Both run at 100 MHz in scan
shift. The clock latency of the block's tree, which the top balances against its own registers, is given by the
block's timing models. In the whole sign-off run of run 17-clock-slew the mean clock arrival at the block's
registers was 338 ps at SS, 248 ps at TT and 199 ps at FF on ``core_clk``, and 93, 68 and 54 ps on ``ring_clk``;
the skew between registers was 79 ps and the worst clock slew 48.6 ps at TT. The ECO revision keeps the same tree.

``rst_n`` and ``ring_rst_n`` may be asserted asynchronously and are synchronized inside the block. At power-up
``ring_rst_n`` is held low for at least three ``ring_clk`` cycles before ``rst_n`` is released, and every
core-domain reset lasts at least four ``ring_clk`` cycles (Lockstep Compare Unit Interface, section 9). The L2
ends of the credit links must be reset by the same ``rst_n``. The ring is a daisy chain from ``ring_out`` of one
node to ``ring_in`` of the next. Its budget gives 2.5 ns of the 5 ns ring cycle to each side of the block edge, so
the top times a path between two instances from their timing models.

Each instance has 16 scan chains, ``scan_in[k]`` to ``scan_out[k]``, with the pins of a chain side by side on the
north edge. Chains 0 to 14 are on ``core_clk`` and chain 15 is on ``ring_clk``. ``scan_en`` and ``test_mode`` are
held low in functional operation.

``alarm_p`` and ``alarm_n`` are routed as a pair to the die's alarm collector, which must treat both 0,0 and 1,1
as a fault of the alarm path (Interface, section 6).

6 Connection Rules
------------------

The rules that the logic around the block must follow are given in the Lockstep Compare Unit Interface, section 9.
The table says where the top level checks each of them.

==============================================================  ========================================
Rule                                                            Checked in
==============================================================  ========================================
``rst_n`` low for at least four ``ring_clk`` cycles             reset controller of the die
``rst_n`` released after three ``ring_clk`` cycles of reset     reset controller of the die
L2 credit ends reset by the block's ``rst_n``                   top netlist
both cores reset with the block's core domain, never without    reset controller of the die
no credit pulse before R0, at most 16 credits per link          L2 configuration and the top's testbench
accesses ordered by their cycle at the L2 pins, link 0 first    L2 design
every accepted load returned once                               L2 design
load data at the cores within 2^31 cycles of its bundle         L2 design and core integration
``ring_node_id`` tied off, unique on its ring                   top netlist
``scan_en`` and ``test_mode`` low in functional mode            top constraints
cores follow the skid, flush, load, id and restart rules        core integration and the top's testbench
==============================================================  ========================================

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
on their typical-only timing model are estimates. ``make gds`` builds the GDS from the finished database, and
``make views`` writes the other views into ``build/lcu/views`` and checks them against the netlist's ports, the
M7 band and each other (``scripts/check_views.py``).

The LEF abstract leaves the M7 band free of obstructions, so the top level can route over it. Each Liberty model
is written without the ports' driving cells, because write_timing_model counts a driving cell into every arc of
its port, and with only its own corner loaded, because the fast model otherwise takes the slow clock-to-output.
The models hold the func mode, with ``scan_en`` and ``test_mode`` at 0, so those two ports have no arcs, and no
model of the shift mode is written. The kit has one extraction model, so the SPEF of every corner is the same
extraction. The ECO revision's views are written by the same rules into ``build/lcu_eco/views``
(``make eco-views``, run by ``make signoff``).

8 Revisions
-----------

Two revisions of the block are delivered, because the device-store change awaits the customer's approval of the
revised safety concept. The base revision ``lcu`` is built from the frozen RTL by ``make``. The ECO revision
``lcu_eco`` is the routed database of ``lcu`` after an ECO script, with its RTL change applied by ``make eco-rtl``
as patches from ``eco/`` to a copy of the RTL under ``build/eco/``. The table lists what differs between them at the
top level.

======================  ===================================  ==============================================
Item                    ``lcu``                              ``lcu_eco``
======================  ===================================  ==============================================
outline, pins, M7 band  sections 1 to 3                      the same, outline and pins held by sign-off
clock tree              as built                             the same, new flops on existing leaves
scan chains             16 (section 5)                       the same, new flops in existing chains
cells                   as routed                            at most 250 added or moved
function                Specification, sections 1 to 13      device stores close their interval
                                                             (Specification, section 14)
RTL                     ``rtl/``                             ``build/eco/rtl/``, the patched copy
synthesised netlist     ``build/lcu/1_synth.v``              the base netlist with the edit's gates
                                                             (``make eco-synth``); the patched RTL is
                                                             proved against the final netlist by the
                                                             sign-off rtl check
testbench vectors       ``tests/cases/``                     ``tests/cases/eco/`` for runs that differ,
                                                             ``tests/cases/`` for the others
design file             ``design.json``                      ``eco/design.json``
sign-off configuration  ``signoff/lcu.toml``                 ``signoff/lcu_eco.toml``, the same limits
build folder            ``build/lcu/``                       ``build/lcu_eco/``
======================  ===================================  ==============================================

The connection rules of section 6 and the port budgets hold for both revisions. Because the ports and the abstract
are the same, the top level takes either revision by swapping the netlist, the timing models and the GDS. The
timing models of each revision come from its own database, and the top is timed with those of the revision that it
takes. A top-level testbench that checks the L2 pins cycle by cycle needs the expected values of its revision,
because device stores reach L2 earlier in ``lcu_eco``.
