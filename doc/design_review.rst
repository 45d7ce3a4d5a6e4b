Lockstep Compare Unit Design Review
===================================

1 Scope
-------

The plan was reviewed before any design work against the requirements alone. The plan's review worked concrete
cases through the plan in three passes (ordinary operation, limits and mode changes, budgets) and reported only
faults that it could show. The plan was then fixed. A second review of the micro-architecture found six more cases
(S1 to S6). Findings from later work are entered in section 3 as they appear. Run names are those of the
testbench, and a run marked planned does not exist yet.

2 Findings
----------

The table gives each finding with its failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Sections named are those of the Lockstep Compare Unit Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - Bundle j stores 5 to 0x1000 and bundle j+1 loads 0x1000. The load went to L2 right after its pop while
       the store waited in its lane for the close, so both cores read the old value and the compare could not
       see it. A device load after a device store failed the same way.
     - high
     - An address filter tracks held stores. A load that may match one waits in a deferred-load queue and leaves
       after the older stores, and a device load also requests an early close (sections 6.2 and 9.1 to 9.4). The
       queue places join the worst-case bundle of the stall.
     - test=order, make model (lcu_msgs, planned)
   * - O2
     - In a credit gap the stall fell as soon as the head bundle fitted, so the skid FIFO stayed at three
       bundles and the next gap lost one.
     - high
     - The stall stays high while the skid FIFO holds a bundle, and is forecast as in L2 (section 5.3).
     - test=credit, test=latency, make model (lcu_pipe, planned)
   * - O3
     - A core writes a mailbox and a doorbell at bundle 10 of an interval and then stops retiring. The interval
       never fills, the stores are never released and the pair hangs.
     - high
     - An interval closes after 16 cycles without a pop, and also on a deferred device load or a ring request
       (section 6.2).
     - test=order
   * - L1
     - A faulty core loads with id 0x21 from a wrong address that misses in L2. After the rollback a reissued
       load with id 0x21 takes the old return, both cores read wrong data and the compare passes.
     - high
     - Outstanding ids become stale at a rollback, stale returns are dropped toward both cores, and RESTORE
       ends only when no id is stale (section 9.5).
     - test=rollback
   * - L2
     - With the stall set in the cycle in which a pop fails, the failing bundle, the bundle at the pins and
       three skid bundles need five places against four, and one bundle is lost on both sides.
     - high
     - The stall for the next cycle is computed from the state after this cycle, the skid is counted from the
       first stalled cycle, and the skid FIFO has four entries (sections 5.1 and 5.3).
     - make model (lcu_pipe, planned), test=credit
   * - L3
     - A ring hold stalled both cores in the same cycle. After the release the trailing bundles came two
       cycles late, the compare saw a mismatch with no fault, and a second hold raised the alarm.
     - high
     - A ring hold uses the ordinary stall path. Only a mismatch or an alarm stalls both cores at once
       (sections 5.4 and 7.5).
     - test=hold
   * - L4
     - A credit pulse that arrives while the core domain alone is in reset is lost, so the counters either
       overrun the L2 queue or lose a credit for good.
     - high
     - The L2 ends share ``rst_n``, the counters start at zero, and the L2 returns its credits after the reset.
       This is an integration rule.
     - test=reset
   * - L5
     - The log code covered only the data, so a flipped index bit wrote one register's value into another
       without an error.
     - medium
     - Each writeback (enable, index, data) is one (80,72) SEC-DED word (section 10.1).
     - test=ecc
   * - B1
     - The compare sat behind the skid FIFOs, so a trailing bundle that waited three cycles there reached the
       stall pins after seven cycles against five.
     - high
     - Each trailing bundle is compared on arrival with the delayed leading bundle, and the trailing side has
       no skid storage (section 5.5).
     - test=latency, goal bench_max_stall_latency_cycles
   * - B2
     - The restore waited for the pending log apply and then streamed, about 105 cycles against 72.
     - high
     - The restore runs beside the pending apply, registers that the apply will not touch first, and the
       interval is at most 48 bundles (sections 10.2 and 11). See also D1.
     - test=rollback, goal bench_max_restore_cycles
   * - B3
     - At intervals of 16 and 32 the apply took longer than the interval, giving 760 to 940 bundles per 1,000
       cycles.
     - medium
     - The interval is 16, 32 or 48 with 48 the default. The rate of 990 is required at 48 and the lower
       rates are stated (section 17). See also D2.
     - test=workload, goal bench_bundles_per_kcycle, test=interval16
   * - B4
     - The cell estimate left out about 3,000 hold buffers, so the choice of STAGGER rested on a wrong total.
     - low
     - The estimate includes them (section 16.4), and the first synthesis decides STAGGER.
     - first synthesis, to be filled from run N
   * - S1
     - The restore streams the 96 registers, but nothing tells the cores where to resume.
     - high
     - A final beat carries the resume PC, defined as pc1 of the last committed bundle (its next PC), and that
       bundle's flags as the resume status (section 11.2).
     - test=rollback, test=latency
   * - S2
     - Bundle j loads A and is deferred behind an older store to A, and bundle j+1 stores to A. If the younger
       store is released before the load is sent, the load returns the younger value.
     - high
     - Each deferred load records its place in the store order. Older stores are released first, and no younger
       store passes a deferred load (sections 9.2 and 9.3).
     - test=order, make model (lcu_msgs, planned)
   * - S3
     - A mismatch before the first commit after a reset restores registers that were never written, with
       unknown values and parity.
     - high
     - INIT writes all 96 registers to 0 with their parity for 48 cycles after each core reset, with both
       stalls high (section 12.2).
     - none yet, a run with a mismatch before the first commit after a reset is planned
   * - S4
     - A device load goes to L2 before its bundle is compared. A later mismatch in the interval rolls both
       cores back and the device is read twice. A wrong device address from a faulty core also reaches the
       device.
     - high
     - Partly fixed. Every device load waits in the deferred-load queue until its bundle has committed, so a
       rollback never reissues it and a wrong address is caught first (section 9.1). Still open is that the data of any load returned after its bundle has committed is lost at a later rollback, and no replay of a device
       load's data is built.
     - test=order for the fixed part, none for the open part
   * - S5
     - With the ECO a device store closes its interval at once, but the commit still waits for the previous
       interval's apply, so the device write is held anyway.
     - medium
     - A close may commit while a pass runs when no pass is queued and it holds at most four log entries. It
       becomes a queued pass, and the restore bound is checked with both passes pending (sections 6.3 and
       11.4).
     - ECO revision bench run (planned)
   * - S6
     - Self-test inverts bits of a real compared bundle and expects exactly those fields to mismatch, so a
       real fault in an injected field of that bundle is hidden.
     - high
     - Injection takes place only in compare cycles with no bundle on either side, whose operands are known to
       be zero. An ordinary stall makes such a cycle when none occurs within a period (section 7.3).
     - test=selftest

