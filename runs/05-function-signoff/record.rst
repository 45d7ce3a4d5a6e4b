Sign-off of the function checks
===============================

The run was ``signoff run signoff/lcu.toml --only lock,design,bench,coverage,mutants`` on commit 92551aa (RTL of
90470b0, twelve bench runs). It is the function part that CI repeats on every landing. The sign-off tool's
lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  bench        16 of 16 items passed, 66 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 970 s
    figures: bench_bundles_per_kcycle=936 bench_stall_latency_cycles=4 bench_restore_cycles=53
    SIGNOFF PARTIAL lcu (not signed off): 5 passed

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - bench_bundles_per_kcycle (workload run)
     - 936
     - at least 990 (open)
   * - bench_max_stall_latency_cycles
     - 4
     - at most 5
   * - bench_max_restore_cycles (rollback run)
     - 56
     - at most 72
   * - lines_percent, branches_percent
     - 99.7, 99.7
     - at least 90
   * - mutants_percent, control_mutants_percent
     - 96.7, 90.0
     - at least 85, 70

The goal on the rate fails and is listed in ``signoff/pending``; with ``--only`` the goals check itself is not
run, which is why the verdict reads PARTIAL and not OPEN.

Three mutants survived and need better tests:

- survivor 24: an address bit of the filter counter write in ``u_ldq`` inverted; the clear in INIT hides it.
- survivor 94: ``u_ctrl.second_flag`` stuck at 0 in the first-mismatch term; it changes only the recorder's code
  for a second mismatch, which is never the first error after a reset in the present runs.
- survivor 106: the saturation hold of a filter counter stuck at 1; only one filter line saturates in the runs.

The tool's equivalence and spread analyses of the survivors did not finish in 15 minutes, so the survivors were
not tried for equivalence. Uncovered: ``rtl/lcu_recorder.sv`` lines 77 and 78, the saturation of a recorder
counter, which no run of a few thousand cycles reaches.
