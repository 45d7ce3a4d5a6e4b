Run 21: the filter counters out of the memory path, and the flow for one pass
=============================================================================

The sign-off command's rtl check never finished on this machine (runs 11 to 20): its Yosys collected the filter's
counters into one memory and expanded it to a 13.2 GB netlist, and the command's reader was killed for memory at
49.0 GB. This run changes two array declarations in the RTL, after the freeze, for that reason alone; checks
the new RTL against the frozen RTL; runs the rtl check alone on both revisions; and prepares the flow for one
pass of ``make signoff``: the ingress leaf buffers placed at their sinks in the clock stage, the ECO revision's
routing, and the order of the sign-off steps. Figures of this run come from the build folder of run 20 (frozen
RTL) unless a step names another.

RTL change after freeze
-----------------------

``rtl/lcu_ldq.sv``: the 1,024 three-bit counters of the filter were one unpacked array,
``logic [2:0] filter_count [LINES]``, written from the 1,024 ``always_ff`` blocks of ``g_filter``. They are now one
packed vector, ``logic [LINES-1:0][2:0] filter_count``; no statement that reads or writes them changed. The
mutant-proof environment of the load queue (``flow/equiv/lcu_ldq_env.sv``) follows with a packed
``filter_view``.

Arrays collected into memories, listed by ``runs/21-rtl-memory/memories.tcl`` (read_slang, proc -norom, flatten,
memory_collect, and no mapping; written for this run), on the RTL of commit 0e16290 and on the new RTL (each in about 5 s at 0.26 GB):

.. list-table:: Arrays that Yosys collects into memories
   :header-rows: 1

   * - Array
     - Words x bits
     - Read / write ports, frozen RTL
     - Read / write ports, new RTL
   * - ``u_ldq.filter_count``
     - 1,024 x 3
     - 1,024 / 3,072
     - not a memory
   * - ``u_ldq.queue_order``
     - 8 x 9
     - 8 / 2
     - 8 / 2
   * - ``u_ldq.queue_load``
     - 8 x 52
     - 1 / 2
     - 1 / 2
   * - ``u_wblog.writer_entry``
     - 96 x 7
     - 2 / 2
     - 2 / 2
   * - ``u_stbuf.order_lanes``
     - 256 x 2
     - 1 / 1
     - 1 / 1
   * - ``u_cstate.parity``
     - 2 x 48
     - 2 / 2
     - not a memory

The other arrays have at most 256 words and two write ports, so their expansion stays small (at most 512
word-port pairs, against 3.1 million for the filter's counters). Four are left as written; ``u_cstate.parity``
changed for its names, as the next section says.

Equivalence with the frozen RTL
-------------------------------

A second declaration had the same kind of fault. The first rtl check below named the two parity words of
``u_cstate.parity`` (2 x 48 bits, written bit by bit) ``parity[1][k]`` in the RTL, while synthesis had widened
the array into one memory word and named the second bank's bits ``parity[0][48+k]``; the 96 flops found no
partner. That array is now a packed vector as well, ``logic [1:0][BANK_REGS-1:0] parity``, and both sides name its
bits ``parity[0]`` to ``parity[95]``.

Each changed module was proved equal to its frozen version (commit 0e16290) by the project's sequential miter
``flow/equiv/mutant_sec.tcl`` (gold: the frozen folder, gate: the new one; ABC's ``dprove`` from the zero state),
with the plain register file model ``tests/cases/rtl_change/fakeregfile_64x64.v`` read on both sides, so that the
two copies of the macro behave alike:

.. code-block:: text

   lcu_ldq, frozen against new:        Networks are equivalent.  (yosys 59 s, 2.4 GB; abc 6 s)
   lcu_cstate, frozen against new:     Networks are equivalent.  (yosys 13 s, 0.8 GB; abc 17 s)
   lcu_cstate, frozen against a copy
   that writes each parity bit
   inverted (~^write_data):            Output 0 of miter "cstate_bad" was asserted in frame 2.
                                       Networks are not equivalent.

The last line is the miter on a bad input, which it must fail. The mutant proofs (``make equiv-mutants
equiv-mutants-bad``) pass on the new load queue and environment: three proved equal, two failing with a
counterexample as expected, in 3 min 33 s at a peak of 2.5 GB. Both mutant patches of the filter apply to the new
RTL unchanged (their lines moved by two), and ``eco/device_close.patch`` applies with no fuzz (``make eco-rtl``).

Synthesis
---------

The synthesised netlist is not the same as the frozen one, so every later stage is built again by the pass.

.. list-table:: Synthesis, frozen against new RTL (same script and Yosys)
   :header-rows: 1

   * - Figure
     - Frozen RTL (run 20)
     - New RTL
   * - cells with the macros
     - 88,378
     - 93,106 (ceiling 94,000)
   * - flops
     - 14,286
     - 14,286
   * - buffers and ties
     - 7,914
     - 7,468
   * - logic cells
     - 80,455
     - 85,629
   * - area (Yosys, um2)
     - 13,702.9
     - 13,898.1
   * - SLVT share
     - 11.4%
     - 11.5%

The frozen RTL reached the counters' flops through Yosys's memory passes, the new RTL through its process and
flop passes, and ABC maps the result into 4,728 more cells (1.4% more area); which gates grew was not traced
further. The count stays under the specification's ceiling, with 894 cells to spare.
