Lockstep Compare Unit Design Review
===================================

1 Scope
-------

The plan was reviewed before any design work against the requirements alone. The review worked concrete cases
through the plan in three passes (ordinary operation, limits and mode changes, budgets) and reported only faults
that it could show, and the plan was then fixed. A second review of the micro-architecture found six more cases
(S1 to S6). Later findings came from working the rules of the specification through concrete cases (D), from the
model checks (F), from the testbench (R2-1 and R2-2), from the synthesis and placement runs (P), and from
the review of a proposed rule for loads at a rollback (K).

Each row gives the failing case, its severity, its status with the fix or the reason for none, and the test or run
that covers it. Sections named are those of the Lockstep Compare Unit Specification. A test is named as the
testbench run ``test=NAME``, ``make model`` names the model checks of section 17.4, and other runs are recorded
flow runs.

2 Findings of the Plan's Review
-------------------------------

The table gives the findings of the plan's review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Status and fix
     - Covered by
   * - O1
     - Bundle j stores to 0x1000 and bundle j+1 loads 0x1000. The load went to L2 at once while the store waited
       for the close, so both cores read the old value. A device load after a device store failed alike.
     - high
     - Fixed. An address filter tracks held stores, and a load that may match one waits in the deferred-load
       queue until the older stores are released (sections 9.1 to 9.4).
     - test=order, test=filter, make model (lcu_msgs)
   * - O2
     - In a credit gap the stall fell as soon as the head bundle fitted, so the skid FIFO stayed full and the
       next gap lost a bundle.
     - high
     - Fixed. The stall stays high while the skid FIFO holds a bundle (section 5.3).
     - test=credit, test=latency, make model (lcu_pipe)
   * - O3
     - A core writes a mailbox and a doorbell and then stops retiring. The interval never fills and the stores
       are never released.
     - high
     - Fixed. An interval closes after 16 cycles without a pop (section 6.2).
     - test=order (65 cycles measured, bound 120)
   * - L1
     - After a rollback a reissued load with the same id takes the return of the old load, and the compare
       passes on wrong data.
     - high
     - Fixed. Outstanding ids become stale at a rollback, stale returns are dropped, and RESTORE ends only when
       no id is stale (section 9.5).
     - test=rollback, make model (lcu_msgs)
   * - L2
     - With the stall set in the cycle of a failed pop, the failing bundle, the bundle at the pins and three
       skid bundles need five places against four.
     - high
     - Fixed. The stall is forecast from the state after the cycle, and the skid FIFO has four entries
       (sections 5.1 and 5.3).
     - test=credit, test=protocol, make model (lcu_pipe), make model-broken
   * - L3
     - A ring hold stalled both cores in one cycle, so the trailing bundles came late after the release and the
       compare saw a false mismatch.
     - high
     - Fixed. A ring hold uses the ordinary stall path (sections 5.4 and 7.5).
     - test=hold
   * - L4
     - A credit pulse that arrives while the core domain alone is in reset is lost, so the counts drift.
     - high
     - Fixed as an integration rule. The L2 ends share ``rst_n`` and return their credits after the reset.
     - test=reset
   * - L5
     - The log code covered only the data, so a flipped index bit wrote one register's value into another.
     - medium
     - Fixed. Each writeback (enable, index, data) is one (80,72) SEC-DED word (section 10.1).
     - test=ecc
   * - B1
     - A trailing bundle that waited three cycles in a skid FIFO reached the stall pins after seven cycles
       against five.
     - high
     - Fixed. Each trailing bundle is compared on arrival, and the trailing side has no skid storage (section
       5.5).
     - test=latency, goal bench_max_stall_latency_cycles (4)
   * - B2
     - The restore waited for the pending apply and then streamed, about 105 cycles against 72.
     - high
     - Fixed. The restore runs beside the pending apply, and the interval is at most 48 bundles (section 11).
     - test=rollback, goal bench_max_restore_cycles (66, with both passes pending)
   * - B3
     - At intervals of 16 and 32 the apply took longer than the interval.
     - medium
     - Fixed. The rate of 990 is required at the default of 48, and the lower rates are stated (section 17.1).
     - test=interval16 (706), test=workload
   * - B4
     - The cell estimate left out about 3,000 hold buffers, so the choice of STAGGER rested on a wrong total.
     - low
     - Fixed. STAGGER was chosen from the first synthesis (section 1.1).
     - run 00-first-synthesis

