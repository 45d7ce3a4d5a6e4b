Placement of the committed RTL
==============================

The run took the RTL of commit 90470b0 (STAGGER = 1, live bits in the log, the 1024-line load filter, the
eight-entry deferred-load queue) through ``make synth`` and ``make place``: synthesis, floorplan, power grid,
scan swap, timing-driven global placement, spare placement, chain stitching, detailed placement and
repair. Clocks are ideal and parasitics are placement estimates. The register files are timed by their
typical-only view with a 10% derate, so every figure here is an estimate. The picture is
``layout.png`` (flops light blue, other cells dark blue, macros grey, the reserved M7 band green, spares red).

Synthesis
---------

::

    Cells of build/lcu/1_synth.v at STAGGER = 1
    Total, macros included          84699
    Flops                           13217
    Buffers and ties                 8947
    SLVT share 11.9% against a limit of 35%

The log live bits, the last-writer table, the bank-balanced apply search and the 1024-line filter added
about 27,000 cells to the first synthesis (``00-first-synthesis``). Flops by unit: ``u_ldq`` 3,742 (filter,
load tables, deferred queue), ``u_ingress`` 3,621 (ingress registers and skid FIFO), ``u_wblog`` 2,661,
``u_stbuf`` 857, ``u_cstate`` 646, ``u_stagger`` 641. The block is about 1.8 times the planned 47,000 cells,
below the ceiling of 94,000.

A second synthesis of the same inputs (same stage hash, in a fresh clone for the CI trial) gave 83,415 cells with
the macros and 12.6% SLVT, so the ABC step does not repeat exactly here; the cause has not been looked for.

Floorplan and placement
-----------------------

::

    core_width_um     132.192
    core_height_um    211.680
    aspect            1.601
    utilisation_pct   46.1        (floorplan)
    utilisation_pct   53.0        (after placement and repair)
    cells            96051        (taps, spares and repair buffers included)

Timing at SS, before and after repair_timing::

    0*    |  -359.056 | -1743.8 | -321204.2 | 3804 | u_ldq.return_valid_reg/D
    final |   -43.145 |  -485.3 |   -1237.9 |  148 | u_recorder.corrected_count\[0\]_reg/D

    corner ss   wns_setup_ps -44.4   tns_setup_ps -1317.8   wns_hold_ps 8.1
    corner ff   wns_setup_ps 243.4   tns_setup_ps 0.0       wns_hold_ps -0.1

The placed setup slack meets the placement target of -59 ps (5% of the period).

Worst paths
-----------

The worst path starts at a log macro and ends at the error recorder: 240 ps of macro read, the (80,72)
syndrome, the correction count of up to six words in one cycle and the saturating add into
``u_recorder.corrected_count``. The fix is a register stage on the correction count ahead of the add, which
moves the counter by one cycle (a model change as well).

The stall register's worst path runs from the load credit input ``l2_credit_ld[1]`` (590 ps input delay)
through the credit room terms into ``u_ctrl.lead_stall``::

    590.0  590.0 ^ input external delay
    ...
     30.1 1113.5 v _140247_/Y (AO221x1_ASAP7_75t_SL)
          1117.4   data required time
             3.9   slack (MET)

It meets timing but leaves 3.9 ps of the 60 ps that the plan keeps in the base revision for the ECO's term.
The fix is to register the credit pulses at the pins before they reach the counters, which delays each
credit by one cycle (a model change). The store double-bit-error alarm path into the stall register,
which an earlier estimate had 283 ps short, did not show among the failing paths here.

Not run: clock tree, routing, extraction, sign-off timing. Hold at FF reads -0.1 ps with ideal clocks and is
left to the clock stage.
