Lockstep Compare Unit Specification
===================================

1 Design
--------

The lockstep compare unit (``lcu``) sits between the two cores of one lockstep pair of a four-pair automotive
safety processor. It is hardened once as a flat ASAP7 block and placed four times on the die. The leading core
runs STAGGER cycles ahead of the trailing core. Every signal that the block drives toward the trailing core is the
leading core's copy delayed by exactly STAGGER cycles, so a fault-free trailing core repeats the leading core's
retire stream STAGGER cycles later.

Each core delivers one 640-bit retire bundle per cycle. The block compares every trailing bundle on arrival with
the leading bundle that arrived STAGGER cycles earlier. The stores and register writebacks of a leading bundle
enter the store buffer and the writeback log when the bundle leaves its skid buffer. They count as committed only
when every bundle of their checkpoint interval has compared clean and the interval has closed. Committed stores
are then released to L2 over two credit links, and the log is applied to a committed copy of the 96 architectural
registers. On a mismatch the block stalls and flushes both cores, discards the open interval and streams the
committed state back to both. A second mismatch before the next checkpoint closes raises the two-rail alarm.

The two-rail alarm, the self-test that finds latent faults in the checker and the parity on the configuration
registers follow *A flexible microcontroller architecture for fail-safe and fail-operational systems*, section 3.
The checkpoint and restore of core state follow *An Approach to Cost-Efficient Fault Tolerance in Inherently
Redundant Fail-Operational Systems*, section IV.

The block is one level. It is not partitioned, because the bundle compare and the stall recurrence both span the
full width of the block, and a partition boundary would cut the one-cycle stall loop. With one level there is no
flat timing across a hierarchy to check, and the block's own sign-off timing is its whole timing. The base revision is signed
off as ``lcu``. The revision with the device-store change of section 14 is a second sign-off configuration of the
same level, ``lcu_eco``.

1.1 Stagger
~~~~~~~~~~~

The stagger is the package parameter ``lcu_pkg::STAGGER``, with the legal values 1, 2 and 3. Every rule in this
specification holds for any legal value. The value was set once, after the first synthesis, to the one whose cell
count came nearest the planned 47,000 cells. The table gives the counts of that synthesis (run
00-first-synthesis), which was made from the RTL before the log live bits, the 1,024-line filter and the
eight-entry deferred-load queue went in.

=======  =================  ======
STAGGER  Cells with macros  Flops
=======  =================  ======
1        57,170             11,772
2        60,306             12,824
3        62,938             13,876
=======  =================  ======

Each cycle of stagger holds 1,052 flops (bundle, read return and restore stream) and moves about 2,900 cells,
against the plan's estimate of about 2,000. All three values lie above 47,000 and STAGGER = 1 lies nearest, so
the block is built with STAGGER = 1.

After a core-domain reset and after a restore, the leading stall falls first and the trailing stall STAGGER cycles
later, which sets up the stagger.

1.2 Units
~~~~~~~~~

The RTL has one module per unit. The table lists the units and their main storage.

=================  ========================  ====================================================================
Unit               Module                    Storage
=================  ========================  ====================================================================
Ingress            lcu_ingress               leading ingress register and 4-entry skid FIFO, trailing ingress register
Stagger            lcu_stagger, lcu_delay    STAGGER stages of the leading bundle, delay lines toward the trailing core
Compare            lcu_compare, lcu_trc      operand stage, two-rail trees, field mismatch register
Controller         lcu_ctrl                  state, sequence numbers, interval record, counters, stall and alarm flops
Store buffer       lcu_stbuf                 4 x fakeregfile_128x64, 256-entry order FIFO in flops
Load queue         lcu_ldq                   10-entry deferred-load queue, last-stores index register, 1,024-line address filter, outstanding and stale id tables
Writeback log      lcu_wblog                 3 x fakeregfile_128x64, live bits, last-writer table, written masks, apply pipeline
Committed state    lcu_cstate                2 x fakeregfile_64x64, 96 parity flops, resume PC, status and count
Ring node          lcu_ring                  ring hop, configuration registers with parity, ring side of the handshake
Configuration      lcu_cfg_core              core-domain configuration copy, core side of the handshake
Error recorder     lcu_recorder              first-error record, saturating counters
=================  ========================  ====================================================================

SRAMs, clock gates and synchronizers are used only through the wrappers ``lcu_sram_128x64``, ``lcu_sram_64x64``,
``lcu_clkgate``, ``lcu_sync`` and ``lcu_reset_sync``. All nine macros are two-clock register files with both clock
pins on ``core_clk``.

2 Conventions
-------------

Cycle t is the ``core_clk`` period that ends with rising edge t+1, and every register updates at the end of a
cycle. An input at the pins in cycle t is sampled at the end of cycle t. An output at the pins in cycle t comes
straight from a register loaded at the end of cycle t-1. Every output except ``scan_out`` is driven by a register,
and no path runs from an input to an output inside the block. Counter values in a condition are start-of-cycle
values unless the text says otherwise.

Every leading bundle that the ingress accepts (section 5.1) takes the next 8-bit sequence number. The text orders
bundles by these numbers as in the table below. Held stores and deferred loads can lie more than 128 bundles back
when store-less bundles keep popping while the L2 withholds store credits, so a compare of sequence numbers modulo
256 would give wrong answers. The RTL therefore keeps each such order as a recorded position or a flag, which
section 9.2 gives, and every rule below is exact.

======  ===========================================================================
Name    Meaning
======  ===========================================================================
P       sequence number of the next bundle to pop
S       first bundle of the open interval
E       end of the closing interval (exclusive)
C       every bundle before C has compared clean
K       committed boundary, the bundle after the last bundle of the last committed interval
======  ===========================================================================

A reset in the text means the synchronized internal reset of the domain concerned.

3 Retire Bundle
---------------

The table gives the bundle layout on ``lead_rb_data`` and ``trail_rb_data``, with each field's index in the
mismatch vector. Sub-fields are listed from the least significant bit.

=====  =====  ===========  ===================================================================================
Field  Index  Bits         Contents
=====  =====  ===========  ===================================================================================
pc0    0      [63:0]       PC of the first instruction retired in the bundle
pc1    1      [127:64]     next PC, the PC of the instruction after the bundle's last retired instruction in program order (the target of a taken branch)
wb0    2      [199:128]    en [128], idx [135:129], data [199:136]
wb1    3      [271:200]    en [200], idx [207:201], data [271:208]
st0    4      [386:272]    en [272], attr [274:273], be [282:275], addr [322:283], data [386:323]
st1    5      [501:387]    en [387], attr [389:388], be [397:390], addr [437:398], data [501:438]
ld0    6      [554:502]    en [502], attr [504:503], size [506:505], id [514:507], addr [554:515]
ld1    7      [607:555]    en [555], attr [557:556], size [559:558], id [567:560], addr [607:568]
flags  8      [639:608]    retire status, compared whole, not interpreted by the block
valid  9      (rb_valid)   the bundle valid of each side
=====  =====  ===========  ===================================================================================

Every field is compared. Where a side's valid is low, its whole operand is zero. Where the enable of a writeback,
store or load field is low, the rest of that field is forced to zero on that side before the compare, and the
enable itself is compared.

Program order inside a bundle is ld0, ld1, wb0, wb1, st0, st1. A bundle's loads therefore never need its own
stores, and wb1 is newer than wb0 when both write one register. Attribute bit 0 marks device memory, and attribute
bit 1 is carried without being interpreted, as are the load size and the store byte enables.

A register index of 96 to 127 is a core fault. It is compared like any other field, and the log and the committed
state treat such a writeback as disabled. Ignoring them keeps every write inside the 96 architectural registers.

4 Clocks, Resets and Test
-------------------------

4.1 Clocks
~~~~~~~~~~

The block has two clocks. The table gives their periods by mode.

==========  ===================================  ==========  ============================================
Clock       func                                 shift       Contents
==========  ===================================  ==========  ============================================
core_clk    1.176 ns (850 MHz)                   10 ns       everything except the ring node
ring_clk    5.0 ns (200 MHz), asynchronous       10 ns       ring hop, configuration registers, ring read path
==========  ===================================  ==========  ============================================

Signals cross between the domains in two places. The configuration copy travels from the ring domain to the core
domain, and the recorder and status values travel back, through one toggle handshake with holding registers
(section 13). The ring-side parity error reaches the core domain through a two-flop synchronizer. Each reset pin
has its own synchronizer in its own domain (section 4.2).

4.2 Resets
~~~~~~~~~~

The resets are ``rst_n`` for the core domain and ``ring_rst_n`` for the ring domain, both active low. Each passes
an ``lcu_reset_sync`` of two plain flops (s1 loads the pin, s2 loads s1) in its own domain, and the internal reset
is the inverse of s2. If ``rst_n`` is low at the pins in cycle t, the internal reset is active from cycle t+2. If
``rst_n`` is first high again in cycle u, the internal reset is inactive from cycle R0 = u+2. The pin may be
asserted asynchronously, but the internal reset acts synchronously, because the ASAP7 scan flops have no
asynchronous reset. Every control register loads its reset value at the end of each cycle in which the internal
reset is active. Data-path registers have no reset. With ``test_mode`` high the synchronizer is bypassed and the
internal reset follows the pin, so scan controls it. The ring domain behaves alike on ``ring_clk``.

After each core-domain reset the controller spends 48 cycles in INIT (section 12.2) before it enters RUN. What a
reset of each domain alone does at the ports is given in the Lockstep Compare Unit Interface, section 8.

4.3 Scan and Clock Gating
~~~~~~~~~~~~~~~~~~~~~~~~~

Full scan uses 16 chains from ``scan_in[k]`` to ``scan_out[k]``, with ``scan_en`` and ``test_mode``. Chains 0 to
14 hold ``core_clk`` flops and chain 15 holds ``ring_clk`` flops, so no chain mixes clocks and no lockup latch is
needed. No chain ends on the first stage of a synchronizer. The chains are stitched by location after placement,
and the RTL ties ``scan_out`` low. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``lcu_clkgate``, with their
test enable on ``scan_en``, which reaches every scan flop of both clocks and every clock gate. They gate the data registers that load only with a valid bundle, read return or beat.

5 Ingress, Pop and the Stall Loop
---------------------------------

5.1 Leading Ingress and Skid FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leading ingress register (LIN) loads the pin valid every cycle and the bundle only when the pin valid is high.
Behind it the skid FIFO (SKID) holds four bundles. It needs four entries, not three, because LIN also feeds the
stagger line and loads every cycle, so LIN cannot hold a bundle, and the four places must hold the bundle whose
pop failed and the three bundles that the core skids.

The head in cycle t is the oldest SKID entry if SKID is not empty, else LIN if its valid is high. At the end of
the cycle a valid LIN bundle that was not popped is pushed into SKID, and a head taken from SKID and popped leaves
it. A LIN bundle is accepted, and takes its sequence number, in the cycle in which it is popped or pushed. If SKID
holds four bundles and nothing leaves it, the LIN bundle is lost and the alarm is raised with cause PROTOCOL.

In INIT, ROLLBACK and RESTORE, SKID is emptied and the LIN bundle is dropped every cycle, so the bundles that the
cores skid after a flush are discarded. In HOLD no pop takes place, and LIN still pushes into SKID. A core that
has been flushed presents no bundle until its stall pin has been low (Lockstep Compare Unit Interface, section
3.1), because RESTORE can outlast the final restore beat while a stale load is outstanding, and a bundle
delivered then would be dropped.

5.2 Pop
~~~~~~~

A pop takes the resources that the head bundle needs, as the table lists.

=========================  ================================================================================
Resource                   Taken when
=========================  ================================================================================
one log entry              wb0.en or wb1.en is set, whatever idx holds
one slot in lane k         st k.en is set (k = 0, 1)
one load credit, link k    ld k.en is set
one deferred-queue place   for each enabled load, whether it is deferred or not (only a deferred load keeps it)
=========================  ================================================================================

The head is popped in cycle t when all of these hold:

