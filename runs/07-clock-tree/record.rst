Clock tree of the committed RTL
===============================

The run took the RTL of commit 6094621 (credit pulses, correction pulses and decode-error causes registered)
through ``make place`` and ``make cts`` at eight threads: synthesis, floorplan, placement, then the clock tree,
the register-file clock pins, repair of setup and of hold at SS and FF, all on placement parasitics. The
register files are timed by their typical-only view with a 10% derate, so every figure is an estimate.

Placement
---------

::

    cells            95864        utilisation_pct  52.9
    corner ss   wns_setup_ps 0.5    tns_setup_ps 0.0   wns_hold_ps 8.1
    corner ff   wns_setup_ps 270.4  tns_setup_ps 0.0   wns_hold_ps -0.2   (ideal clocks)

The three register stages of commit 6094621 removed the recorder and credit paths of run 03-placement, and
placement met setup. The stall register kept 13.1 ps, still short of the 60 ps kept for the ECO term. Its
worst path now starts at the log's unread bits and runs through the end-of-pass detection and the log-free
forecast into ``u_ctrl.lead_stall``.

Two faults of the tree step
---------------------------

Two trial trees on the placement of the previous netlist showed two faults of the flow, both fixed before
this run:

- The flow timed ``scan_en`` at the functional period into every scan flop and clock gate, and repair chased
  it (-181 ps at the gates' SE pins). Sign-off holds it at 0 in func and times it at 10 ns in shift, so the
  flow now keeps its hold checks only.
- The register files were hung on leaves of the clock gates' own branch, 110 to 150 ps before the flops,
  which cost 150 ps of setup on the store-buffer write data. Only leaves that clock flops are candidates now,
  and the nine register files are clocked at 402 to 410 ps against a register mean of 389 ps (SS).

Clock gates
-----------

The tree reaches the 53 clock gates at 197 to 313 ps and the flops at about 400 ps, because a gate that
clocks a 128-bit group needs two buffer levels below it. Enables that follow the pop decision (the skid
FIFO entries and the last-popped register) lose that much of the cycle: the worst gate enable missed setup
by 166 ps before repair. A trial that cloned each gate for every 16 flops moved the gates only to 254 to
346 ps, because the tree builder keeps them near the root, and was not adopted. Repair after the tree
closed these paths here; an RTL form of the skid FIFO enable that does not follow the pop (the entry at the
write pointer is loaded whenever a bundle is accepted) passes all twelve bench runs and is kept for a later
change if routing needs it.

Result
------

::

    core_clk   latency 178 to 411 ps (SS), register mean 389 ps; port registers 358.7 to 411.1 ps
    repair     1,110 resized, 54 buffers; hold: 6,198 hold buffers for 6,124 endpoints

    corner ss   wns_setup_ps -0.2   tns_setup_ps -0.5   wns_hold_ps 10.1
    corner ff   wns_setup_ps 260.2  tns_setup_ps 0.0    wns_hold_ps 8.9

    cells            104139       utilisation_pct  56.6
    cells_L           35653 (34.2%)
    cells_R           62304 (59.8%)
    cells_SL           6182 (5.9%)

The spread of register latency (233 ps) comes from the gated branches, which the tree builder balances
coarsely against the free one; it costs hold buffers but no setup here. The stage took 30 minutes.
