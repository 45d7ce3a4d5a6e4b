Lockstep Compare Unit Design Review
===================================

1 Scope
-------

The plan was reviewed before any design work against the requirements alone. The review worked concrete cases
through the plan in three passes (ordinary operation, limits and mode changes, budgets) and reported only faults
that it could show, and the plan was then fixed. A second review of the micro-architecture found six more cases
(S1 to S6). Later findings came from working the rules of the specification through concrete cases (D), from the
model checks (F), from the testbench (R2-1 and R2-2), from the synthesis and placement runs (P), from the review
of a proposed rule for loads at a rollback (K1 to K3), and from the review of the changes that followed (K4 to
K13).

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
     - test=order (63 cycles measured, bound 120)
   * - L1
     - After a rollback a reissued load with the same id takes the return of the old load, and the compare
       passes on wrong data.
     - high
     - Fixed. Outstanding ids become stale at a rollback, and RESTORE ends only when no id is stale, so a load
       reissued after the restore never meets an old return (section 9.5). Every return is forwarded to both
       cores, which take those of the loads that they keep (F4), and a leading load whose id the block still
       holds raises PROTOCOL (section 7.4, K6).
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
     - test=interval16 (782), test=workload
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
     - Fixed. Device loads wait for their bundle's commit (section 9.1), and a later rollback keeps the loads of
       committed bundles, so a committed device load is sent exactly once and its data reaches both cores (F4).
     - test=order, test=rollback (a committed device load in the deferred-load queue at a rollback)
   * - S5
     - With the ECO a device store closes its interval at once, but the commit still waits for the previous
       apply.
     - medium
     - Fixed. A close of at most four log entries may commit as a queued pass, and the restore bound is
       derived with both passes pending (sections 6.3 and 11.4). The worst case has the running pass make its
       first read one cycle before ROLLBACK, after it was itself queued behind a pass that had read its last
       entry. With 48 even writes running and eight queued the bound is 67 cycles at STAGGER = 1 and 69 at
       STAGGER = 3 (K5), and run rollback, whose running pass reads first two cycles before ROLLBACK, measures
       66.
     - test=filter (queued passes, then a rollback), test=rollback (both passes pending, goal
       bench_max_restore_cycles)
   * - S6
     - Self-test inverts bits of a real bundle, so a real fault in an injected field is hidden.
     - high
     - Fixed. Injection takes place only in idle compare cycles, forced by a stall when none occurs (section
       7.3).
     - test=selftest

4 Later Findings
----------------