* the head is valid and the state is RUN
* the log, each lane, each load link and the deferred queue have what it needs
* the open interval has room, which means open_count < N or closing_fix (section 6.2)
* no deferred load is sent in t on a link on which the head has an enabled load (section 9.2)

At most one bundle pops per cycle. A pop writes the bundle's stores into their lanes, writes its log entry, and
releases or defers its loads (section 9).

The deferred-load send is decided from registers alone, ahead of the pop. While ``lead_stall`` is low, a send
never takes a link on which the head has an enabled load, so the last term never stops a pop and the rule of
section 5.3 holds. While ``lead_stall`` is high, a ready send takes its link and a head that loads on that link
waits.

5.3 Leading Stall
~~~~~~~~~~~~~~~~~

``lead_stall`` is a register. The value for cycle t+1 is computed in cycle t from the state after cycle t, and it
is high if any of these hold:

* the core reset is active in t, or the state in t+1 is not RUN
* SKID holds a bundle after this cycle's pop and push
* after this cycle's pops, releases, frees and registered credit pulses (section 8.3), the counters cannot cover
  a worst-case bundle, which needs one log entry, one slot in each lane, one credit on each load link and two
  deferred-queue places
* the open interval will hold N bundles in t+1 while a closing record exists
* the self-test stall request (section 7.3) is active in t+1

A core skids by at most three bundles, counted from the first cycle in which its stall pin is high. A pop can fail
only in a cycle whose stall pin is already high, so a core that skids three bundles never overflows SKID.

The counters, the pop, the next occupancy and the next stall form one recurrence that must settle in one clock. It
is the critical path of the block and keeps at least 60 ps of setup slack in the base revision, because the change
of section 14 adds a term to it. Any restructuring of it must stay cycle-exact against the reference model.

In the placement of run 03-placement the worst path into ``u_ctrl.lead_stall`` started at the load credit input
``l2_credit_ld[1]`` (590 ps input delay) and passed the credit terms of the forecast, with 3.9 ps of slack at SS,
short of the 60 ps. The credit pulses are therefore registered at the pins, which takes the input delay out of the
loop and delays every credit by one cycle (section 8.3). For the same reason the decode and parity errors of the
store release, the log apply and the restore pass a register before the controller (section 7.4). With these
registers the worst path into ``u_ctrl.lead_stall`` starts at the log's unread bits and runs through the
end-of-pass detection and the log-free forecast. It kept 13.1 ps at placement (run 07-clock-tree). From the clock
tree on, repair sees the stall register with 60 ps more setup uncertainty, and at global route the loop kept
60.2 ps (run 08-route). The margin on extracted wires is not yet measured (Lockstep Compare Unit Design Review,
P3).

5.4 Trailing Stall
~~~~~~~~~~~~~~~~~~

``trail_stall`` is ``lead_stall`` delayed by a shift register of STAGGER stages. On entry to ROLLBACK and on an
alarm every stage is set to 1 at the end of the cycle in which the controller takes the decision, so both stall
pins are high in the same next cycle. In reset every stage is 1. A ring hold request and the self-test stall
request use the ordinary path, so the trailing core stalls STAGGER cycles after the leading core.

5.5 Compare
~~~~~~~~~~~

The trailing ingress register (TIN) loads the pin valid every cycle and the bundle when the valid is high. The
leading operand is LIN delayed by the STAGGER stages of the stagger line, whose stages load their valid every
cycle and their data only when the valid entering them is high. The table gives the compare pipeline, counted from
the cycle in which a trailing bundle is at the pins.

=====  ==========================================================================================================
Cycle  Action
=====  ==========================================================================================================
0      trailing bundle at the pins, loaded into TIN at the end of the cycle
1      TIN meets the leading bundle from the last stagger stage for masking, injection and the first four two-rail levels, registered on both rails
2      remaining two-rail levels, one rail pair per field, result valid and injected tag registered at the end
3      controller reads the field mismatch register and, on a mismatch, sets both stall registers
4      both stall pins high
=====  ==========================================================================================================

Each bit pair enters the reduction as (l, not r). A checker cell of two AO22 gates gives ``z0 = a0&b0 | a1&b1``
and ``z1 = a0&b1 | a1&b0``, and ``lcu_trc`` instantiates the two kit cells by name so that synthesis keeps them. A
field mismatches when its two rails are equal. The widest field (a store, 115 bits) needs seven levels. The result
valid is the OR of the two valids and the injection, and field 9 compares the two valids.

The compare never waits on flow control, so the latency of four cycles holds whatever SKID holds. The trailing
bundle is not kept after the compare, and the trailing side needs no skid storage.

In cycle 3 a valid result without injection and with no mismatching field increments C. Results are taken only in
RUN and in HOLD by ring, and are ignored in every other state.

6 Checkpoint Intervals
----------------------

6.1 Interval State
~~~~~~~~~~~~~~~~~~

A checkpoint interval holds N bundles. N is 16, 32 or 48 from CONTROL[1:0] of the core-domain configuration copy.
An interval takes the value configured in the cycle of its first pop, so a new N takes effect for the next
interval that opens. The open interval starts at S and holds open_count popped bundles. At most one closing record
exists. It holds the end E, the log range, the lane allocation positions, the order-FIFO position, the 96-bit mask
of written registers, the entry count, and the resume PC and status, which are pc1 and flags of bundle E-1.

6.2 Fixing the End of an Interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

closing_fix is true in cycle t when the state is RUN or HOLD by ring, no closing record exists, open_count > 0,
and either open_count = N or a close request is active. At the end of t the bundles popped before t become the
closing record with E = P, and a bundle popped in t is the first of the new open interval. A close request is the
OR of the terms in the table.

==============  ==============================================================================================
Term            Active when
==============  ==============================================================================================
ring            CONTROL[3] is set in the core-domain copy
device load     the deferred-load queue holds a device load of the open interval (its open flag is set)
idle            16 consecutive cycles have passed without a pop while open_count > 0
device store    DEVICE_CLOSE is set, in the ECO revision only (section 14.1)
==============  ==============================================================================================

The idle counter is cleared by a pop and while the open interval is empty. The idle term keeps stores from waiting
on retirement that has stopped. With no apply pass running, no older store waiting and credits available, the store
of the last popped bundle reaches the L2 pins 20 + B cycles after its pop, where B is the number of bundles with
stores in its interval up to and including its own (16 idle cycles, the fix, the commit, then one bundle per cycle
and two cycles to the pins). A running apply pass delays the commit of a record of more than four log entries until
it has read its last entry, and a queued pass delays any commit until the running pass ends (section 6.3). The
testbench measures 63 cycles from the delivery of the last bundle to the store at the pins in run order, where
retirement stops right after a store, and checks a bound of 120.

A normal deferred load requests no close. It waits for its older stores, which are released after the interval
closes by its size or by the idle term. Only a device load, which also needs its own bundle committed, closes the
interval early.

6.3 Commit
~~~~~~~~~~

The closing interval commits in cycle t when a closing record exists, C >= E, the state is RUN or HOLD by ring,
and the apply accepts it. The apply accepts a record when no pass is running, or when a pass is running, no pass
is queued, and either the record holds at most four log entries or the running pass starts t with no unread live
entry, so that only its pipeline and bank queues remain. At the end of t:

* the stores of bundles before E become releasable (the lane and order-FIFO commit positions advance)
* the log range becomes an apply pass, running or queued, with the record's mask as its pending mask
* the resume PC and resume status registers take the record's values, and the resume count register adds E - K
* K becomes E, the second-mismatch flag is cleared and the closing record is released

A pass of 48 entries takes about as long as an interval of 48 bundles (section 10.2), so a commit that waited for
the end of the running pass would often come late. The store release, which runs at the rate that the sustained
workload offers, would then idle and never catch up. A record therefore queues as soon as the running pass has read
its last entry. A short record may queue earlier, because a device store closes its interval at once in the ECO
revision (section 14). The restore bound with both passes pending is derived in section 11.4.

7 Controller
------------

7.1 States
~~~~~~~~~~

The controller has five states in a 3-bit encoding. HOLD carries a cause bit, ring or alarm.

==========  ====  ===================================================  ==============================================
State       Code  Entered                                              Left
==========  ====  ===================================================  ==============================================
INIT        0     after each core-domain reset                         to RUN after 48 cycles
RUN         1     from INIT, RESTORE, or HOLD by ring                  on a mismatch, an alarm or a hold request
HOLD        2     on an alarm, or on a ring hold request in RUN        by core reset (alarm); to RUN, or to ROLLBACK
                                                                       on an unexpected mismatch (ring)
ROLLBACK    3     on an unexpected mismatch in RUN or in HOLD by ring  to RESTORE after exactly one cycle
RESTORE     4     from ROLLBACK                                        to RUN by the rule of section 11.3
==========  ====  ===================================================  ==============================================

7.2 Compare Results
~~~~~~~~~~~~~~~~~~~

In RUN and in HOLD by ring the controller takes the result in the field mismatch register as the table gives. In
other states results are ignored.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Result
     - Outcome
   * - injected, equal to INJ_MASK on fields 0 to 8, valid field equal
     - self-test pass, counted, nothing else
   * - injected, any other value
     - alarm SELFTEST
   * - valid, not injected, no field mismatching
     - clean, C increments
   * - valid, not injected, a field mismatching, second-mismatch flag clear
     - unexpected mismatch, ROLLBACK at the end of the cycle, flag set, mismatch counted, first error recorded
   * - valid, not injected, a field mismatching, second-mismatch flag set
     - alarm SECOND

A first mismatch in the cycle of a commit still sets the second-mismatch flag, because the mismatching bundle
belongs to the new interval. The flag set by a rollback is cleared by the first commit after it, which can come
some cycles after RESTORE has ended, so a second mismatch in the replayed bundles before that commit raises the
alarm. A mismatch taken while the flag is set raises SECOND, also for a bundle of the next interval compared in the
cycle of the commit that clears the flag or before it. A rollback decision takes precedence over a ring hold
request in the same cycle, and an alarm takes precedence over both, so an alarm in the cycle of a rollback decision
enters HOLD and issues no flush. This holds for DBE and CPARITY in the cycle in which they are taken, one cycle
after their check (section 7.4).

7.3 Self-Test Injection
~~~~~~~~~~~~~~~~~~~~~~~

Self-test is set up through CONTROL[4] (inject enable), INJ_MASK[8:0], INJ_BIT[4:0] and INJ_PERIOD[15:0]. A period
counter runs while inject enable is set and the state is RUN. The period counter is 16 bits wide and wraps. In a
cycle in which the counter is equal to or above a non-zero INJ_PERIOD the injection is armed and the counter
restarts from 0, so an arm comes every INJ_PERIOD+1 such cycles, and lowering INJ_PERIOD below the running count
arms at once. The counter keeps counting while armed, and clearing inject enable does not clear an arm. An armed
injection fires in the first RUN cycle in which both compare operands are invalid (TIN and the last stagger stage
both hold no bundle). In that cycle bit INJ_BIT above the field's LSB of the trailing operand is inverted in each
field that INJ_MASK selects, the result carries the injected tag, and the arm is cleared. The result is checked
against INJ_MASK as configured in the result cycle.

If the counter reaches INJ_PERIOD again while the injection is still armed, the self-test stall request rises and
stays until the injection fires or a rollback clears it. When the counter reaches INJ_PERIOD in the cycle in which
the injection fires, a new arm is set and no stall request rises.

In a fault-free block an injected result always equals INJ_MASK. SELFTEST can therefore be raised from the pins
only by changing INJ_MASK between an injection (cycle 1) and the check of its result (cycle 3), which the testbench
does to reach the check.

Injecting into a compared bundle would lose the real compare of the injected bits for that bundle. Injection is
therefore limited to cycles with no bundle on either side, where both operands are known to be zero, so an
expected mismatch never hides a real one. The stall request makes such a cycle occur when the cores retire without
a gap.

7.4 Alarm
~~~~~~~~~