3 Findings of the Second Review
-------------------------------

The table gives the cases of the second review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Status and fix
     - Covered by
   * - S1
     - The restore streams the 96 registers, but nothing tells the cores where to resume.
     - high
     - Fixed. A final beat carries the resume PC and status of the last committed bundle (section 11.2).
     - test=rollback, test=latency
   * - S2
     - A deferred load is sent after a younger store to its address and returns the younger value.
     - high
     - Fixed. No younger store passes a deferred load (sections 9.2 and 9.3).
     - test=order, make model (lcu_msgs)
   * - S3
     - A mismatch before the first commit after a reset restores registers that were never written.
     - high
     - Fixed. INIT writes all 96 registers to 0 with their parity after each core reset (section 12.2).
     - test=ecc (restores of registers that only INIT wrote)
   * - S4
     - A device load reaches L2 before its bundle is compared, and a rollback reads the device twice.
     - high
     - Partly fixed. Device loads wait for their bundle's commit (section 9.1). The replay of load data after a
       later rollback is open (F4).
     - test=order for the fixed part
   * - S5
     - With the ECO a device store closes its interval at once, but the commit still waits for the previous
       apply.
     - medium
     - Fixed. A close of at most four log entries may commit as a queued pass, and the restore bound is
       derived with both passes pending (sections 6.3 and 11.4). The worst case has the running pass read
       first two cycles before ROLLBACK, since a later start leaves no cycle for the queued pass to close
       and commit. With 48 even writes running and eight queued it measures 66 cycles against 72.
     - test=filter (queued passes, then a rollback), test=rollback (worst case, goal
       bench_max_restore_cycles)
   * - S6
     - Self-test inverts bits of a real bundle, so a real fault in an injected field is hidden.
     - high
     - Fixed. Injection takes place only in idle compare cycles, forced by a stall when none occurs (section
       7.3).
     - test=selftest

4 Later Findings
----------------

The table gives the findings from working the specification's rules through concrete cases.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Status and fix
     - Covered by
   * - D1
     - An interval writes the odd registers in its first 24 bundles and the even ones in its last 24. Read
       newest first, each entry fills one bank queue, the pass takes about 97 cycles, and the restore about 100.
     - high
     - Fixed. The apply reads the oldest entry with a live slot in the less busy bank, so a pass of 48 bundles
       ends within about 52 cycles (section 10.2).
     - test=rollback, with 48 live writes in one bank (56 cycles), and with a queued pass of eight more in
       the same bank (66 cycles)
   * - D2
     - An apply that reads every log entry needs at least 53 cycles for 48 bundles, which caps the rate near
       906.
     - high
     - Fixed. Live bits let a pass read only entries that hold the newest writeback of a register (section
       10.1).
     - test=workload
   * - D3
     - With 256 filter lines about half the loads were deferred, each forced an early close, and the workload
       ran at about 700.
     - high
     - Partly fixed. The filter has 1,024 lines, the queue eight entries, and only device loads close early
       (sections 6.2, 9.2 and 9.4). The rest is P1.
     - test=workload, test=order, test=filter
   * - D5
     - While store credits are withheld, held stores can lie more than 128 bundles back, and modular sequence
       compares fail.
     - high
     - Fixed. Deferred loads record the order-FIFO position and carry open and committed flags (sections 2 and
       9.2).
     - test=credit (deferred loads wait behind 244 older bundles with stores and while 189 later
       bundles pop, and a held store 331 bundles back)
   * - D8
     - A core reset of less than three ``ring_clk`` cycles can cut the handshake, so the copy may be torn.
     - medium
     - Fixed as an integration rule. ``rst_n`` stays low for at least four ``ring_clk`` cycles.
     - none
   * - D9
     - If the core domain leaves reset before the ring reset has acted, the power-up parity error raises
       CFGPARITY.
     - medium
     - Fixed as an integration rule. ``ring_rst_n`` acts for at least three ``ring_clk`` cycles before ``rst_n``
       is released.
     - every run, which starts in this order

5 Model-Checking Findings
-------------------------

