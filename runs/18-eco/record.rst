Run 18: the functional ECO on the routed database of run 17
===========================================================

The ECO revision's change (Lockstep Compare Unit Specification, section 14: a store with the device-memory
attribute that compares clean closes the checkpoint at once) made on run 17's final database
(``build/lcu/6_final.odb``, flow of commit 2160ba1) by ``make THREADS=8 DROUTE_THREADS=11 eco-gds``, flow of
commits 0308f02 and 6249db5.

The change
----------

The RTL patch ``eco/device_close.patch`` adds one registered term, ``device_close``, to the close request of the
controller: it is set by a head store with the device bit whose compare is clean, and cleared as the patch says.
The ECO netlist is the base netlist with eight gates and one flop added on the hook nets (``make eco-synth``).

Edit of the frozen database (``flow/lcu/eco_device.tcl``, stage ``5_3_device``)
-------------------------------------------------------------------------------

.. code-block:: text

   eco_device: before, setup slack into u_ctrl.lead_stall_reg 114.4 ps
   eco_device: u_ctrl.pop tapped on net30465, 21.3 um from the spares
   eco_device: u_ctrl.fix tapped on u_ctrl.fix, 12.3 um from the spares
   eco_device: u_ctrl.rollback tapped on net31207, 7.5 um from the spares
   eco_device: u_ctrl.reset tapped on net31931, 9.4 um from the spares
   eco_device: u_ctrl.head_st_en\[0\] tapped on net33025, 9.0 um from the spares
   eco_device: head_st_attr\[0\] tapped on head_st_attr\[0\], 59.4 um from the spares
   eco_device: u_ctrl.head_st_en\[1\] tapped on net44501, 9.6 um from the spares
   eco_device: head_st_attr\[1\] tapped on head_st_attr\[1\], 142.9 um from the spares
   eco_device: 14 spare gates and 6 spare flops in group ctrl
   eco_device: spare_ff_ctrl_1 takes device_close, clock clknet_leaf_159_core_clk_regs, scan in net46455,
               scan out to spare_ff_ctrl_2/SI
   eco_device: 8 gates and 1 flop rewired, 0 cells added, 0 moved, 22 nets to route
   eco_device: wires of 110321 nets removed, 22 of them touched by the edit
   eco_device: spare_ff_ctrl_1 kept its clock, scan enable and scan neighbours

Cells added 0, cells moved 0 (``reports/eco_device_cells.rpt``): the rule is built from spare gates
(``spare_g_ctrl_ao22x1_0``, two INVx1, three NAND2x1, one NOR2x1, one OAI21x1) and the spare flop
``spare_ff_ctrl_1``, which was already a leaf of the clock tree and a link of its scan chain. Every wire was
removed and the block routed again from its guides, since the router's incremental mode stopped on an untouched
pin in run 17 (DRT-1231). Detailed routing converged to no violation in 2 h 24 min at eleven threads, peak
41.9 GB (30,367, 4,425, 3,150, 113, 8, 0 violations; run 17: 30,468, 4,452, 3,217, 68, 8, 8, 0). The whole
stage took 2 h 36 min.

Threshold swaps after the edit (``flow/lcu/eco.tcl``, stage ``5_3_eco``)
------------------------------------------------------------------------

The new route moved wires across the block. On extracted wires the edited database missed setup at SS by
4.0 ps at one endpoint (``u_wblog.bank_count[2]_reg`` to ``u_wblog.m_live[0]_reg``, away from the edit), and the
tap of ``head_st_attr[1]``, a 143 um branch on the output of ``_097089_`` (OA21x2, RVT), gave 318 ps of slew at
``spare_g_ctrl_ao22x1_0/B2`` against 250 (four pins of that net over; a probe session with the driver's LVT
flavour gave 265 ps, with SLVT 234 ps). The sign-off command's timing check on that database read the same
figures (-4.044 ps; 318.3 ps). The base revision's swap script then ran unchanged on the ECO database: 1 SLVT
swap for slew (``_097089_``), 10 setup swaps in one round, no hold swap in either mode, no cell added or moved.