The table gives the findings from working the specification's rules through concrete cases, at the ports and
in the reference model.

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
     - Fixed. The apply reads the oldest entry with a live slot in the bank that the rules of section 10.2
       prefer, so a pass of 48 bundles ends within 53 cycles (K4).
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
     - Partly fixed. The filter has 1,024 lines, the queue ten entries, and only device loads close early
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
   * - D11
     - Bundle 1 stores to device address 0x06_0000_0000 and bundle 2 loads from device address
       0x06_0000_0040, with nothing else held. The device load's clear flag was set, because its line differs
       from the store's, so it left the deferred-load queue in the cycle after the store's release was decided,
       and both reached the L2 pins in R0+61, where the L2 sees no order between them.
     - high
     - Fixed. A device load never takes the clear flag, so it reaches the L2 pins at least one cycle after every
       older store (section 9.2, Interface sections 4.2, 7.1 and 7.3).
     - test=order (the case in the first bundles after reset, store in R0+62 and load in R0+63, then random
       traffic in which 48 of 78 device loads follow the last older store by one cycle)
   * - D12
     - INJ_BIT is written with a wrong parity bit and raises CFGPARITY. The repair is written 4 to 8 cycles
       into the core reset that follows. The copy taken at R0 held the ring holding register loaded when req
       fell at the start of the reset, before the repair, so CFGPARITY came back in INIT. A hold request
       written during a core reset was likewise missing from the copy until the second handshake.
     - medium
     - Fixed. The first update after a core-domain reset leaves the copy at its reset values, and the copy
       loads from the second update on (section 13, Interface section 7.12).
     - test=reset (repairs taken 7 and 16 cycles into a core reset, and a hold request written during one)
   * - D13
     - The sustained workload with seeds other than the run's. Nine of the seeds 1 to 200 gave 980 to 989
       bundles and 1,970 to 1,987 stores per 1,000 cycles over cycles 800 to 2799 in the reference model, which
       the RTL follows cycle by cycle. The model showed the cause: the closing interval waited to commit until
       the running apply pass had drained, so the release caught up with the commit point, the held stores
       grew and deferred loads waited longer, and bursts of deferred loads filled the queue of eight entries.
     - high
     - Fixed. A closing record queues behind a running pass that has read its last entry (section 6.3), and
       the deferred-load queue has ten entries (section 9.2). Seeds 1 to 200 give 1,000 bundles and at least
       1,995 stores per 1,000 cycles (section 17.1).
     - test=workload (floor of 990 bundles and 1,980 stores), with twelve more seeds that the generator
       measures against the same floor, goal bench_bundles_per_kcycle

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
     - Fixed as an interface rule. The core takes the returns of the loads that it keeps through the flush and
       ignores a return whose id it holds no load for (section 9.5, Interface sections 3.2 and 3.3).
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
     - Fixed. At the end of the ROLLBACK cycle the deferred-load queue keeps the entries of committed
       bundles, device loads included, and sends them later under the usual rules. Every return is forwarded
       to both cores, and stale ids still hold RESTORE (sections 9.1 to 9.5 and 11.1). The final beat carries
       the resume count, by which the cores keep the loads of committed bundles, and the cores write load data
       only through a later writeback (Interface section 3.3, K1 to K3). Holding the commit back until the
       interval's loads return was rejected, because a load deferred behind a store of its own interval, and
       every device load, would wait for that commit.
     - test=rollback (a load of committed bundle 5 at L2 over a rollback, and a committed device load in the
       deferred-load queue at a rollback, each reaching both cores once), make model (lcu_msgs)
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
       for long runs (section 17.1)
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
       measures 1,000 in its window on the RTL (run 10-release-rules). Other seeds still fell below 990, which
       D13 fixed.
     - test=workload, goal bench_bundles_per_kcycle
   * - P2 (D7)
     - The committed RTL synthesizes to 89,046 cells, about 1.9 times the planned 47,000, mostly for the filter,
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
the rule asks of the cores, and the table gives them. The rules of the Lockstep Compare Unit Interface, section
3.3, close them.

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
     - Fixed. The final beat carries in bits 63:32 of slot 1 the resume count, the number of bundles committed
       since the core-domain reset, and the cores number their bundles the same way and give up only the loads
       of bundles at or above it (section 11.2, Interface section 3.3). The comparison is modulo 2^32 with a
       bound on the age of a kept load (K7).
     - test=rollback, whose core model checks the count at every final beat and keeps and gives up its loads
       by it
   * - K2
     - Committed bundle j loads r5 with id 0x30, and a mismatch is taken in cycle 3. A return in cycle 3 reaches
       the leading core after its flush and counts as a kept load's data. A return in cycle 2 is at ``lead_rd``
       together with ``lead_rs_flush`` and counts as before the flush, and the beat of r5 then writes the
       committed value, which holds no load data, because the log takes only bundle writebacks and a load field
       names no register. One cycle of L2 latency decides whether r5 keeps the load's data.
     - high
     - Fixed by a core rule (Interface section 3.3). A core writes a load's data into a register only through a
       writeback of a later bundle, so the data reaches the committed state through the log. A kept load's
       data, whenever it arrives, is written back by a bundle delivered after the restore, so no beat carries
       it or overwrites it.
     - test=rollback for the delivery of kept loads after the flush. The write-back is a rule of the cores.
   * - K3
     - Committed bundle j loads r5 with id 0x20, still at L2 at a rollback, and the younger committed bundle j+1
       writes r5 = 9 through wb0. The beat of r5 carries 9, but a rule that no beat may overwrite kept load data
       leaves r5 with the load's data where program order gives 9. Both cores do the same, so no compare sees it.
     - medium
     - Fixed by a core rule (Interface section 3.3). A core never delivers a writeback to the destination
       register of an older load whose writeback it has not yet delivered.
     - none, a rule of the cores

8 Findings on the Changes for Loads, Commit and Configuration
-------------------------------------------------------------

The changes for F4, D11, D12 and D13 were worked through concrete cases by a review that had no part in them. They
keep the loads of committed bundles through a rollback and name the resume point by a bundle count, let a closing
record queue behind a pass that has read its last entry (section 6.3), give the deferred-load queue ten entries,
keep device loads from the clear flag, and take the first configuration copy after a core reset at the second
update. The review found no fault in these areas:

* the answers of the new rules to K1 to K3, device loads, credits, the stall loop, a second rollback with kept
  loads, core resets, the ECO close, interval changes, HOLD, alarms in ROLLBACK, id reuse by fault-free cores, the
  trailing core at STAGGER 1 to 3, and the order of the kept entries
* for the commit rule, the number of pending passes, the log capacity and the readiness of registers for a restore
* the deferred-load queue of ten entries and the device-load clear flag
* for the configuration copy, the CFGPARITY timing, the INIT length, a ring reset during or after a core reset, a
  write in the first ring cycle after a reset, and the read-back

