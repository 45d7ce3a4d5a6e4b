First clock tree of the full netlist
===================================

The run built the clock tree on the placement of ``01-first-placement``, read the constraints
again with the tree built, and repaired setup at SS and hold at SS and FF (10 ps margin). It
decided how the register files are clocked.

The register files' clock pins are taken off the clock net before the tree is built, since the
tree builder would otherwise give them a tree of their own. The first run hung each pair of
clock pins on the nearest leaf net. That leaf buffer already drove 22 flops, and the macro sat
at the end of a long wire::

    clkbuf_leaf_189_core_clk_regs/Y (BUFx8_ASAP7_75t_L)        379.68
    u_wblog.u_log1.u_macro/rclk   slew 182.37   wire 73.40     453.08

The log macro was thus clocked about 140 ps after the error recorder's flops, and the
decode path from the log to the recorder missed by 126 ps. The clock stage now gives every
macro a BUFx12f of its own, placed 1.5 um outside its pin edge and fed from the net one level
above the nearest leaf::

    clkbuf_macro/Y (BUFx12f_ASAP7_75t_L)                       374.73
    u_wblog.u_log1.u_macro/rclk   slew 47.05    wire 4.08      378.81

.. list-table:: Clock stage before and after the macro clock buffers (SS)
   :header-rows: 1

   * - Figure
     - Leaf net
     - Own buffer
   * - Setup WNS after repair
     - -125.6 ps
     - -51.3 ps
   * - Setup TNS after repair
     - -137.8 ns
     - -1.38 ns
   * - Failing endpoints
     - 3,228
     - 38
   * - Hold buffers (SS and FF met)
     - 8,103
     - 7,522
   * - Stage run time
     - 45 min
     - 36 min

Flops arrive at 351 to 375 ps (5% to 95%). The 3,242 registers on functional port paths lie
between 351 and 389 ps, against a mean of 363 ps. The remaining failures are the log-to-recorder
decode paths, which need a register stage in the RTL.

Two faults stay open. The tree builder places the clock gates on an early tree (their clock
pins at about 200 ps), so a clock-gate enable gets about 160 ps less than a flop: the skid
FIFO's gate enables in ``u_ingress`` read -154.6 ps before repair. About 5,100 of the hold
buffers drive scan inputs, where a chain steps between gated and ungated branches. Both show in
the cell count (79,514 cells, 57.7% utilisation after the tree).