3 Later Findings
----------------

The findings below came up after the second review, while the rules of the specification were worked through
concrete cases and the RTL, the reference model and the testbench were written. Those fixed in the specification
name the section.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - An interval of 48 bundles writes the 48 odd registers in its first 24 bundles and the 48 even registers in
       its last 24, two per bundle. Every entry is live. The apply reads one entry per cycle, and each entry
       pushes two writes into one bank queue of four that drains one write per cycle, so the pass takes about 97
       cycles. A mismatch right after this interval commits gives a restore figure of about 100 cycles, against
       72.
     - high
     - Open. The apply has to keep both bank queues busy, for example by reading ahead to an entry for the idle
       bank, or the restore has to take pending registers from the log.
     - none yet, test=rollback with this pattern is planned
   * - D2
     - With a writeback in every bundle, an apply that reads every log entry needs 48 read cycles for an interval
       of 48 bundles, three to drain and one to end, and the next pass reads first two cycles later. An interval
       then takes at least 53 cycles, and the rate is at most about 906 bundles per 1,000 cycles against 990.
     - high
     - Live bits and a last-writer table let a pass read only entries that hold the newest writeback of some
       register (section 10).
     - test=workload, goal bench_bundles_per_kcycle
   * - D3
     - In the sustained workload the lanes hold about 200 stores over 256 filter lines, so about half of the
       loads may match and are deferred. Each deferred load requested an early close, so intervals closed after
       a few bundles, and the workload ran at about 700 bundles per 1,000 cycles.
     - high
     - The filter has 1,024 saturating 2-bit counters and is cleared whenever both lanes are empty, the queue
       has eight entries, and only a deferred device load requests an early close (sections 6.2, 9.2 and 9.4).
     - test=workload, goal bench_bundles_per_kcycle
   * - D4
     - Bundles with one store each, in alternating lanes, fill both lanes with 256 bundles that hold stores. An
       order FIFO of 128 entries overflows.
     - medium
     - The order FIFO has 256 entries (section 8.1).
     - none yet
   * - D5
     - While the L2 withholds store credits, store-less bundles keep popping, so held stores and deferred loads
       lie more than 128 sequence numbers back and compares of sequence numbers modulo 256 give wrong answers.
     - high
     - Each deferred load records the order-FIFO position at its push and carries open and committed flags, so
       every order test is exact (sections 2 and 9.2).
     - none yet
   * - D6
     - A deferred load sent in the ROLLBACK cycle is released while the end of that cycle discards its entry,
       returns its credit and clears the outstanding table, so the credit is counted twice and the return is not
       marked stale.
     - medium
     - No deferred load is sent in the ROLLBACK cycle (section 9.2).
     - test=latency
   * - D7
     - The cell estimate leaves out the address filter, the last-writer table and the live bits of the log,
       about 3,200 flops with their logic.
     - low
     - The first synthesis gives the count (section 16.4).
     - first synthesis, to be filled from run N
   * - D8
     - A core reset shorter than about three ``ring_clk`` cycles can drop the handshake request while the ring
       side still acts on the old one, so the core may copy the ring holding register while it changes. The copy
       then usually fails its parity and raises CFGPARITY.
     - medium
     - Integration rule: ``rst_n`` stays low for at least four ``ring_clk`` cycles (Interface, section 9).
     - none yet
   * - D9
     - If the core domain leaves reset before the ring reset has acted, the ring side's parity error from
       power-up crosses into the core domain and raises CFGPARITY.
     - medium
     - Integration rule: ``rst_n`` is released only after ``ring_rst_n`` has acted (Interface, section 9).
     - every run, which starts in this order
   * - D10
     - At a rollback the deferred-load queue is discarded whole, including loads of bundles that have
       committed. Those loads are not replayed, and their data never reaches the cores.
     - high
     - Open, together with the open part of S4.
     - none yet