The alarm is raised on a second unexpected mismatch before the next clean close (SECOND), on a wrong self-test
result (SELFTEST), on a double-bit error in a store release or a log read (DBE), on a parity error of the committed
state read for a restore (CPARITY), on a parity error of a configuration register or of its core-domain copy
(CFGPARITY), and on a skid FIFO overflow or a load-id clash (PROTOCOL). The error codes are listed in the Lockstep
Compare Unit Interface, section 5.3.

A load-id clash is a pop of a bundle with an enabled load whose id the block still holds, outstanding or stale
(section 9.5) or in a DQ entry, or with two enabled loads of one id. A fault-free core uses an id again only after
the return of its previous load has reached it (Lockstep Compare Unit Interface, section 3.2), which comes after
the block has cleared the id, so only a faulty leading core makes a clash. Its load could otherwise take the return
meant for a load that a core keeps through a rollback, and clear its stale bit while that load is still at L2. The
popped bundle is handled as usual.

On an alarm in cycle t the state becomes HOLD by alarm at the end of t, both stall pins are high from t+1, and
``alarm_p`` and ``alarm_n`` are 1 and 0 from t+1 until a core-domain reset. The two outputs come from two separate
flops. In HOLD by alarm no result is taken and no interval commits, while committed stores keep draining and the
apply keeps running. Alarms are taken in every state, INIT included, and an alarm ends INIT. A commit in the cycle
of an alarm still takes place, and the state then becomes HOLD by alarm.

DBE, CPARITY and a load-id clash are taken one cycle after the check that finds them (the pop for a clash), because
each check's result passes a register before the controller. An error found in cycle t therefore moves the state to
HOLD by alarm at the end of t+1, and the alarm pins and both stall pins are high from t+2. An error found in the
cycle that decides a rollback does not stop it. ROLLBACK follows with its flush and discards, and at the end of the
ROLLBACK cycle the state becomes HOLD by alarm instead of RESTORE. The other causes are taken in the cycle in which
they occur.

When several errors occur in one cycle, STATUS shows the lowest alarm code, and the recorder takes MISMATCH if a
first mismatch is among them, else the lowest alarm code. A DBE, CPARITY or load-id error counts here in the cycle
in which it is taken, and FIRST_SEQ then holds the compared-bundle count at the start of that cycle. A field vector
is recorded for MISMATCH, SECOND and SELFTEST only.

7.5 Hold by Ring
~~~~~~~~~~~~~~~~

With CONTROL[2] set in the core-domain copy, the state goes from RUN to HOLD by ring at the end of the cycle. Pops
stop, so the leading stall rises by the ordinary path and the trailing stall STAGGER cycles later. Compares, clean
counts, commits and releases go on, and a hold of more than 16 cycles closes the open interval by the idle term.
When CONTROL[2] is clear the state returns to RUN at the end of the cycle. Because both cores stall in their
stagger, any number of holds in one interval cause no mismatch.

8 Store Buffer and Release
--------------------------

8.1 Lanes
~~~~~~~~~

Lane k holds 128 entries in two macros, the low words in ``u_stk_lo`` and the high words in ``u_stk_hi``
(``u_st0_lo`` and ``u_st0_hi`` for lane 0). An entry holds 114 bits {data[63:0], addr[39:0], be[7:0], attr[1:0]},
with attr[0] at bit 0, as two (64,57) SEC-DED words. Word 0 holds bits [56:0] and word 1 holds bits [113:57]. Each
codeword is {check[6:0], data[56:0]}, so data bit j of a word is macro bit j.

Both codes, (64,57) here and (80,72) in the log, are Hsiao codes. Data column j of the check matrix is the j-th
value of odd weight 3 or more, in order of weight and then of value. The 7-bit code uses all 57 such values, and
the 8-bit code the 56 values of weight 3 and then the 16 smallest of weight 5. Check bit r is the XOR of the data
bits whose column has bit r set. A syndrome equal to a data column or to a single check bit is a single error,
which is corrected, and any other non-zero syndrome is a double error, whose data pass uncorrected. An all-zero
word encodes to an all-zero codeword.

Each lane has an allocation pointer, a commit pointer and a release pointer, and has lane_free = 128 - (alloc -
release) free slots. A pop with store k enabled writes the store at the allocation pointer of lane k and advances
it. The order FIFO in flops holds 256 entries of {sequence number, lane 0 used, lane 1 used} and gains an entry on
each pop that has a store. It needs 256 entries because bundles with one store each, in alternating lanes, fill
both lanes with 256 bundles.

8.2 Release
~~~~~~~~~~~

The head entry of the order FIFO is released in cycle c when it is committed, every lane that it used has a store
credit, and the order rule of section 9.3 does not block it. At most one bundle, with both its stores, is released
per cycle. Releases go on in every state except reset, so committed stores always drain. The table gives the
release pipeline.

=====  ============================================================================================
Cycle  Action
=====  ============================================================================================
c      release decided, store credits taken, macros read
c+1    words decoded and corrected, filter decremented, ``l2_st`` registers loaded and decode errors registered at the end
c+2    stores at the pins, both links in one cycle for a two-store bundle, a double-bit error taken as DBE
c+3    after a double-bit error, alarm and both stall pins high
=====  ============================================================================================

A single-bit error is corrected and counted per codeword at the end of the cycle after the decode, so up to four
store words and two log words can count in one cycle. A double-bit error raises the alarm with cause DBE, and the
store is still presented with its uncorrected data. At a rollback each lane's allocation pointer returns to its
commit pointer and the order FIFO's tail returns to its commit position.

8.3 Credits
~~~~~~~~~~~

Store credit counter k gains one on each ``l2_credit_st[k]`` pulse and loses one when a release takes it. Load
credit counter k gains one on each ``l2_credit_ld[k]`` pulse, loses one when a pop takes it, and gains one when a
deferred load that holds it is discarded. The counters are 5 bits wide and start at 0 after a core-domain reset.

The four credit inputs are registered at the pins for the timing of the stall loop (section 5.3). A pulse at the
pins in cycle t is counted at the end of t+1, and the leading stall computed in t+1 sees it. Pops and releases read
the start-of-cycle counters, so the credit can first be taken in t+2. A pulse in a cycle in which the core-domain
reset is active, or in the cycle before one, is lost. The credit of a discarded deferred load is counted at the end
of the ROLLBACK cycle.

9 Loads
-------

9.1 Fresh and Deferred Loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An enabled load k of a popped bundle is deferred when its attr[0] is set or when the filter may hold a store to
its line. Otherwise it is a fresh load, whose ``l2_ld`` k registers load at the end of the pop cycle, so it is at
the pins in the next cycle.

Every device load is deferred until its bundle has committed. A device read issued before its bundle commits could
be repeated by a rollback. With the wait for the commit, a rollback never reissues a device read, and a device
read from a wrong address of a faulty core is caught by the compare first.

A rollback keeps the loads of committed bundles. Their deferred loads stay in the DQ and are sent later under the
usual rules, and the returns of their outstanding loads are forwarded to both cores, which keep those loads through
the flush (Lockstep Compare Unit Interface, section 3.3). The deferred loads of discarded bundles are dropped. A
committed device load is therefore sent exactly once.

9.2 Deferred-Load Queue
~~~~~~~~~~~~~~~~~~~~~~~

The deferred-load queue (DQ) is a FIFO of ten entries, with dq_free = 10 - occupancy. Within one pop ld0 is
pushed before ld1. Each entry holds the load (slot, addr, size, attr, id) and four marks, which the table lists.

==============  ==================================================================================================
Mark            Value
==============  ==================================================================================================
position        the order-FIFO tail at the push, taken before the same pop appends its own stores
open flag       set at the push, cleared at the next fix
committed flag  set by a commit for every entry whose open flag is clear
clear flag      set at the push when LSI is valid, the load is not a device load and its addr[15:6] differs from both indices in LSI
==============  ==================================================================================================

The last-stores index register (LSI) holds two 10-bit line indices and a valid bit. At the end of every pop of a
bundle with at least one enabled store, the indices take addr[15:6] of st0 and of st1 and the valid bit is set. A
bundle with one store writes its index into both. Pops without stores leave LSI unchanged. A core-domain reset
and the end of the ROLLBACK cycle clear the valid bit, at the same edge at which the order-FIFO tail returns to
its commit position. The clear flag reads LSI at the start of the pop cycle, so the popping bundle's own stores,
which are younger than its loads, never count.

The head is sent in cycle c when all of these hold:

* the order-FIFO head has reached the position recorded at the push, so the release of every older bundle was
  decided in c-1 or earlier
* no store release was decided in c-1, or the entry's clear flag is set
* a device load's committed flag is set
* the state is not ROLLBACK
* ``lead_stall`` is high in c, or the head bundle of section 5.1 has no enabled load on the entry's link (an empty
  head has none)

The head goes to the ``l2_ld`` link of its slot and is at the pins in c+1. At most one entry is sent per cycle,
and a load deferred in cycle c is not sent from the DQ in the same cycle. Every condition reads registers only,
so the send does not depend on the pop or the release of the same cycle.

A release decided in c-1 is at the L2 pins in c+1, beside the load. With the first condition true, that release can
only be of the last bundle with stores popped before the load's bundle, whose indices LSI held at the push. The
clear flag therefore lets the load go out beside it only when its line differs from both of that bundle's stores,
and every earlier release is at the pins by c. A device load waits for a cycle after the release, so it reaches the
pins after every older store, device stores included. LSI is cleared wherever the order FIFO is cut back, so it
never names a bundle that was discarded.

The recorded position lets the order rule below hold back younger stores. Without it a deferred load could be sent
after a younger store to its address and return that store's value.

9.3 Order Rule
~~~~~~~~~~~~~~

The order-FIFO head is not released in cycle c once it has reached the position recorded by the oldest DQ entry
that is not sent in c, so no younger store passes an older deferred load. When the DQ head is sent in c, the
second entry's position is the one that holds the release back, and the order-FIFO head may be released in the
cycle of the send. Its stores are then at the pins in c+2, one cycle after the load. At the end of the ROLLBACK
cycle every entry whose committed flag is clear is discarded and its load credit returned. The kept entries are
the oldest ones, and their recorded positions lie before the order-FIFO commit position, so they keep their
order against the stores that remain.

9.4 Address Filter
~~~~~~~~~~~~~~~~~~

The filter has 1,024 counters of 3 bits, indexed by addr[15:6] of 64-byte lines. A counter counts the held bundles
that have at least one enabled store whose address selects it. A pop adds one to each distinct counter that its
bundle's stores select, and the decode of a released bundle, in cycle c+1 of its release, subtracts one from each
distinct counter that its decoded store addresses select. Two stores of one bundle in different lines with the same
index therefore add one. A load may match when the start-of-cycle counter of its line is not zero.

A counter saturates at 7 and then stays at 7. In one cycle a counter with the start value v, u increments and d
decrements becomes 7 if v is 7, and min(7, v + u - d) otherwise. The whole filter is cleared at the end of every
cycle that starts with both lanes empty. In such a cycle the decrements are dropped, because a released store can
still be in decode while both lanes are empty, and a pop in that cycle adds its stores to the cleared filter. The
filter therefore never misses a held store, and a saturated line stays marked until the lanes drain. Stores
discarded at a rollback are not subtracted. RESTORE returns to RUN only after a clear in the ROLLBACK cycle or
later.

Under sustained traffic the lanes are never both empty, so the filter is never cleared and a saturated counter
stays at 7 for the rest of the run. A line saturates only when seven held bundles store to it, which random
traffic rarely gives. In the sustained workload of section 17.1 the reference model defers about 7% of the loads
over cycles 800 to 2799 and about 13% over cycles 10,000 to 19,999, against 18% and 32% with counters of 2 bits,
whose saturated lines accumulated (Lockstep Compare Unit Design Review, R2-1).