.. list-table:: Run 18, flow extraction, functional mode
   :header-rows: 1

   * - Figure
     - Base (run 17 final)
     - Edited and routed again
     - After the swaps (final)
   * - setup WNS at SS
     - -0.4 ps (flow session; sign-off +0.4)
     - -4.0 ps, 1 endpoint
     - +5.2 ps
   * - hold WNS at SS / FF
     - +12.7 / +2.4 ps
     - +6.6 / +1.8 ps
     - +6.6 / +1.8 ps
   * - stall loop into ``u_ctrl.lead_stall_reg``
     - 114.4 ps
     - 109.4 ps
     - 109.4 ps
   * - path through the new close request
     - (no such path)
     - 178.4 ps (``u_ldq.queue_valid[0]_reg`` to ``u_stbuf.g_lane[1].closing_alloc[1]_reg``)
     -
   * - path into ``spare_ff_ctrl_1`` (device_close)
     - (spare)
     - 285.3 ps
     -
   * - cells, utilisation, SLVT
     - 114,323, 58.0%, 6.5%
     - 114,323, 58.0%, 6.5%
     - 114,323, 58.0%, 6.5%

The stall loop with the new term keeps 109.4 ps on extracted wires; its worst path still runs from the write-back
log (``u_wblog.unread[77]_reg``), and the new term enters the loop from the registered ``device_close``. The
"before" column's hold figure at SS comes from the edit's session, which reads the SDC before the parasitics, as
the base revision's figures of the finish stage do not; sign-off's figures are the ones in the table below.

Own checks on the ECO database
------------------------------

On the edited and routed database (``5_3_device``, before the swaps, which change no connection):
``make signoff-own-eco`` passed: four-state reset check of the patched RTL (``make eco-xcheck``, 17 control and
29 data outputs known from cycle 7), ``make eco-rtl-equiv`` (14,287 registers) and its failing case
(``u_ctrl.device_close_reg.D``), floorplan 17 of 17, scan chains, and shift simulation through all 16 chains.
The same scan and floorplan checks on the final database and ``make views BUILD_DIR=build/lcu_eco`` ran beside
the sign-off run; see below.

Sign-off command on the final database
--------------------------------------

``signoff run signoff/lcu_eco.toml --record -j 13`` from commit 6249db5 with the ``lcu_eco:rtl`` pending row.
A first attempt with ``--release --record`` was refused by the command (a release compares with the record, which
must be written in a run of its own).
It ran 71 minutes and ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  slack, electrical, clocks, drc, lvs, ir, routing, gatesim, crossings, bench, coverage, mutants, goals
   OPEN  rtl          0 of 1 items passed
   SIGNOFF OPEN lcu_eco (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels,
   faults, record
   figures: setup_slack_ns=0.005227 hold_slack_ns=0.001765 power_mw=95.437 eco_cells_changed=0

Every check that judges the design passes: the edit is equal to the ECO netlist (equiv), the clock tree, ports,
pins, pin order and outline are as frozen from run 17's database, cells added plus moved is 0 of 250, setup
+5.2 ps at SS and hold +1.8 ps at FF. The rtl check stays open under its 'tool:' row (``lcu_eco:rtl``), so the
ECO revision is not signed off. Figures are in ``runs/signoff.csv``.

Not done in this run: ``make views BUILD_DIR=build/lcu_eco`` was started beside the sign-off run and stopped,
because with that folder it rebuilt the base flow's stages from synthesis there (its final database has no rule
of its own in the views' Makefile); the ECO netlist was rebuilt by ``make eco-synth`` afterwards. The ECO
revision's hand-off views are therefore not built, and ``make signoff-eco`` has the same fault. Release 1.0
(``signoff run --release``) was not run on either configuration.