The table gives the faults that the model checks of section 17.4 found in the rules as first written. Where a later
finding above describes the same fault, its ID is given in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Status and fix
     - Covered by
   * - F1 (D4)
     - Bundles with one store each, in alternating lanes, fill both lanes with 256 bundles and overflow an order
       FIFO of 128.
     - medium
     - Fixed. The order FIFO has 256 entries (section 8.1).
     - make model (lcu_msgs, reduced size), test=credit (store credits withheld while such bundles fill
       the order FIFO to 256, then a drain in program order)
   * - F2
     - A return at L2 in the decision or ROLLBACK cycle is forwarded and reaches the core after its flush.
     - medium
     - Fixed as an interface rule. The core discards its loads at the flush and ignores returns for ids it
       does not hold (section 9.5).
     - test=rollback, whose core model follows the rule
   * - F3 (D6)
     - A deferred load sent in the ROLLBACK cycle is neither outstanding nor stale afterwards, so its return
       reaches a flushed core or a reissued load.
     - medium
     - Fixed. No deferred load is sent in the ROLLBACK cycle (section 9.2).
     - test=latency, make model (lcu_msgs)
   * - F4 (D10)
     - A load of a committed bundle still deferred or at L2 at a rollback is discarded or made stale, and the
       cores never receive its data.
     - high
     - Open. A rule that keeps the deferred and outstanding loads of committed bundles through the rollback
       and makes stale only those of discarded bundles was written into the reference model and the message
       model, which then passed, and was reviewed before any RTL (run 14-committed-loads). The review found
       that the documents do not say how a load's data reaches the committed state, nor how a core names the
       bundle it resumes at (K1 to K3), so the rule is not in this specification and the RTL is unchanged.
       Holding the commit back until the interval's loads return was rejected, because a load deferred behind
       a store of its own interval, and every device load, would wait for that commit.
     - none in the testbench. Run 14-committed-loads keeps the model runs of the three cases.
   * - F5
     - A core that retires after its last restore beat while RESTORE waits for a stale load loses the bundle.
     - medium
     - Fixed as an interface rule. A core presents no bundle after a flush until its stall pin has been low.
     - make model (lcu_pipe), and the testbench's core model in every run

6 Testbench and Flow Findings
-----------------------------

The table gives the findings of the testbench runs and the results that miss the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Status and fix
     - Covered by
   * - R2-1
     - The 2-bit filter counters clear only when both lanes are empty, which sustained traffic never gives, so
       saturated counters accumulate and the rate falls with the length of the run.
     - high
     - Fixed in the specification and the RTL (run 10-release-rules). The counters have 3 bits and saturate at 7
       (section 9.4). In the reference model the rate no longer falls with the length of the run (section
       17.1).
     - test=workload for its window, test=filter for the hold at 7 in every line, test=order, the reference model
       for long runs (992 to 997)
   * - R2-2
     - Each deferred-load send costs two store-release cycles on a release path that the workload loads fully,
       so the held stores grow.
     - high
     - Fixed in the specification and the RTL (run 10-release-rules). A deferred load whose line differs from the
       stores of the last older bundle may be sent right after their release (clear flag and last-stores index
       register, section 9.2), the order-FIFO head may be released in the cycle of the send (section 9.3), and
       the send's link rule rests on the leading stall (sections 5.2 and 9.2). A send then costs at most one
       release cycle.
     - test=workload, test=order, test=filter, make model (lcu_msgs)
   * - P1
     - The workload runs at 936 bundles per 1,000 cycles against 990.
     - high
     - Fixed in the specification and the RTL. The rules of R2-1 and R2-2 add 1,056 flops, and the testbench
       measures 1,000 in its window on the RTL (run 10-release-rules). The reference model gives 992 to 997 over
       cycles 10,000 to 19,999, so the margin late in a run is thin (section 17.1, run 09-release-study).
     - test=workload, goal bench_bundles_per_kcycle
   * - P2 (D7)
     - The committed RTL synthesizes to 88,488 cells, about 1.9 times the planned 47,000, mostly for the filter,
       the live bits and the last-writer table.
     - medium
     - Open and recorded. The plan's figure is an estimate, and the count stays below the ceiling of 94,000
       (section 16.4).
     - runs 00-first-synthesis, 03-placement and 10-release-rules
   * - P3
     - The stall loop keeps 3.9 ps of setup slack from a load credit input to ``u_ctrl.lead_stall``, against the
       60 ps kept for the ECO term. The alarm path from a macro read through the SEC-DED decode ends at the same
       register.
     - high
     - Fixed in the RTL. The credit pulses are registered at the pins, with one cycle more of credit delay, and
       the decode and parity errors are registered before the controller, with the alarm one cycle later
       (sections 5.3, 7.4 and 8.3). The worst path then runs from the log's end-of-pass detection, with 13.1 ps
       at placement; repair from the clock tree on holds the stall register to 60 ps more uncertainty, and the
       loop kept 60.2 ps at global route. Open until measured on extracted wires.
     - run 03-placement, before the fix; runs 07-clock-tree and 08-route
   * - P4
     - The sign-off command's rtl check reads the RTL as written and collects every unpacked array into one
       memory. The filter's 1,024 three-bit counters, one unpacked array written from 1,024 ``always_ff``
       blocks, became one memory of 1,024 words with 1,024 read ports and 3,072 write ports, which memory
       mapping expanded port against word: a 13.2 GB netlist, and the check was killed for memory in every run
       from 11-full-pass to 20-release, on this 48 GB machine alone too.
     - high
     - Fixed in the RTL (run 21-rtl-memory). The counters are one packed vector, so no tool collects them into a
       memory; the function is unchanged, which a sequential equivalence of the load queue before and after
       shows. The check's first run on the new RTL also found that synthesis named the second word of the
       two-word parity array of the committed state after the first, so that 96 flops had no partner; that
       array is packed too, proved equal in the same way. The other four arrays that Yosys collects have at
       most 256 words and two write ports.
     - run 21-rtl-memory (the rtl check alone on both revisions, and the equivalence); every whole sign-off
       run after it

