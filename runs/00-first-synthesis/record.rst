First synthesis and the choice of STAGGER
=========================================

The run synthesised the first complete RTL (before the log live bits, the 1024-line filter and the
eight-entry deferred-load queue went in) with ``make synth`` at STAGGER = 2, and from run-time copies of
the package at 1 and 3. It decided STAGGER.

.. list-table:: Synthesised size by STAGGER (SS Liberty, platform ABC delay script)
   :header-rows: 1

   * - STAGGER
     - Cells with macros
     - Flops
     - Buffers and ties
     - SLVT share
   * - 1
     - 57,170
     - 11,772
     - 5,009
     - 19.5%
   * - 2
     - 60,306
     - 12,824
     - 5,689
     - 24.6%
   * - 3
     - 62,938
     - 13,876
     - 5,966
     - 22.6%

Each cycle of stagger moves about 2,900 cells (1,052 flops of bundle, read return and restore stream),
against the plan's estimate of 2,000 to 2,100. The plan's estimate of about 40,000 cells left out the
four-entry skid FIFO (2,304 flops), the load filter and the order FIFO. All three values lie above the
planned 47,000, and STAGGER = 1 lies nearest, so the package sets STAGGER = 1.

With yosys's default ABC script the ideal-clock setup slack at SS was -324 ps (filter counters behind the
store-release decode, recorder counters, controller alarm and state). The platform's ABC delay script gave
+75.5 ps for 6% more cells and was adopted.

Not run here: scan, placement. The counts are of cells only; the plan's figures are estimates.
