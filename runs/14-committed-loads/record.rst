Run 14: loads of committed bundles at a rollback
================================================

Review row F4 (with S4) is a high-severity fault of the frozen RTL. A load of a committed bundle that is
still in the deferred-load queue or outstanding at L2 when a rollback happens is discarded or made stale,
and the cores resume after that bundle, so its destination never receives the data. A committed device load
is lost alike, and a device read must never be repeated. This run tried to settle the rule before any RTL.

Rule tried
----------

Two directions were open. Holding a commit back until the interval's loads have returned was rejected on its
structure without a model run, because a load deferred behind a store of its own interval waits for that
interval's commit, and every device load waits for its own commit, so both would deadlock. It would also add an
input to the stall loop.

The other direction keeps the loads of committed bundles through the rollback and makes stale only those of
discarded bundles. Two 256-bit tables beside the outstanding-id table (open and closing) tell which
outstanding ids are uncommitted, the deferred-load entries already carry open and committed flags, and in
the ROLLBACK cycle the returns of uncommitted ids are dropped. It adds nothing to the stall loop, since the
stall forecast is already forced high in the ROLLBACK cycle, and costs about 516 flops and two 256-to-1
selections. study.patch holds the reference model, message model and document changes against commit
6ff75c4 (generated with git diff; vectors left out).

Results of the model
--------------------

.. list-table:: Reference model at STAGGER = 1, with the rule
   :header-rows: 1

   * - Figure
     - Result
   * - sustained workload, cycles 800 to 2,799
     - 1,000 bundles per 1,000 cycles
   * - sustained workload, cycles 10,000 to 19,999
     - 996, as without the rule (no rollback in that run)
   * - worst restore, worst stall latency
     - 56 cycles, 4 cycles
   * - directed runs: committed load at L2, in the deferred queue, committed device load
     - pass, each core receives each committed load's data once and no device read reaches L2 twice; the
       model without the rule fails all three

.. list-table:: Message model (rumur, three threads)
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - lcu_msgs with the rule
     - 526,109
     - 227 s
     - no error
   * - lcu_msgs with three load ids (lane 1 and device stores left out)
     - 339,794
     - 142 s
     - no error, the three-load collision reached 48 times
   * - lcu_msgs without the rule
     - 1,687
     - 1 s
     - fails: a load of a committed bundle made stale

Review
------

Before any RTL, the rule was worked through concrete cases by a review that had no part in it (design
review section 7). Restore timing, the stall loop, credits, device loads and the edge cases of fix and commit
gave no failing case. It found three faults in what the rule asks of the cores: a PC cannot name the bundle
that a core resumes at (K1), the documents do not say how a load's data reaches the committed state, since the
log takes only bundle writebacks and a load field names no register, so one cycle of L2 latency decides whether
a register keeps the data (K2), and a younger committed writeback to the load's register is not ordered against
the kept data (K3).

Decision
--------

K2 is a gap in the core interface, not in the block. Until that interface says how load data becomes committed
state, no rule of the block can keep committed loads correctly, so the rule did not go into the specification or
the RTL, and the frozen RTL stays. F4 and the second half of S4 remain open high-severity faults, listed in the
README and the review record. The next attempt starts from study.patch once K1 to K3 have an interface answer.

Not run: no RTL or bench run of the rule, and no model run of direction (b).