9.5 Outstanding Load Ids
~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps an outstanding table and a stale table of 256 bits each, indexed by load id. A load that is sent,
fresh or from the DQ, sets its outstanding bit at the end of its send decision cycle. Every return
with ``l2_rd_valid`` in cycle t is forwarded, with ``lead_rd`` at the pins in t+2 and ``trail_rd`` STAGGER cycles
later, and clears the outstanding and stale bits of its id. The stale lookup uses the
start-of-cycle table, and a send and a return of one id in one cycle leave the id outstanding. At the end of the
ROLLBACK cycle every outstanding id becomes stale and the outstanding table is cleared. A stale load may belong to
a committed bundle, whose core keeps it, so its return is still forwarded. RESTORE returns to RUN only when no id
is stale, so a load reissued after the restore never meets an old return.

Returns therefore reach the cores before, with and after ``lead_rs_flush``. The core takes those of the loads that
it keeps and ignores a return whose id it holds no load for (Lockstep Compare Unit Interface, sections 3.2 and
3.3).

10 Writeback Log and Apply
--------------------------

10.1 Log Entries
~~~~~~~~~~~~~~~~

The log holds 128 entries in three macros. An entry is allocated on a pop with wb0.en or wb1.en set. It holds two
(80,72) SEC-DED words. Word k protects {data_k[63:0], idx_k[6:0], en_k}, with en at bit 0, idx at bits 7:1 and
data at bits 71:8, and its codeword is {check[7:0], data[71:0]}. The table gives the macro layout.