7 Findings on a Proposed Rule for Loads at a Rollback
-----------------------------------------------------

The rule of run 14-committed-loads keeps the deferred and outstanding loads of committed bundles through a
rollback (F4 and S4). It was worked through concrete cases before any RTL. Restore timing, the stall loop, the
load credits, device loads and the fix and commit edge cases gave no failing case. The faults found lie in what
the rule asks of the cores, and the table gives them. None is in this specification, since the rule is not.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Status and fix
     - Covered by
   * - K1
     - A core loops on one bundle (pc0 and pc1 both 0x1000) with a new load id in each pass. The passes with ids
       0x10 and 0x11 have committed and those with 0x12 and 0x13 are discarded, all four still at L2. The final
       beat gives the resume PC 0x1000, which every pass carries, so a rule that the core gives up the loads of
       bundles at or after the resume PC names all four or none. A core that gives up 0x10 may reuse the id and
       take the kept return, as in L1. A core that keeps 0x12 waits for a return that never comes.
     - high
     - Open. The resume point must be named as a bundle count, because a PC does not name a bundle (for example
       a count of accepted bundles in the unused bits 63:32 of slot 1 of the final beat). The count must be
       wider than the age of the oldest kept load, which can lie more than 128 bundles back.
     - none
   * - K2
     - Committed bundle j loads r5 with id 0x30, and a mismatch is taken in cycle 3. A return in cycle 3 reaches
       the leading core after its flush and counts as a kept load's data. A return in cycle 2 is at ``lead_rd``
       together with ``lead_rs_flush`` and counts as before the flush, and the beat of r5 then writes the
       committed value, which holds no load data, because the log takes only bundle writebacks and a load field
       names no register. One cycle of L2 latency decides whether r5 keeps the load's data.
     - high
     - Open. The core interface must state how the data of a committed bundle's load reaches the committed state,
       or survives the restore, for a return before, with and after the flush. This is the decision that F4
       waits for.
     - none
   * - K3
     - Committed bundle j loads r5 with id 0x20, still at L2 at a rollback, and the younger committed bundle j+1
       writes r5 = 9 through wb0. The beat of r5 carries 9, but a rule that no beat may overwrite kept load data
       leaves r5 with the load's data where program order gives 9. Both cores do the same, so no compare sees it.
     - medium
     - Open. The interface must forbid a core to retire a writeback to the register of an older load still at
       L2, or let the beat win in that case.
     - none