The table gives the faults that it found.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Status and fix
     - Covered by
   * - K4
     - Bundle k < 24 of an interval writes r4k and r4k+2 and bundle 24+k writes r4k+1 and r4k+3, so each
       register is written once. The read choice sees the bank-queue occupancy two stages late and reads runs
       of entries that push two writes into one bank, and Q holds until that queue has room. The pass takes 76
       cycles, where the bound of section 10.2 gives 52. As the running pass beside a queued pass of eight even
       writes, it makes the restore 91 cycles at STAGGER = 1 and 93 at STAGGER = 3 (90 and 92 with its first
       read two cycles before ROLLBACK), against 72. Both revisions have the fault at every STAGGER.
     - high
     - Fixed. The read choice counts the writes in flight in each bank (its queue, Q and M), lets a bank with
       four in flight yield, and otherwise reads for the bank with more waiting writes (section 10.2). The
       failing pass takes 53 cycles, and a search over write patterns found none longer than 53, so the restore
       bound of section 11.4 is 68 cycles at STAGGER = 1 and 70 at STAGGER = 3.
     - test=rollback (twelve restores beside this pass and a queued pass of eight even writes, 57 to 68
       cycles), make restore-worst
   * - K5
     - Under the commit rule of section 6.3 a record of 48 entries queues in cycle 3 behind a running pass that
       has read its last entry. Sections 11.4 and 14.3 still derived the bound for a queued pass of at most
       four entries.
     - medium
     - Fixed. Section 11.4 derives both kinds of queued pass, D + 10 + STAGGER for a large one, with D its own
       length, and D + 14 + STAGGER for a short one, with D the running pass's length. The short case is one
       cycle longer than before, because a running pass that was itself queued behind a pass with its last
       entry read makes its first read one cycle before ROLLBACK. With D = 52 the bound is 67 cycles at
       STAGGER = 1 and 69 at STAGGER = 3, and with the pass bound of K4 (D = 53) 68 and 70.
     - test=rollback (66, with the running pass's first read two cycles before ROLLBACK, and 68 with the pass
       of K4 reading first one cycle before ROLLBACK), test=eco/device (64)
   * - K6
     - Committed bundle 5 has a load with id 0x21 at L2 with a latency of 150 cycles. A faulty leading bundle
       58 carries a load with id 0x21 to another address, returned after 10 cycles. Leading loads go to L2 at
       the pop, before the compare, so that return is forwarded to both cores, which take it as bundle 5's
       data, and it clears the stale bit, so RESTORE can end while bundle 5's load is still at L2.
     - high
     - Fixed. A popped load whose id the block still holds (outstanding, stale or in the deferred-load queue),
       or two loads of one bundle with one id, raise PROTOCOL one cycle later (section 7.4, Interface sections
       3.2 and 5.3). A fault-free core uses an id again only after its return.
     - test=protocol (an outstanding id, two loads of one bundle with one id, an id in the deferred-load
       queue and the id of a load kept through a rollback, each raising PROTOCOL one cycle after its pop)
   * - K7
     - A kept load of bundle n and a resume count R lie on either side of the 2^32 wrap of the count. A plain
       comparison names the load's bundle discarded, and the core gives up a load whose return will come.
     - medium
     - Fixed. Bundle n lies below R when (R - n) mod 2^32 is in the range 1 to 2^31 - 1, and the data of every
       load reaches the cores within 2^31 cycles of its bundle (Interface sections 3.3 and 9).
     - none, since no run reaches 2^31 bundles
   * - K8
     - Sections 11.4, 14.1, 14.2 and 14.3 still stated the old commit rule, and section 14.2 gave 52 cycles for
       the device store of bundle 155, which run device measures at 48 in both revisions.
     - medium
     - Fixed in those sections.
     - test=eco/device
   * - K9
     - Section 17.3 said that the core model discards its loads at a flush, section 17.4 named that discard
       among the rules, and rows L1, F2, S4, F4 and K1 to K3 described the old rule or stood open.
     - low
     - Fixed in those places.
     - none
   * - K10
     - Section 13 said that the copy loads at every update, which it does not at the first update after a core
       reset, and Interface section 8.1 said that the copy is refreshed at the first handshake.
     - low
     - Fixed. Section 13 states the exception, and Interface section 8.1 refers to section 7.12 of that
       document.
     - test=reset
   * - K11
     - A repair of a wrong configuration parity taken 2 to 5 core cycles before R0 still raises CFGPARITY in R0,
       because the ring-side error reaches the controller through a ``ring_clk`` register and two ``core_clk``
       flops. The block behaved so before the changes.
     - low
     - Stated. Interface sections 7.12 and 8.3 give the latency, cycle w+6 at the latest after the write, and
       the alarm for a repair with w fewer than six cycles before R0.
     - none in the testbench, whose repairs are taken 7 and 16 cycles into the reset
   * - K12
     - Interface section 2.2 did not name the resume count for ``rs_last`` and ``rs_idx1``, Interface section
       3.3 did not give the count with no commit since the reset, section 1.2 gave the deferred-load queue
       eight entries and the committed state no count, section 6.3 did not say how the count is formed, and
       section 12.2 gave no reset value.
     - low
     - Fixed in those sections. The count adds E - K at each commit and is 0 after a core-domain reset.
     - test=rollback, whose core model checks the count at every final beat
   * - K13
     - The bundle numbering assumes that the cores are reset with the block's core domain, and no integration
       rule said so.
     - low
     - Fixed as an integration rule (Interface section 9).
     - none