========  =============================
Macro     Contents
========  =============================
u_log0    word0[63:0]
u_log1    {word1[47:0], word0[79:64]}
u_log2    {32'b0, word1[79:48]}
========  =============================

log_free is 128 less the entries allocated and not yet freed. Entries are freed when their apply pass ends, and
the open and closing entries are freed at a rollback. The 96-bit written mask of the open interval gains the idx
of each popped enabled writeback below 96. It moves into the closing record at closing_fix and becomes the pass's
pending mask (PEND) at the commit.

Each entry has two live bits, one per slot, in flops. A last-writer table of 96 entries (entry index, slot and a
valid bit) points at the newest writer of each register in the open interval, and every valid bit clears at
closing_fix and at the end of the ROLLBACK cycle. On a pop with a writeback to idx below 96, the live bit of the
previous writer of idx in the open interval clears, the table points at the new writer, and the new slot's live bit
sets. Because wb1 follows wb0, wb0 is dead at once when both write one register. A slot with en low or idx of 96
or more is never live. Each register written in an interval therefore has exactly one live slot.

A pop in a fix cycle belongs to the new interval and is looked up in the cleared table, so it never clears a live
bit of the closing interval. The clear at a rollback keeps a pointer into a discarded entry from clearing a live
bit of a new entry at the same log index. Each entry also keeps, beside each live bit, the bank of the slot's
register (idx[0]).

10.2 Apply
~~~~~~~~~~

A pass reads only its entries that hold a live slot and skips the others at no cost, so it writes each pending
register once. In every R-stage cycle it reads the oldest unread entry, in range order from the pass's first
entry, that has a live slot in the preferred bank, or else the oldest unread entry with a live slot in the other
bank. Because each register has one live slot per pass, the read order does not change the result.

The preferred bank follows from two counts per bank at the start of the cycle. The writes in flight are those in
the bank queue and the live slots in that bank of the entries in Q and M (by the bank bit kept with each live
slot). The waiting writes are the live slots in that bank of the pass's unread entries. The rules below apply in
order.

=====  ===============================================================================================
Rule   Preferred bank
=====  ===============================================================================================
1      the other bank, when one bank has four or more writes in flight and the other fewer than four
2      the bank with more waiting writes
3      the odd bank when the even bank has more writes in flight, and the even bank otherwise
=====  ===============================================================================================

A pass reads at most one entry a cycle and each bank queue writes one register a cycle. For an interval of 48
bundles, with at most 48 live entries and 48 live slots in each bank, a search over write patterns found no pass
longer than 53 cycles (``scripts/apply_search.py``, seeds 1 to 4, 300 starts of 400 steps each, on a copy of this
pipeline). The longest is the interval of Lockstep Compare Unit Design Review, K4, whose entries all write two
registers of one bank. The RTL makes the choice for every possible content of M a cycle ahead and selects it with
M's slots, because the path from M's registers through the next read choice is the longest in the block. The table
gives the pipeline.

=====  =====  ===================================================================================================
Stage  Cycle  Action
=====  =====  ===================================================================================================
R      c      read the live entry chosen by the bank rule when M is free or empties in c
M      c+1    decode and correct the entry (a double-bit error is taken as DBE in c+2), move it into Q at the end if Q is free or empties
Q      q      push a write for each live slot, slot 1 first, except a slot whose decoded idx is 96 or more, which can only follow a double-bit error
W      any    each bank queue writes its head to its macro at address idx >> 1 in every cycle that it starts non-empty, and PEND[idx] clears and the parity flop is written at the end of that cycle
=====  =====  ===================================================================================================

A commit of a range with no log entries still makes a pass, which ends at the end of its first cycle. The two bank
queues hold four writes each, bank 0 for even and bank 1 for odd registers. Q empties in cycle q only when, for
each bank, the start-of-cycle occupancy plus the pushes into it is at most four, and otherwise holds. A pass ends
at the end of the first cycle that starts with no unread live entry, M and Q empty, and both bank queues empty.
Its entries are freed then, and a queued pass becomes the running pass with its first read in the next cycle. The
apply runs in every state except reset, and a rollback does not stop it.

Register r is ready for a restore in cycle c when PEND[r] is clear in both the running and the queued pass.

11 Rollback and Restore
-----------------------

11.1 Rollback
~~~~~~~~~~~~~

ROLLBACK is entered at the end of the cycle in which the controller takes an unexpected mismatch (cycle 3 of
section 5.5) and lasts exactly one cycle (cycle 4). Both stall pins are high from cycle 4. ``lead_rs_flush`` is
high in cycle 4 only, and ``trail_rs_flush`` STAGGER cycles later. At the end of cycle 4:

* the open and closing intervals are discarded (lane allocation and order FIFO back to commit, log allocation back
  to the committed end, written masks cleared)
* the DQ entries of uncommitted bundles are discarded with their credits returned, and every outstanding id
  becomes stale
* P, C and S take the value of K, SKID is emptied, and the idle counter, the self-test arm and period counter, and
  the self-test stall request are cleared
* the state becomes RESTORE, or HOLD by alarm if an alarm is taken in the ROLLBACK cycle (section 7.4)

The apply passes, running and queued, are kept.

11.2 Restore Beats
~~~~~~~~~~~~~~~~~~

Beats are selected from cycle 5. In each cycle the selector picks the lowest-numbered even register that is ready
and not yet sent, and the same for odd registers. If it finds one, the macros are read at address idx >> 1 and the
beat is issued. The ``lead_rs`` registers load at the end of the next cycle, with the data from the macros and its
parity checked (an error is taken as CPARITY in the cycle after the check). Slot 0 carries the even register and
slot 1 the odd one, and a slot with no register carries idx 127 and data 0. After all 96 registers are sent, one
more beat carries idx0 = 96 with the resume PC and idx1 = 97 with the resume status (the flags of the last committed
bundle) in bits 31:0 and the resume count in bits 63:32, and sets ``lead_rs_last``. The ``trail_rs`` outputs repeat
the ``lead_rs`` outputs STAGGER cycles later.

Without the final beat the cores would have no PC to resume from. It gives them the resume PC, defined as pc1 of the
last committed bundle (its next PC), and that bundle's status. A PC does not name a bundle, so the beat also gives
the resume count, the number of bundles committed since the core-domain reset, modulo 2^32 (sections 6.3 and 12.2).
The cores number their bundles the same way and use the count to tell the loads of committed bundles from those of
discarded ones (Lockstep Compare Unit Interface, section 3.3).

11.3 End of Restore
~~~~~~~~~~~~~~~~~~~

RESTORE ends, with RUN from the next cycle, in the first cycle that starts with the final beat at the leading pins
or earlier, no load id stale, and the filter cleared. The first term is a flag, set when the ``lead_rs`` registers
load the final beat and cleared on entry to ROLLBACK. A last stale id or a filter clear in cycle t therefore allows
the end from t+1. With nothing else pending, a final beat issued in cycle c is at the leading pins in c+2, the
state is RUN from c+3 and ``lead_stall`` is low from c+3, unless a resource term of section 5.3 holds it. The
trailing stall falls STAGGER cycles later.

11.4 Restore Timing
~~~~~~~~~~~~~~~~~~~

The restore figure counts from the first cycle of ROLLBACK to the cycle in which the final beat is at the trailing
pins, both included. Its limit is given in section 17. The table gives the timeline with no apply pending, counted
as in section 5.5.

=====================  =============================================================
Cycle                  Event
=====================  =============================================================
3                      mismatch taken, flush and stall registers set
4                      ROLLBACK, both stall pins high, ``lead_rs_flush`` at the pins
5 to 52                48 register beats selected
53                     final beat selected
55                     final beat at the leading pins
55 + STAGGER           final beat at the trailing pins
=====================  =============================================================

The restore figure is then 52 + STAGGER cycles. With an apply pending, a register that a pass writes in cycle w
(counted as above) is ready in w+1, and if it is the last register to become ready the figure is w + 1 + STAGGER.
The last write of a pass is in the cycle before it ends, so when the last register to become ready is the last
write of a pass that ends in cycle e, the figure is e + STAGGER.

At a rollback at most two passes are pending, a running pass P and a queued pass Q (section 6.3). No interval
commits in ROLLBACK or RESTORE, so Q committed in cycle 3 at the latest, and at the start of that cycle P was
running and no pass was queued. With D the length of a pass from its first read to its end, both cycles included,
the two kinds of Q give these bounds.

* Q holds at most four log entries. P makes its first read in cycle 3 at the latest, which it does when it was
  itself queued and the pass before it ended in cycle 2. P ends in cycle D + 2 and Q makes its first read in cycle
  D + 3. With Q's eight writes all in one bank, that bank queue writes them in cycles D + 6 to D + 13, and Q ends
  in cycle D + 14. The figure is D + 14 + STAGGER.
* Q holds more than four log entries. P started cycle 3 with no unread live entry, so at most seven of its writes
  remain, in M, in Q and in one bank queue, and that queue writes them by cycle 9. P ends in cycle 10 at the
  latest, Q makes its first read in cycle 11 and ends in cycle D + 10. The figure is D + 10 + STAGGER.

With the pass bound of section 10.2, D = 53, the first case gives 67 + STAGGER cycles, 68 at STAGGER = 1 and 70 at
STAGGER = 3, and the second 63 + STAGGER cycles, 64 and 66. Both lie within the 72 cycles of section 17.2.

The testbench measures 53 cycles with no apply pending (runs latency, ecc and filter), 56 cycles where the restore
runs beside the whole apply of an interval whose 48 live writes all fall in the even bank, and 66 cycles where run
rollback builds the first case with 48 even writes in P and eight in Q, but with P's first read in cycle 2, one
cycle before the latest. It checks that case at ROLLBACK. With a shorter pause before Q's interval, P makes its
first read in cycle 3 and the reference model gives 67 cycles at STAGGER = 1 and 69 at STAGGER = 3
(``make restore-worst``, which also builds that case with a running pass whose every entry writes two registers of
one bank).

Run rollback ends with twelve more restores of the first case, each from an idle block. Every entry of P writes
two registers of one bank, as in the longest pass of section 10.2, and Q holds four entries with eight even
writes. In nine cases the pause before Q's interval runs from 0 to 8 cycles. In the last three, P waits behind a
pass of all 96 registers, so that its first read comes 3, 2 and 1 cycles before ROLLBACK. The run checks both
passes at each ROLLBACK and that each of these restores ends within 72 cycles. The table gives the figures at
STAGGER = 1. The last case reaches the bound of the first case.

==========================================  ======================================  ==============
Case                                        Cycles from P's first read to ROLLBACK  Restore figure
==========================================  ======================================  ==============
pause of 0 to 8 cycles before Q's interval  4 to 12                                 65 to 57
P behind a full pass, pause of 3 cycles     3                                       66
P behind a full pass, pause of 2 cycles     2                                       67
P behind a full pass, pause of 1 cycle      1                                       68
==========================================  ======================================  ==============

12 Committed State
------------------

12.1 Storage
~~~~~~~~~~~~

The 96 registers are kept in two 64x64 macros, register r at address r >> 1 of ``u_cs_even`` for even r and of
``u_cs_odd`` for odd r. One even-parity flop per register is written with every committed-state write and checked
on each restore read. The resume PC register carries a parity bit, and the resume status and resume count share
one. Both are checked when the final beat is read, and a parity error of either raises CPARITY.

12.2 Initialization
~~~~~~~~~~~~~~~~~~~

After each core-domain reset the state is INIT for exactly 48 cycles, R0 to R0+47. In cycle R0+i the macros write
registers 2i and 2i+1 at address i with the value 0, and their parity flops are set to match. The resume PC, resume
status and resume count are 0, and the cores treat a restore of PC 0 as their reset vector. Both stall pins stay
high through INIT, and RUN begins at R0+48.

Without INIT a rollback before the first commit would restore unknown values with unknown parity.

13 Ring Node and Configuration
------------------------------

The ring node forwards every flit one ``ring_clk`` cycle later and answers packets that carry its node number. The
packet format and the register map are given in the Lockstep Compare Unit Interface, section 5. The four
configuration registers (CONTROL, INJ_MASK, INJ_BIT, INJ_PERIOD) live in the ring domain with a parity bit each,
and their parity is checked continuously. A ring-side error reaches the core domain through a two-flop
synchronizer and raises CFGPARITY.

The core domain works from a copy of the four registers with their parity, checked continuously as well. The copy
and the ring's snapshot of the recorder and status values are exchanged by one toggle handshake, as the table
gives.

=========  ===========================================  ==================================================
Side       Acts when                                    Action
=========  ===========================================  ==================================================
core       synchronized ack equals req                  copy loads the ring holding register, except at the first update after a core-domain reset, core holding register loads recorder and status, req toggles
ring       synchronized req differs from ack            snapshot loads the core holding register, ring holding register loads the configuration, ack takes the synchronized req
=========  ===========================================  ==================================================

At the first update after a core-domain reset the copy keeps its reset values, because the ring holding register
may have been loaded before the reset or early in it. At the second update the ring side has loaded it in answer to
a req toggled after the reset, so the first copy holds every write made during the reset. It arrives about one
handshake after R0, inside INIT.

Each holding register is stable whenever the other side samples it. Ring reads of the status and recorder
registers return the snapshot. The ring-side parity error register loads at the end of every ``ring_clk`` cycle
with the OR of the four register checks, and reaches the controller through two ``core_clk`` flops. The check of
the core copy is combinational, so the controller sees a bad copy in the first cycle after the copy loads.

The data synchronizers of the handshake (req into the ring domain, ack and the ring-side parity error into the
core domain) have no reset and sample in every cycle, reset included. The core holding register has no reset
either and keeps its value through a core-domain reset. The snapshot is a ring-domain register, so a core-domain
reset alone does not clear it, and the first handshake after that reset refreshes it with the recorder's reset
values.

A ring-domain reset returns the configuration to its defaults in both domains. The ring holding register takes the
defaults during the reset, and the core copy follows through the handshake, possibly while the ring domain is
still in reset. Keeping the last copy instead would need handshake state without a defined value at power-up. At
power-up the ring-domain reset must act before the core-domain reset is released, because the ring-side parity
error of the uninitialized registers would otherwise reach the core domain and raise CFGPARITY (Lockstep Compare
Unit Interface, section 9).

The error recorder lives in the core domain and is reset with it alone. It keeps the first error's code, field
vector and compared-bundle count, and saturating counts of unexpected mismatches, corrected codewords and
self-test passes (Lockstep Compare Unit Interface, section 5.2).

14 ECO Revision
---------------

The ECO revision, ``lcu_eco``, adds one term to the close request of section 6.2. A store with attr[0] set ends
its checkpoint interval at the bundle that carries it, and that interval commits in the cycle after the bundle
has compared clean, so device writes are no longer held for the whole interval. The release then follows through
the existing commit path, and the order, credit and filter rules are those of the base revision. The change awaits
the customer's approval of the revised safety concept, so the base revision ships without it and both revisions
are delivered. Every rule of the other sections holds in both revisions unless this section says otherwise.

14.1 Device-Store Close Request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller holds one more flag, DEVICE_CLOSE, which is the device-store term of the close request. The table
gives its value at the end of a cycle, with the first matching row taking effect.

=================================================================================  ==========
Cycle                                                                              Next value
=================================================================================  ==========
core-domain reset active, or the ROLLBACK cycle                                    0
pops a bundle with st0.en and st0.attr[0] set, or with st1.en and st1.attr[0] set  1
closing_fix, from any term                                                         0
any other cycle                                                                    unchanged
=================================================================================  ==========

A bundle popped in a fix cycle belongs to the new open interval, so its device store sets the flag in the cycle
whose fix clears it. The flag is a register, and the request is active from the cycle after the pop.

Counted as in section 5.5 from the cycle in which the trailing copy of the bundle is at the pins, a device-store
bundle pops in cycle 1 - STAGGER at the earliest, and its request is active from cycle 2 - STAGGER, before the
compare result is taken in cycle 3. With no closing record the fix takes place in that cycle and E is the bundle
after the device store. The interval then commits in cycle 4, the cycle after the clean result, when the apply
accepts it (section 6.3). A bundle that waited in the skid FIFO can be compared before it pops, and its interval
then commits in the second cycle after the pop. A device store whose bundle mismatches starts a rollback as any
other mismatch, which discards both intervals and clears the flag.

The request waits while a closing record exists, and it is taken in the first cycle after that record commits. E
is then P of that cycle, so the interval also holds the bundles popped after the device store. The table gives the
outcome where the request meets another close or an apply pass.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - another close term in the same cycle
     - one fix, which also clears DEVICE_CLOSE
   * - closing record waiting for its compare or its apply
     - the fix follows in the cycle after that record commits, with E = P of that cycle
   * - two device stores in consecutive bundles
     - the first ends its interval at once, the second pops in that fix cycle, and its interval is fixed in cycle
       5 of the first and commits once the bundles popped up to cycle 4 of the first have compared clean
   * - apply pass running, none queued
     - a record of at most four log entries commits as the queued pass, and a larger one does so once the running
       pass has read its last entry
   * - apply pass queued
     - the record waits until the running pass ends and the queued pass starts, and then follows the row above

14.2 Release Timing
~~~~~~~~~~~~~~~~~~~

With no older store held and store credits available, the release of a device store is decided in cycle 5 and its
store is at the L2 pins in cycle 7 (section 8.2), 4 cycles after the compare result. Each older bundle with stores
that is still held adds one cycle, because the order FIFO releases one bundle per cycle in program order. The
second of two device stores in consecutive bundles commits once the last bundle popped before its fix has compared
clean, in cycle 7 + STAGGER of the first when the core keeps retiring after it. At STAGGER = 1 that record then
holds four bundles and commits as the queued pass, and its store is at the pins in cycle 10 of its own count. With
nothing popped after the second device store, the same rules give cycle 8.

A device store whose interval holds more than four log entries while a pass of the previous interval is still
reading waits until that pass has read its last entry (section 6.3), and its release is then no earlier than in
the base revision. In run ``device`` such a store comes eight bundles after an interval of 48 entries, whose pass
reads one entry per cycle from cycle -3 of the device store to cycle 44. The record then commits in cycle 45 and
the store is at the pins in cycle 48.

The table gives the cycles from the trailing copy of the bundle at the pins to its device store at the L2 pins, in
run ``device`` (section 14.4) of the reference model at STAGGER = 1, for both revisions with the same stimulus. The
model checks the ECO column as a limit in that run, with 52 cycles for bundle 155.

======================================================================  ======  =========  ===
Case                                                                    Bundle  Base       ECO
======================================================================  ======  =========  ===
after an idle close, no older store held                                20      40         7
mid-traffic, 20 older bundles with stores in its interval               60      60         27
first of two device stores in consecutive bundles                       80      40         7
second of the two                                                       81      40         10
eight log entries behind a running pass of 48 entries                   155     48         48
four log entries behind a running pass of 48 entries, queued            227     43 (a)     7
======================================================================  ======  =========  ===

(a) In the base revision bundle 227 is still open at the rollback of bundle 228, so the figure is that of its
replayed copy.

The sustained workload of section 17.1 holds no device store, so its rate is the same in both revisions. Frequent
device stores make short intervals. A pass reads at most one entry a cycle and ends only once its last writes have
left M, Q and the bank queues (section 10.2), so a run of short intervals can keep the apply behind the commits, as
at an interval of 16 (section 17.1). The log then fills for a few cycles at a time, and the leading stall rises on
its log term. The table gives the rate of the reference model (run 23-restore-bound) over cycles 800 to 2799 of
that workload, seed 1000, with the lane-0 store of every n-th bundle made a device store, against 1,000 bundles per
1,000 cycles in the base revision for every n.

=======  ==================
n        Bundles per kcycle
=======  ==================
48       1,000
16       988
4        994
1        994
=======  ==================

14.3 Apply Passes and Restore Bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At most one interval waits for its apply in the ECO revision too (Lockstep Compare Unit Design Review, S5). The
commit rule of section 6.3 admits a closing record only while no pass is queued, and a record of more than four log
entries only while no pass runs or once the running pass has read its last entry. A short interval closed by a
device store therefore adds no third pass. While a pass is queued the closing record waits, and while it waits the
open interval cannot close, because only one closing record exists. At a rollback at most two passes are pending,
and the closing record and the open interval are discarded.

The device store makes a queued pass of at most four log entries common, so the first case of section 11.4 sets the
restore bound: 68 cycles at STAGGER = 1 and 70 at STAGGER = 3. Run ``device`` reaches this case with a running pass
that writes all 96 registers and makes its first read in cycle 0, and a queued pass of eight writes to even
registers. It measures 64 cycles, three less than the bound because the running pass starts three cycles earlier.
The base revision measures 53 cycles with the same stimulus, because its device store does not close the interval,
and the only pending pass writes the registers in ascending order ahead of the beats.

14.4 Verification
~~~~~~~~~~~~~~~~~

The reference model takes the revision as an option (``LcuModel(eco=True)``), and ``model/gen_vectors.py --eco``
runs the twelve runs of section 17.3 with the same seeds, and run ``device``. Of the twelve, only runs order and
selftest carry device stores, so only their expected outputs differ from the base ones. The generator writes a
run's vectors to ``tests/cases/eco/`` only when they differ from the base file below its comment lines, and removes
the file there otherwise, so the other ten runs read the base vectors in ``tests/cases/``. The base vectors must
therefore be generated first. The generator then checks that the ECO bench names each run once, as
``+test=eco/NAME`` for vectors of its own and as ``+test=NAME`` for shared ones, and fails on any other entry.
The table describes run ``device``.

======  ======  ==================================================================================================
Run     Cycles  Contents
======  ======  ==================================================================================================
device  900     device stores after an idle close, mid-traffic, in two consecutive bundles, behind a running pass and as a queued pass, then a mismatch in the next bundle, so the restore runs with both passes pending, and last a rollback while a device-store request waits behind a closing record
======  ======  ==================================================================================================

Each segment of the run follows an idle gap of at least 40 cycles, which closes the open interval in both
revisions, so each segment starts a new interval at the same bundle. The model checks each figure of section 14.2
against its limit. The testbench compares every store at the L2 pins in every cycle against the vectors, so
RTL that passes run ``device`` has exactly these figures. The testbench prints no figure of its own for them.

The last segment tests the clear of DEVICE_CLOSE in the ROLLBACK cycle. Bundles 250 to 297 write all 96
registers, and the device store of bundle 305 closes the next interval, whose record of eight log entries waits
for their pass. The device store of bundle 309 pops while that record waits, so the flag is set and held until
bundle 311 mismatches. The rollback discards the record and the open interval, and the replay starts at bundle
298, whose store reaches the L2 pins 14 cycles after its trailing copy, once the replayed bundle 305 has closed
the interval again. If the flag survived the rollback, the first replayed bundle would close an interval of its
own and its store would reach the pins 7 cycles earlier. The model checks that the flag is set and the record
exists in that ROLLBACK cycle.

The ECO design file, ``eco/design.json``, lists twelve runs, which is the most that one bench may hold. Run
protocol, whose expected outputs equal the base revision's, runs the base vectors as an extra bench for coverage
and mutants only. The frozen base RTL, run against these vectors, fails runs order, selftest and device at the
first device store that the ECO revision releases earlier, and passes the other nine.

14.5 Implementation
~~~~~~~~~~~~~~~~~~~

The ECO is made after netlist freeze as a script on the frozen routed database, with the RTL and test changes as
patches in ``eco/``. The clock tree stays frozen and at most 250 cells may be added or moved. New flops join
existing clock leaves and scan chains. Two groups of spare cells are placed at floorplan time, one at the centre
of the controller's registers and one at the centre of the registers that drive the store macros' address pins.
Each group holds six scan flops on ``core_clk``, already in the scan chains with their data input tied low, and
14 gates (three NAND2, three NOR2, two INV, two AO22, two OAI21 and two BUF) with tied inputs.

The rule needs one flop for DEVICE_CLOSE, an AO22 for the device-store decode of the head bundle, the set and hold
terms and one more input of the close request, about six cells of the controller's group. DEVICE_CLOSE is a
register whose input takes the pop, so the stall recurrence of section 5.3 gains one register load on the pop. Its
output reaches the fix and, through the registered open count and closing record, the stall forecast of the next
cycle. No path runs from it into ``u_ctrl.lead_stall`` within one cycle, because the fix term of the closing
record's hold condition is redundant (a fix requires no closing record) and synthesis removes it. A synthesis of
the patched RTL gave 757 cells more than the base (89,135 against 88,378, both with the hook nets kept), most
of them from the mapper's restructuring; the edit itself adds eight gates and one flop. ``make eco-rtl`` copies ``rtl/`` to ``build/eco/`` and applies every patch in ``eco/``.

Synthesis keeps the nets that the edit taps as named wires in both revisions: the close request, pop, fix,
rollback and reset of the controller, the head bundle's store enables and the device bits of its two stores
(``head_st_attr``). The driver of the close request is mapped on its own, so that every reader takes the request
from that one net. The edit (``flow/lcu/eco_device.tcl``) finds these nets and the controller's spare group by
name, builds the rule from spare gates and one spare flop, whose clock and scan connections stay as they are, and
moves the close request's readers to the new term. A spare input more than 30 um from every pin of its hook net
gets its own buffers (one BUFx4 per 80 um of the way, the first beside the net's nearest pin), so that no long
branch hangs on the hook net, which in run 21 left 293 ps of slew at the device-bit tap. On the routed database
of run 23-restore-bound it used eight spare gates and one spare flop, added four buffers on the two device-bit
taps (62.4 um and 164.9 um) and moved no cell; no pin of the ECO revision has more than 233.3 ps of slew in its
sign-off run.

The ECO revision's synthesized netlist is the base revision's netlist with the same eight gates and one flop
added on the hook nets (``flow/synth/eco_netlist.py``, ``make eco-synth``), not a fresh synthesis of the patched
RTL. A fresh synthesis (``make eco-resynth``, 89,135 cells against the base's 88,378) restructures logic far from
the change, and against it the equivalence check of the final netlist left 3,430 register next states
undecided. The proof of the ECO revision is therefore made in two steps:

=====================================  ==========================================
Step                                   Check
=====================================  ==========================================
patched RTL against final netlist      sign-off rtl check of ``lcu_eco.toml``
edited netlist against final netlist   sign-off equiv check of ``lcu_eco.toml``
=====================================  ==========================================

Until run 21-rtl-memory the rtl check could not finish on this machine, and an own check of the patched RTL
against the edited netlist stood in; it was removed once the check ran to its end (run 21-rtl-memory), since the
project writes no copy of a check that the sign-off command makes. The ECO revision is signed off with
``signoff/lcu_eco.toml`` against the same limits.

15 Floorplan
------------

15.1 Outline
~~~~~~~~~~~~

The core is a rectangle whose north-south side is 1.6 times its east-west side, sized for 46% utilization of
standard cells and macros. The figure is low because the block is wire-bound and holds macros. The outline was
derived from the synthesized netlist of the frozen RTL (run 10-release-rules), as the table shows, and is fixed
from RTL freeze on.

==================================  =================  ===============================================
Item                                Value              Derivation
==================================  =================  ===============================================
store buffer and log macros         1,966.3 um²        7 x 8.36 um x 33.60 um
committed-state macros              468.2 um²          2 x 8.36 um x 28.00 um
standard cells                      11,302.7 um²       synthesis, 88,488 cells with the macros
cells and macros                    13,737.1 um²       sum
core area                           29,863 um²         sum / 0.46
east-west side                      136.512 um         sqrt(area / 1.6), to the nearest 0.432 um
north-south side                    218.160 um         1.6 x east-west, to the nearest 2.16 um
==================================  =================  ===============================================

The east-west side is a multiple of the site width and of the M5 pitch, and the north-south side a multiple of the
row height and of the M4 pitch. The core is then 29,781.5 um² with an aspect of 1.598 and 46.1% utilization, and
the die adds 2.16 um on every side, 140.832 um by 222.480 um (31,332.3 um²). A placement trial gave 52.9%
utilization with port buffers, tap cells, spares and repair buffers. The RTL before the freeze had a core of
132.192 um by 211.680 um and a die of 136.512 um by 216.000 um, which runs 07-clock-tree to 11-full-pass used. The
plan's outline of about 113 um by 181 um rested on the cell estimate of section 16.4.

15.2 Regions
~~~~~~~~~~~~

The regions follow the data flow, as the table gives.

=============  =====================================================================================================
Region         Contents
=============  =====================================================================================================
west third     leading ingress, skid FIFO and stagger line flowing east, leading output registers along the west edge, the lane 0 store macros and the committed-state macros
middle third   compare trees, controller and the stall loop, load release and read return toward the south, no macro
east third     trailing ingress register, trailing delay lines and output registers along the east edge, the lane 1 store macros and the log macros
north strip    ring node, configuration, recorder, synchronizers, alarm flops
=============  =====================================================================================================

The macros stand in pairs, each pair centred in its third and facing across a channel of about 10.6 um. The first
row stands above the core's south edge by 9% of the core height, at least 14 um, which leaves room for the release
and ECC logic between the store macros and the south pins. The table gives the arrangement, with the lower left
corner of each macro in die coordinates from run 03-placement.

==========  ======  ===  ===========  ==================
Macro       Third   Row  Orientation  Corner (um)
==========  ======  ===  ===========  ==================
u_st0_lo    west    1    MY           10.368, 21.600
u_st0_hi    west    1    R0           29.376, 21.600
u_cs_even   west    2    MY           10.368, 62.640
u_cs_odd    west    2    R0           29.376, 62.640
u_st1_lo    east    1    MY           98.928, 21.600
u_st1_hi    east    1    R0           118.368, 21.600
u_log0      east    2    MY           98.928, 62.640
u_log1      east    2    R0           118.368, 62.640
u_log2      east    3    MY           98.928, 103.680
==========  ======  ===  ===========  ==================

The plan put the log and committed-state macros in one row in the middle of the block. An analysis of a stub of the
block with that row gave 55.7 mV (8.0%) of static drop at the log macros, because no power via may cross the M7
band (section 15.4) and their current could leave only sideways on M6. The macros were therefore moved to the west
and east thirds (run 01-first-placement), which brought the stub to 27.1 mV with the same grid and to 5.9 mV with
the grid of section 15.5.

Macros stay in R0 or MY, so that their pins, all on the left edge on M4, face the channel and the logic they serve.
The channels carry soft placement blockages, which keep the placer out and let repair and hold buffers in. Each
macro input needs room for about five hold buffers, because the macro pins need about 50 ps of hold at every
corner.

15.3 Pins
~~~~~~~~~

Each port group is placed on one edge. Bit i of ``lead_rb_data`` and of ``trail_rb_data`` are at the same height
on the west and east edges, so both copies of a bit meet at the compare on one horizontal line, and the outputs to
the two cores are mirrored alike. On the west and east edges the inputs are on M6 and the outputs on M4, each
group spread evenly from 1 um inside the core corners. North and south pins are on M5, and no pin is on M7. Pins
of one layer stand at least two tracks apart. The table compares the pins of each edge and layer with the tracks
that the edge offers.

===========  =====  ========  =====  ======  ===========
Edge         Pins   Length    Layer  Tracks  Tracks used
===========  =====  ========  =====  ======  ===========
west in      641    211.7 um  M6     3,307   19%
west out     411    211.7 um  M4     4,410   9%
east in      641    211.7 um  M6     3,307   19%
east out     411    211.7 um  M4     4,410   9%
south        605    132.2 um  M5     2,754   22%
north        80     132.2 um  M5     2,754   3%
===========  =====  ========  =====  ======  ===========

Every edge stays below the half of its tracks that the two-track spacing allows. The south edge is ordered from
west to east as the load links, store link 0, the credits and the read return, and store link 1. The north edge
holds the ring, the alarm, the clocks and the resets in its middle at a pitch of 0.192 um, with ``core_clk`` at the
centre, and the scan pairs, ``scan_in[k]`` beside ``scan_out[k]``, chains 0 to 7 to the west and 8 to 15 to the
east.

15.4 Layers and the M7 Band
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power. The top level reserves a third of the M7 tracks for the pair's L2
buses, which cross over the block between the cores. The block leaves that third free as one routing obstruction
on M7 from a third to two thirds of the die width, at full height, with both ends on the 64 nm M7 grid. At the
floorplan of run 03-placement the band runs from x = 45.504 um to x = 91.008 um of the die, 711 of the 2,133
vertical M7 tracks. South pins in the band use M5. The M7 power straps stand only in the west and east thirds, so
no power shape or via (V6 or V7) lies in the band, and M6 carries the supply current across it. The M8 and M9
straps cross above the band through V8 only.

15.5 Power Grid
~~~~~~~~~~~~~~~

The grid is built from M1 to M9, with the block's supply pins VDD and VSS on M9. The table gives its straps, with
the pitch between two straps of one net.

=====  ========  ========  ====================================================================
Layer  Width     Pitch     Where
=====  ========  ========  ====================================================================
M1     18 nm     0.54 um   followpins on every row
M2     18 nm     0.54 um   followpins on every row
M5     0.12 um   2.16 um   whole core, and over each macro to reach its M4 supply bars
M6     0.288 um  4.32 um   whole core
M7     0.288 um  4.32 um   west and east thirds only, clear of the band
M8     1.16 um   4.32 um   whole core
M9     1.16 um   4.32 um   whole core, the supply pins
=====  ========  ========  ====================================================================

The IR-drop limit is 3% per rail, 21.0 mV at the 0.70 V of the power corner. The drops of the block and of the top
level add, so the block's own grid is held to 1.5% (10.5 mV) and the top keeps the other 1.5%. The nine SRAMs are
budgeted at 2 mW each, 18 mW in all. A stub of the block (27,900 cells with the nine macros) drew 2.3 uA/um² of
cell area at an input activity of 0.2, so the full block draws about 2.4 uA/um² of cells.

No V6 or V7 may lie in the band, so every cell in the middle third is fed sideways along M6 from the M7 straps at
the band edges. An M6 strap of pitch p fed from one end over half the band width L drops J p r L² / 2. With
J = 2.4 uA/um², p = 4.32 um, r = 1.32 ohm/um for a 0.288 um strap and L = 19 um, this is 2.5 mV, and every other
level of the grid adds 0.02 to 0.2 mV by the same formula. The band path is therefore the one to size, and the
pitch of the M7 straps in the side thirds and of M8 and M9, which feed the band edges, decides the drop. The table
gives the worst VDD drop of the stub for the main grids tried (OpenROAD, typical corner, 2 mW per macro), with
width and pitch in um.

============  ==========  ===========  ===========  ===========  ===============
Grid          M5          M6           M7           M8 and M9    Worst drop
============  ==========  ===========  ===========  ===========  ===============
first         0.12, 4.32  0.288, 8.64  0.544, 8.64  1.6, 17.28   27.1 mV (3.9%)
denser M5-M7  0.12, 2.16  0.288, 4.32  0.544, 4.32  1.6, 17.28   8.8 mV
denser M8-M9  0.12, 2.16  0.288, 4.32  0.544, 4.32  1.6, 4.32    5.7 mV
as built      0.12, 2.16  0.288, 4.32  0.288, 4.32  1.16, 4.32   5.9 mV (0.85%)
============  ==========  ===========  ===========  ===========  ===============

M8 and M9 carry no signals, so they are made dense at no routing cost. They are 1.16 um wide because straps of
1.0 um and wider need 1.0 um spacing over a long parallel run, which 1.6 um straps at this pitch would break. On
the full netlist of run 02-first-clock-tree, with the clock tree built and an input activity of 0.2, the block drew
57 mW of cells and 18 mW of SRAMs, and the worst drop was 9.5 mV (1.36%) on VDD and 12.1 mV (1.73%) on VSS, at the
typical corner. VSS exceeds the block's share of 1.5% by 0.2 points, and M6 straps of 0.416 um would bring it back
if the top level needs the margin. These figures rest on the typical-only SRAM model and an earlier netlist, so they
are estimates. The drop of the final block with the activity of the sustained workload is not yet measured.

16 Budgets
----------

16.1 Targets
~~~~~~~~~~~~

The table gives the specification's timing and physical limits.

==================================  ==========================================================
Item                                Limit
==================================  ==========================================================
setup                               SS (0.63 V, 100 C) with 5% OCV
hold                                SS and FF
clock uncertainty                   35 ps for setup, 8 ps for hold
scan shift                          100 MHz on both clocks
Vt mix                              SLVT at most 35% of cells, LVT unrestricted
static IR drop                      at most 3% per rail, 2 mW for each SRAM
cells                               about 47,000 planned, at most 94,000
==================================  ==========================================================

16.2 Cycle Budget
~~~~~~~~~~~~~~~~~

At the slow corner a scan flop gives about 57 ps from clock to output and needs 29 ps of setup. Of the 1,176 ps
period, 1,055 ps remain after these and 35 ps of uncertainty, and about 1,000 ps after the 5% derate, for logic
and wire. An AO22 level of the two-rail tree takes about 37 ps. The seven levels of the widest field would fit one
cycle, but the 640 operand bits converge from both sides of the block, so the masking, the injection and four
levels take cycle 1 and the remaining levels take cycle 2. The stall loop has one cycle and keeps the 60 ps of
slack given in section 5.3. An SRAM read takes 218 ps from clock to output in the typical-only macro model, so
figures that rest on it are estimates.

16.3 Port Budgets
~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the port registers, with a minimum external delay of zero.
Every port path is registered inside the block, because no input-to-output path fits one period. The table gives
each budget with the time left inside the block before the derate, after the uncertainty and the flop's setup or
clock-to-output time.

=======================================  ==================  ===========
Path                                     External delay      Inside
=======================================  ==================  ===========
retire bundles in                        530 ps              582 ps
L2 read return and credits in            590 ps              522 ps
stalls out                               640 ps              444 ps
store and load release out               470 ps              614 ps
restore and read data out                470 ps              614 ps
alarm out                                420 ps              664 ps
ring in                                  2.5 ns              2.44 ns
ring out                                 2.5 ns              2.41 ns
scan ports and scan_en, shift mode      3.0 ns              6.9 ns
=======================================  ==================  ===========

Inputs driven with a minimum delay of zero need hold buffers on their paths, which the cell estimate includes.

16.4 Cell Count
~~~~~~~~~~~~~~~

The plan estimated about 10,000 flops at STAGGER = 2, each mapped by ASAP7 with an inverter, about 17,000 other
logic cells and about 3,000 hold buffers on the inputs with zero minimum delay and on the macro inputs, about
40,000 cells in all, and about 2,100 more for each stagger cycle. The first synthesis (run 00-first-synthesis)
gave 60,306 cells at STAGGER = 2 (section 1.1). The estimate had left out the four-entry skid FIFO (2,304 flops),
the load filter and the order FIFO.

The RTL as committed adds the log live bits, the last-writer table, the bank-balanced apply and the 1,024-line
filter, about 27,000 cells in all. Its synthesis at STAGGER = 1 (run 03-placement) gives 84,699 cells with the
macros, of which 13,217 are flops and 8,947 buffers and ties, and an SLVT share of 11.9%. The table gives the flops
of the larger units and the cells of the two largest.

==============  ============  ======  ==================================================================
Unit            Cells         Flops   Main contents
==============  ============  ======  ==================================================================
lcu_ldq         about 24,400  3,742   1,024-line filter with its line decoders and two lookups, load tables, deferred queue
lcu_wblog       about 15,600  2,661   live bits, last-writer table, apply search
lcu_ingress                   3,621   ingress registers and skid FIFO
lcu_stbuf                     857     pointers, order FIFO, release pipeline
lcu_cstate                    646     parity flops, restore selector, resume PC and status
lcu_stagger                   641     stagger line of the leading bundle
==============  ============  ======  ==================================================================

The rules of sections 9.2 to 9.4 add 1,056 flops to lcu_ldq: 1,024 for the third bit of the filter counters, 21
for the last-stores index register, 8 for the clear flags of the DQ entries and 4 for the registered send
conditions, less one flop that the earlier send rule needed. With them, with the mends of run 22-four-faults (a
deferred-load queue of ten entries, the resume count and the load-id check among them) and with the nets that the
ECO taps kept through synthesis, the RTL synthesises to 91,175 cells with the macros and 14,808 flops (run
23-restore-bound). Synthesis takes ABC's fanout buffers out of the netlist, because placement removes every
synthesis buffer and buffers again from placed wires; with them the count of run 22's RTL was 94,170.

The block is therefore about twice the planned 47,000 cells. The planned figure was an estimate, and the count
stays below the specification's ceiling of 94,000 cells. The difference from the plan is recorded as open
(Lockstep Compare Unit Design Review, P2).

16.5 Timing and Size Results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the figures of the final databases of both revisions against their limits (run 23-restore-bound).
The base revision was synthesised from commit 05df50b and laid out by ``make gds`` with the flow of commit
00e98c2, and the ECO revision was made from it by ``make eco-gds`` at commit 3e33309. The figures are those of
their whole sign-off runs unless the row names the flow or the project's floorplan check. The register files are
timed by their typical-only view with a 10% derate, so every figure is an estimate.

========================  ==================  ========================================  ====================================
Figure                    Limit               Base revision                             ECO revision
========================  ==================  ========================================  ====================================
cells with the macros     94,000              91,175 (synthesis), 121,032 placed        91,184 (synthesis), 121,036 placed
SLVT share                35%                 9.5% (floorplan check)                    9.5% (floorplan check)
core                      aspect 1.6          136.512 um x 218.160 um (1.598)           136.512 um x 218.160 um (1.598)
utilization               46% at floorplan    47.7% synthesised (open, 45% to 47%);     the same
                                              62.4% routed (floorplan check)
setup WNS at SS           0 ps                +10.472 ps                                +9.259 ps
setup TNS at SS           0 ns                0 ns                                      0 ns
stall loop slack at SS    60 ps               90.0 ps (flow)                            88.9 ps with the new term (flow)
hold WNS at SS and FF     0 ps                +17.407 ps at SS, +3.253 ps at FF         +17.257 ps at SS, +3.106 ps at FF
clock slew at the sinks   60 ps at TT         53.99 ps                                  53.99 ps
pins over 250 ps slew     0                   0 (worst 233.3 ps)                        0 (worst 233.3 ps)
routing violations        0                   0                                         0
========================  ==================  ========================================  ====================================

In the base revision the ECO stage found no clock net over 54 ps at TT, so no leaf buffer moved. Its threshold
swaps (2 for slew, 330 for setup) and its sizing step (nine capture registers skewed by one buffer, 12 cells
resized, 53 nets routed again) closed setup on extracted wires. The ECO revision's edit routed again only the 23
nets that it changed and buffered its two hook taps longer than 30 um with four added buffers, which keeps every
slew of the revision within 250 ps.

17 Performance and Verification
-------------------------------

17.1 Sustained Workload
~~~~~~~~~~~~~~~~~~~~~~~

The sustained workload offers a bundle from each core in every cycle. Each bundle has two writebacks to uniformly
random registers and two stores, and every fourth bundle has one load, on a link chosen at random. All addresses are
uniformly random. The L2 returns credits at the full release rate, and the interval is the default of 48. In it the
block must accept at least 990 bundles per 1,000 cycles and release two stores per cycle.

The store release path releases at most one bundle per cycle, exactly what the workload offers, so a release cycle
lost is never recovered, and the held stores grow by it. More held stores defer more loads, and each deferred load
waits longer for the older releases, so the deferred-load queue fills. Two rules keep the release fed. The commit
of section 6.3 queues the closing record once the running pass has read its last entry, because a pass of 48
entries takes about as long as the interval and a commit that waited for its last bank write made the release
idle. The deferred-load queue has ten entries, which covers the bursts of deferred loads that a full queue of
eight turned into stalls.

The table gives the rates of the reference model (run 23-restore-bound) over cycles 800 to 2799 of runs of 3,000
cycles and over cycles 10,000 to 19,999 of runs of 20,000 cycles, counted from the first cycle of the run, as the
lowest figure over the seeds named. The variant draws a load for a random quarter of the bundles, returns each
store credit one cycle after its store and each read after 5 to 20 cycles.

==============================  ===========  ==========  ==================  =================
Workload                        Window       Seeds       Bundles per kcycle  Stores per kcycle
==============================  ===========  ==========  ==================  =================
as above                        800-2799     1 to 200    1,000               1,995
as above                        10000-19999  1 to 40     999                 1,997
variant                         800-2799     1 to 100    994                 1,983
==============================  ===========  ==========  ==================  =================

Run workload measures the rates on the RTL over cycles 800 to 2799, and the generator of the testbench measures
twelve further seeds against the same floor (section 17.3).

At intervals of 16 and 32 the apply can take longer than the interval, so the rate there is lower. In the reference
model (run 23-restore-bound), run interval16 gives 782 bundles per 1,000 cycles at an interval of 16 over cycles
500 to 1499 with its own stimulus and seed, and the workload at 32 without loads gives 949 (seed 1000, cycles 800
to 2799).

17.2 Measured Figures
~~~~~~~~~~~~~~~~~~~~~

The table gives the figures that the testbench measures on the block's own outputs, at STAGGER = 1.

.. list-table::
   :header-rows: 1
   :widths: 26 44 10 20

   * - Figure
     - Definition
     - Limit
     - Measured
   * - bench_bundles_per_kcycle
     - leading bundles accepted per 1,000 cycles over the window of run workload given in section 17.1
     - >= 990
     - 1,000 (run workload)
   * - bench_max_stall_latency_cycles
     - first cycle with both stall pins high, less the cycle in which the mismatching trailing bundle is at the pins
     - <= 5
     - 4 (every run with a mismatch)
   * - bench_max_restore_cycles
     - first cycle of ROLLBACK to the final beat at the trailing pins, both included
     - <= 72
     - 68 (run rollback, both passes pending), 53 with no apply pending

17.3 Testbench
~~~~~~~~~~~~~~

The self-checking testbench drives the block from vectors that the reference model writes for each run, at the
STAGGER of the package, and compares every core-domain and ring-domain output in every cycle from the third cycle
after the first reset. While it writes the vectors, the generator also checks that every load returns the newest
older store, that stores reach L2 once each in program order, that no link receives more requests than the credits
it granted, that restores carry the committed registers, PC, status and count, and that read returns arrive only for
outstanding ids. The core model of the testbench skids exactly three bundles, keeps its outstanding loads at a
flush, gives up at the final beat those of bundles at or above the resume count, checks that the data of every kept
load arrives, and presents no bundle after a flush until its stall pin has been low. Every alarm is followed by a
ring read of every register and a core reset. The table lists the runs.

==========  ======  ====================================================================================================
Run         Cycles  Contents
==========  ======  ====================================================================================================
workload    3,000   sustained workload at interval 48, rate over cycles 800 to 2799 against a floor of 990 bundles and 1,980 stores per 1,000 cycles, which the generator also checks with seeds 63, 77, 97, 102, 107, 123, 124, 199, 200, 1, 2 and 3
interval16  2,100   the same traffic at interval 16, rate over cycles 500 to 1499, then the interval changed every 97 cycles
latency     1,600   rollbacks with 0 to 3 bundles in the skid FIFO, then a second mismatch in the first replayed bundle (SECOND)
rollback    23,680  a mismatch right after a commit, a mismatch in the last bundle of a closing interval, a wrong load address with slow returns, rollbacks until every load id has been stale once, a restore beside both apply passes (section 11.4), then after a core reset a load of a committed bundle still at L2 at a rollback, a committed device load held in the deferred-load queue at a rollback, and twelve restores beside a running pass whose every entry writes two registers of one bank and a queued pass of four entries (section 11.4)
selftest    2,400   injections at several masks and bit indices, INJ_PERIOD lowered below the count, every bit into every field, INJ_MASK changed before a check (SELFTEST)
ecc         2,600   single errors at every codeword bit of the store and log words, a store double error, index errors in a live log entry, CPARITY, CFGPARITY
reset       2,600   a core reset alone in mid-traffic with noise on the inputs, a ring reset alone with a read in its first cycle, a core reset in test mode, then a write with wrong parity (CFGPARITY) repaired by a write taken 7 and 16 cycles into a core reset, and a hold request written during a core reset
hold        1,300   every register read and written, INJ_PERIOD also with a value of odd parity, packets for other nodes, two ring holds in one interval, close request, intervals 32 and 48
order       1,500   a device load after a device store to another line in the first bundles after reset, store then load, device store then device load, a younger store after a deferred load, a full deferred-load queue, two pairs of deferred loads that wrap from the last queue place to the first, a line saturated by seven bundles, a line whose double stores count once, idle close, then random traffic with device stores and device loads
credit      2,580   the log, each lane, each load link and the deferred-load queue run out in turn, then all at once, then store credits withheld until the order FIFO holds 256 bundles, 100 store-less bundles, and a drain
protocol    2,260   both cores skid four bundles into a ring hold, so the skid FIFO overflows (PROTOCOL), then, each after a core reset, a leading load whose id is outstanding, two loads of one bundle with one id, a load whose id is in the deferred-load queue, and a load with the id of a load kept through a rollback (PROTOCOL each), beside a fault-free reuse of an id after its return
filter      9,200   a load deferred on a held store in every one of the 1,024 filter lines, queued apply passes, a rollback, then every line saturated by seven held bundles and loaded from, one link at a time, after they are released
==========  ======  ====================================================================================================

All twelve runs pass with zero mismatches against the reference model, with 99.7% of lines and branches covered.

17.4 Model Checking
~~~~~~~~~~~~~~~~~~~

The ordering and replay rules of sections 5, 6, 9 and 11 were checked with two Murphi models before the RTL was
written, and the models follow the rules as this specification states them. ``make model`` generates, compiles and
runs them with rumur, with 4 threads, stuttering deadlock detection and a time-out of 300 s per run, and it fails
on a failed property, a deadlock, a cover that is never reached, a time-out or a missing result. Progress is
checked by an invariant that drives every reachable state back to an idle RUN state within a bound, with no new
bundles and an environment that answers at once. The message model runs twice, at the size described below
(``lcu_msgs``) and with the release path resized (``lcu_msgs_release``). ``make model-broken`` runs three copies
of the models, each with one rule broken as in a fault that the Lockstep Compare Unit Design Review lists (L2,
D11 and F4), and each copy must stop on its own failure. The table gives the last results.

====================================================  =======  ===========  =========  ==================================================
Run                                                   States   Rules fired  Time       Result
====================================================  =======  ===========  =========  ==================================================
lcu_msgs                                              430,909  2,375,597    86 s       no error, every cover reached
lcu_msgs_release                                      276,651  1,555,127    77 s       no error, every cover reached
lcu_pipe                                              278,089  9,131,121    52 s       no error
lcu_pipe, 3-entry skid FIFO (L2)                      25,398   165,877      1 s        skid FIFO overflow, as intended
lcu_msgs, clear flag set for device loads (D11)       104      107          below 1 s  device load at L2 in one cycle with an older
                                                                                       store, as intended
lcu_msgs, DQ discarded, stale returns dropped (F4)    725      841          below 1 s  load of a committed bundle lost, as intended
====================================================  =======  ===========  =========  ==================================================

``make model`` takes about 4 minutes in all, and ``make model-broken`` about 30 s. With 4 threads the state count
at which a broken copy stops varies from run to run.

The rules of ``lcu_msgs`` were also broken one at a time on a copy, and each copy was run at both sizes where the
size can reach the rule. The table gives the rule broken and the failure that stopped the run. Every broken rule
was caught. The order rule that looks past a waiting entry needs two DQ entries, so only ``lcu_msgs`` catches it,
and the store-credit term needs a lane with more entries than its link has credits, so only ``lcu_msgs_release``
catches that one. Rules of the rollback are checked in ``lcu_msgs`` alone, because ``lcu_msgs_release`` has no
rollback.

============================================================  ========================  ===============================================
Rule broken                                                   Run                       Failure
============================================================  ========================  ===============================================
clear flag set for device loads                               both                      device load reached L2 in one cycle with an
                                                                                        older store
clear flag set whatever LSI holds                             both                      store and load to one address reached L2 in
                                                                                        one cycle
send without the order-FIFO position term                     both                      load reached L2 before an older store to its
                                                                                        address
send without the term on a release decided in c-1             both                      store and load to one address reached L2 in
                                                                                        one cycle
device load sent before its bundle commits                    both                      device load reached L2 before its bundle
                                                                                        committed
order rule that releases the bundle of a waiting load         both                      younger store passed an older load
order rule that looks past a DQ head that is not sent         lcu_msgs                  store younger than a waiting deferred load
                                                                                        reached L2
release without the store-credit term                         lcu_msgs_release          store credit counter written below zero
whole DQ kept at a rollback                                   lcu_msgs                  load in flight that the core does not wait for
no id marked stale at a rollback                              lcu_msgs                  read return for an id the block does not hold
deferred load sent in the ROLLBACK cycle                      lcu_msgs                  read return for an id the block does not hold
return of a stale id dropped                                  lcu_msgs                  load of a committed bundle lost
no final beat, so the core gives up no load                   lcu_msgs                  load lost outside a restore
RESTORE ends in the cycle of the last stale return            lcu_msgs                  stale read return taken by the core
core matches a return against a bundle of the same cycle      lcu_msgs                  stale read return taken by the core
============================================================  ========================  ===============================================

The message model, ``lcu_msgs``, follows the block cycle by cycle through the store lanes, the order FIFO, the
release decision and its two-stage pipeline, the store and load credits, the pop needs, the open and closing
interval with a close request from the DQ and from idle, the filter, the DQ with its send conditions, clear flag,
last-stores register, committed flag and order rule, device loads, the outstanding and stale tables with the
read-return path, the ROLLBACK cycle that keeps the deferred loads of committed bundles, and the end of RESTORE. The
leading core is modelled for its loads. It holds each load until the return arrives, takes every return before,
with and after the flush, matches a return only against the loads of bundles that it delivered in earlier cycles,
and at the final beat gives up the loads of the discarded bundles.

The model checks that stores reach L2 in program order, that every load sees every older store to its address, that
no younger store reaches L2 before or with a load, that a device load leaves only from a committed bundle and
reaches L2 after every older store, that no credit, lane, FIFO or queue overflows, that the filter covers every held
store and never goes below zero, that no id is in flight twice or delivered again while the block holds it, that the
core takes no return that it does not wait for, and that every load of a committed bundle stays in flight across a
rollback until its return reaches the core. Its covers show a rollback that keeps a deferred load, a deferred device
load, and a load at L2 together with a deferred load, a kept load and a kept device load sent during RESTORE, the
return of a kept load after the flush and of a given-up load in RUN, a clear load sent beside the release of the
cycle before, a release decided in the cycle of the send that it waited for, and a committed bundle held back by a
store credit. A cover that the size of a run cannot reach holds at once in that run.

The model leaves out the following, to stay within the time-out.

* Each lane has one entry and the order FIFO two, the ratio of the block's 256 entries to two lanes of 128. With
  two-entry lanes and an order FIFO of four the model had explored 2.4 million states when it reached the time-out.
* One load slot and its link, one memory address and one device address, an interval of two bundles, two load ids
  and two load credits, and a DQ of two entries instead of ten.
* The L2 takes each store and returns its credit at once, and credit pulses count in the cycle in which they
  arrive, without the pin registers of section 8.3. Only loads wait at L2 for an arbitrary time. With one-entry
  lanes a lane's next store then commits only after the credit of the store before it has returned, so no credit
  ever holds a release back. ``lcu_msgs_release`` therefore has two-entry lanes, an order FIFO of four and one
  store credit per link, with one load id, one load credit, a DQ of one entry and no rollback.
* The compare and the apply are one commit event allowed whenever a closing interval exists, so every case of the
  commit rule of section 6.3 lies inside the model, a record queued behind a pass that has only its pipeline left
  included. A ring close request acts like the idle request.
* RESTORE lasts at least 3 cycles instead of at least 49, which is longer than every pipeline in the model.
* One rollback, no alarm, HOLD, reset or INIT, credit counters that start full, and no log, ECC, trailing core or
  ECO term. A load id that the block still holds is a failed property instead of a PROTOCOL alarm.
* No stall. When a popped bundle loads on the link of a ready send, either the pop or the send takes the link,
  which covers both outcomes of the link rule of section 5.2. A core delivers a bundle in the cycle of its pop, so
  it can deliver one in the first RUN cycle after a restore, earlier than Lockstep Compare Unit Interface, section
  3.1, allows.
* Filter counts without saturation, which at this size never reach 7.
* The core keeps of each load's bundle number only whether the bundle has committed, because the model counts
  bundles from the last commit.

The pipeline model, ``lcu_pipe``, follows sections 5.1 to 5.3 cycle by cycle, with the ingress register, the
four-entry skid FIFO, the pop with its fit and interval terms, and the stall forecast, in RUN, HOLD by ring,
ROLLBACK and RESTORE. Four resources are taken at a pop and freed in any subset in any cycle (one log entry, one
slot of lane 0, two credits of load link 0 and three DQ places against a worst case of two), and the core skids at
most three bundles from its first stalled cycle. The model checks that the skid FIFO never overflows, that no bundle
is lost, duplicated or popped out of order, that no pop fails in a cycle whose stall pin was low, and that only the
bundles that a flush cancels are dropped. It leaves out the self-test stall term, which only raises the stall, the
hold of a pop by a deferred-load send, which acts only while the stall is high (section 5.2), lane 1 and load link
1, which follow the rules of lane 0 and link 0, INIT and reset, HOLD after an alarm, and the trailing side. It
allows at most one controller event per cycle.

The models found four faults in the rules as first written and one gap in the core's contract, which the Lockstep
Compare Unit Design Review lists as F1 to F5 with their fixes. The rules that the models had to fix where the text
was silent are stated in this specification and in the Lockstep Compare Unit Interface. These are the order of
accesses at the L2 by the cycle in which they reach its pins, the filter clear taking priority over a decrement, a
deferred load never sent in the cycle of its deferral, and a core matching a return only against the loads of
bundles that it delivered in earlier cycles.
