Lockstep Compare Unit Interface
===============================

1 Port Groups
-------------

The block has 2,789 signal pins. Each interface group is placed on one edge, with the leading core's ports on the
west, the trailing core's on the east, L2 on the south, and the ring, alarm, clocks, resets and scan on the north.
The table gives the pin count of each group.

=====  ========================  ====
Edge   Group                     Pins
=====  ========================  ====
west   leading core in           641
west   leading core out          411
east   trailing core in          641
east   trailing core out         411
south  store release             230
south  load release              106
south  from L2                   269
north  ring                      40
north  alarm                     2
north  clocks, resets and test   38
=====  ========================  ====

Cycles, sequence numbers and the internal resets are defined in the Lockstep Compare Unit Specification, section
2. Every output except ``scan_out`` comes from a register, and every core-domain input is sampled by a register.

2 Ports
-------

2.1 Clocks, Resets and Test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock, reset and test ports are listed below. The budgets of the scan ports apply in shift mode, and in
functional mode ``scan_en`` and ``test_mode`` are held low. In shift mode ``scan_en`` is timed against the budget
of each clock into that clock's scan flops and clock-gate test enables, for setup and hold, at the shift period,
which covers its change between the last shift edge and the capture edge. Between the clocks it is bounded to one
shift period without a hold check, because the tester sets no phase between them.

==========  ===  =====  ========  ========  ==================================================================
Port        Dir  Width  Clock     Budget    Meaning
==========  ===  =====  ========  ========  ==================================================================
core_clk    in   1                          core clock, 850 MHz in func, 100 MHz in shift
ring_clk    in   1                          ring clock, 200 MHz and asynchronous to core_clk, 100 MHz in shift
rst_n       in   1      async               core-domain reset, active low
ring_rst_n  in   1      async               ring-domain reset, active low
scan_en     in   1      both      3.0 ns    scan shift enable, also the test enable of the clock gates
test_mode   in   1      both      3.0 ns    high in test, bypasses both reset synchronizers
scan_in     in   16     both      3.0 ns    chain inputs, chains 0 to 14 on core_clk, chain 15 on ring_clk
scan_out    out  16     both      3.0 ns    chain outputs, tied low in the RTL and driven by the chains after stitching
==========  ===  =====  ========  ========  ==================================================================

2.2 Leading Core
~~~~~~~~~~~~~~~~

The leading core's ports are on the west edge.

==============  ===  =====  ========  ======  ===========================================================================
Port            Dir  Width  Clock     Budget  Meaning
==============  ===  =====  ========  ======  ===========================================================================
lead_rb_valid   in   1      core_clk  530 ps  retire bundle valid
lead_rb_data    in   640    core_clk  530 ps  retire bundle, laid out as in the Specification, section 3
lead_stall      out  1      core_clk  640 ps  stall, section 3.1
lead_rd_valid   out  1      core_clk  470 ps  read return valid
lead_rd_id      out  8      core_clk  470 ps  load id of the return
lead_rd_data    out  256    core_clk  470 ps  read data
lead_rs_flush   out  1      core_clk  470 ps  flush, high for one cycle at a rollback
lead_rs_valid   out  1      core_clk  470 ps  restore beat valid
lead_rs_last    out  1      core_clk  470 ps  final beat, which carries the resume PC, status and count
lead_rs_idx0    out  7      core_clk  470 ps  slot 0 index, an even register, 96 for the resume PC, or 127 for an empty slot
lead_rs_data0   out  64     core_clk  470 ps  slot 0 value
lead_rs_idx1    out  7      core_clk  470 ps  slot 1 index, an odd register, 97 for the resume status and count, or 127 for an empty slot
lead_rs_data1   out  64     core_clk  470 ps  slot 1 value
==============  ===  =====  ========  ======  ===========================================================================

2.3 Trailing Core
~~~~~~~~~~~~~~~~~

The trailing core's ports are on the east edge, with the same names under the prefix ``trail_``, the same widths
and the same budgets. Each trailing output repeats the leading output of the same name exactly STAGGER cycles
later, with the one exception of ``trail_stall`` given in section 3.1.

==============  ===  =====  ========  ======  ===========================================================================
Port            Dir  Width  Clock     Budget  Meaning
==============  ===  =====  ========  ======  ===========================================================================
trail_rb_valid  in   1      core_clk  530 ps  retire bundle valid
trail_rb_data   in   640    core_clk  530 ps  retire bundle
trail_stall     out  1      core_clk  640 ps  stall
trail_rd_valid  out  1      core_clk  470 ps  read return valid
trail_rd_id     out  8      core_clk  470 ps  load id of the return
trail_rd_data   out  256    core_clk  470 ps  read data
trail_rs_flush  out  1      core_clk  470 ps  flush
trail_rs_valid  out  1      core_clk  470 ps  restore beat valid
trail_rs_last   out  1      core_clk  470 ps  final beat
trail_rs_idx0   out  7      core_clk  470 ps  slot 0 index
trail_rs_data0  out  64     core_clk  470 ps  slot 0 value
trail_rs_idx1   out  7      core_clk  470 ps  slot 1 index
trail_rs_data1  out  64     core_clk  470 ps  slot 1 value
==============  ===  =====  ========  ======  ===========================================================================

2.4 L2
~~~~~~

The L2 ports are on the south edge. Store link k carries lane k, and load link k carries load slot k of the
bundle.

==============  ===  =====  ========  ======  ===========================================================================
Port            Dir  Width  Clock     Budget  Meaning
==============  ===  =====  ========  ======  ===========================================================================
l2_st0_valid    out  1      core_clk  470 ps  store valid on link 0
l2_st0_addr     out  40     core_clk  470 ps  store address
l2_st0_data     out  64     core_clk  470 ps  store data
l2_st0_be       out  8      core_clk  470 ps  byte enables
l2_st0_attr     out  2      core_clk  470 ps  attributes, bit 0 for device memory
l2_st1_valid    out  1      core_clk  470 ps  store valid on link 1
l2_st1_addr     out  40     core_clk  470 ps  store address
l2_st1_data     out  64     core_clk  470 ps  store data
l2_st1_be       out  8      core_clk  470 ps  byte enables
l2_st1_attr     out  2      core_clk  470 ps  attributes
l2_ld0_valid    out  1      core_clk  470 ps  load valid on link 0
l2_ld0_addr     out  40     core_clk  470 ps  load address
l2_ld0_size     out  2      core_clk  470 ps  load size, carried from the bundle
l2_ld0_attr     out  2      core_clk  470 ps  attributes, bit 0 for device memory
l2_ld0_id       out  8      core_clk  470 ps  load id
l2_ld1_valid    out  1      core_clk  470 ps  load valid on link 1
l2_ld1_addr     out  40     core_clk  470 ps  load address
l2_ld1_size     out  2      core_clk  470 ps  load size
l2_ld1_attr     out  2      core_clk  470 ps  attributes
l2_ld1_id       out  8      core_clk  470 ps  load id
l2_credit_st    in   2      core_clk  590 ps  store credit pulses, bit k for store link k
l2_credit_ld    in   2      core_clk  590 ps  load credit pulses, bit k for load link k
l2_rd_valid     in   1      core_clk  590 ps  read return valid
l2_rd_id        in   8      core_clk  590 ps  load id of the return
l2_rd_data      in   256    core_clk  590 ps  read data
==============  ===  =====  ========  ======  ===========================================================================

2.5 Ring and Alarm
~~~~~~~~~~~~~~~~~~

The ring and alarm ports are on the north edge.

==============  ===  =====  ========  ======  =====================================================================
Port            Dir  Width  Clock     Budget  Meaning
==============  ===  =====  ========  ======  =====================================================================
ring_in_valid   in   1      ring_clk  2.5 ns  ring flit valid
ring_in_data    in   16     ring_clk  2.5 ns  ring flit
ring_out_valid  out  1      ring_clk  2.5 ns  ring flit valid, one ring_clk cycle after the input
ring_out_data   out  16     ring_clk  2.5 ns  ring flit
ring_node_id    in   6      ring_clk  2.5 ns  node number, a static tie-off at the die level
alarm_p         out  1      core_clk  420 ps  two-rail alarm, true rail
alarm_n         out  1      core_clk  420 ps  two-rail alarm, complement rail
==============  ===  =====  ========  ======  =====================================================================

2.6 Output Values
~~~~~~~~~~~~~~~~~

Every data output is 0 in each cycle in which its valid is 0. This holds for ``rd_id`` and ``rd_data`` under
``rd_valid``, for the ``rs`` indices, data and ``rs_last`` under ``rs_valid``, for the fields of each store and
load link under its valid, and for ``ring_out_data`` under ``ring_out_valid``. During a reset of its domain each
stall output is 1, ``alarm_p`` and ``alarm_n`` are 0 and 1, and every valid, flush and last output is 0. Nothing
is defined before the first reset has acted, and outputs are checked from the cycle after the internal reset has
been active for one full cycle.

3 Core Interface
----------------

3.1 Retire Bundles and Stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each core delivers at most one bundle per cycle on ``rb_valid`` and ``rb_data``. A core may deliver a bundle in
cycle t only if its stall pin was low in cycle t-3, so it delivers at most three bundles after its stall pin rises.
The block accepts every bundle that the core delivers under this rule. A leading bundle at the pins in cycle t is
dropped if the state in cycle t+1 is INIT, ROLLBACK or RESTORE. Bundles that the skid rule allows in the flush
cycle and the two cycles after it are dropped. After them, a core presents no valid bundle until its stall pin has
been low, also once it holds the final restore beat, because RESTORE can last beyond that beat while a stale load
is still at L2.

``trail_stall`` repeats ``lead_stall`` STAGGER cycles later, except at a mismatch that leads to a rollback and at
an alarm. Both stall pins are then high in the same cycle, at the latency given in the Specification, section 5.5.

3.2 Read Return
~~~~~~~~~~~~~~~

A return at the L2 pins in cycle t appears on ``lead_rd_valid``, ``lead_rd_id`` and ``lead_rd_data`` in cycle t+2,
and on the trailing ports STAGGER cycles later. A return is not flow-controlled, and the core must take it in the
cycle it appears. Returns reach a core before, with and after its ``rs_flush``, and the core ignores a return whose
id it holds no load for. A core matches a return only against the loads of bundles that it delivered in earlier
cycles, because the last return of a load outstanding at a rollback can appear in the first cycle in which the core
delivers again.

A core gives the two loads of one bundle different ids, and uses an id again only after the return of its previous
load with that id has reached it, or after it has given that load up at a final restore beat (section 3.3). The
block raises PROTOCOL on a leading load that breaks this rule (section 5.3).

3.3 Flush and Restore
~~~~~~~~~~~~~~~~~~~~~

At a rollback ``rs_flush`` is high for one cycle. The core then discards its work in flight, keeps its outstanding
loads and waits for the restore. Each of the 96 registers arrives exactly once in a beat, in an order chosen by the
block, and the beats need not be in consecutive cycles. Slot 0 carries even registers and slot 1 odd registers.
The final beat has ``rs_last`` set and carries index 96 with the resume PC in slot 0, and index 97 in slot 1 with
the resume status (the retire status of the last committed bundle) in bits 31:0 and the resume count in bits
63:32. The core resumes at the resume PC once its stall pin falls. The resume PC is the next PC of the last
committed bundle, or 0, the reset vector, when no interval has committed since the last core-domain reset.

Each core numbers the bundles that it delivers and that are not dropped (section 3.1), from 0 after a core-domain
reset, modulo 2^32. The resume count is the number of the first bundle after the last committed bundle, or 0 when
no interval has committed since the last core-domain reset, and the core numbers the bundles that it delivers after
the restore from it. A PC does not name a bundle, since a loop retires the same PCs again, so the cores must use the
count. Bundle n lies below the resume count R when (R - n) mod 2^32 is in the range 1 to 2^31 - 1, and at or above
it otherwise. The load age rule of section 9 makes this comparison exact for every load that a core holds at a
final beat. The block keeps the loads of committed bundles through a rollback (section 7.3), and a core follows
these rules:

* At the final beat it gives up the loads of bundles at or above the resume count and keeps the others until their
  data arrives, whether that return came before, with or after the flush.
* It writes a load's data into a register only through a writeback of a later bundle, so the data reaches the
  committed state through the writeback log. A kept load's data is written back by a bundle delivered after the
  restore, so no restore beat carries it or overwrites it.
* It never delivers a writeback to the destination register of an older load whose writeback it has not yet
  delivered, so a kept load's writeback never passes a younger write to the same register.

4 L2 Interface
--------------

4.1 Store Release
~~~~~~~~~~~~~~~~~

A store is released on link k when its valid is high, and each store takes one store credit of its link. Stores
are released in program order. A bundle's two stores are released in the same cycle, with link 0 older than link
1, and at most one bundle's stores are released per cycle. The L2 must apply stores in release order, and link 0
before link 1 within a cycle. A store that had a double-bit error is still released with its uncorrected data, and
the alarm pins rise in the next cycle.

4.2 Load Release
~~~~~~~~~~~~~~~~

A load is released on link k when its valid is high, and each load takes one load credit of its link, reserved
when its bundle is popped. A fresh load is at the pins in the cycle after its bundle is popped. A deferred load is
at the pins at least one cycle after every older store to its line and before every younger store (section 7). A
device load (attr bit 0 set) is released only after its bundle has committed, and at least one cycle after every
older store.

A load and a store to the same address never reach the L2 pins in the same cycle, so the L2 sees their order from
the cycles of arrival alone.

4.3 Credits
~~~~~~~~~~~

Each bit of ``l2_credit_st`` and ``l2_credit_ld`` is a one-cycle pulse that returns one credit to its link. The L2
grants at most 16 credits per link. Each pulse is registered at the pins, and its credit is counted one cycle
later (section 7.6). The block's counters start at 0 after a core-domain reset, and the L2 returns its full credit
count as pulses after the reset (section 9).

4.4 Read Return from L2
~~~~~~~~~~~~~~~~~~~~~~~

The L2 returns each released load exactly once on ``l2_rd_valid``, ``l2_rd_id`` and ``l2_rd_data``, in any order.
The block accepts a return in every cycle outside reset.

4.5 Device Stores in the ECO Revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision (Specification, section 14) has the same ports, encodings, credit rules and release order as the
base revision. Only the cycle in which a device store (attr bit 0 set) is released differs. Its bundle ends its
checkpoint interval, and the interval commits in the cycle after the bundle compares clean. With no older store
held, no apply pass in the way and store credits available, the store reaches the L2 pins 7 cycles after the
trailing copy of its bundle is at the core pins, and each older bundle with stores still held adds one cycle.

The cores see the shorter intervals in two ways. A rollback resumes after the last committed bundle, which is
often a device store that has just compared clean, so less work is replayed. When device stores are frequent, the
apply falls behind the short intervals and ``lead_stall`` rises more often (Specification, section 14.2, gives the
rates). The skid, flush, restore and read-return rules are unchanged, and a restore still completes within 72
cycles, the bound of the base revision with both apply passes pending (Specification, section 11.4).

5 Ring Interface
----------------

5.1 Flits and Packets
~~~~~~~~~~~~~~~~~~~~~

The ring carries 16-bit flits with a valid. Every node forwards every flit one ``ring_clk`` cycle later. A packet
is two consecutive valid flits, a header and then a data flit. Each node counts valid flits as header and data in
turn from its ring-domain reset. The header is laid out as the table gives.

=======  =====================================================================================
Bits     Contents
=======  =====================================================================================
[15:10]  node number
[9:8]    operation, 0 read, 1 write, 2 read response, 3 write response
[7]      data parity, the XOR of the 16 data bits (even parity)
[6:0]    register address
=======  =====================================================================================

A packet whose node number differs from ``ring_node_id``, or whose operation is 2 or 3, passes unchanged. For a
read addressed to the node, the header goes out with operation 2 and with the parity of the register value, and
the data flit is replaced by the register value. For a write addressed to the node, the register takes the data
flit and the header's parity bit, the header goes out with operation 3, and the data flit passes unchanged. A read
takes the register value in the cycle of its header, so the outgoing parity and data agree even if the snapshot
changes between the two flits. A read or write addressed to the node is always answered with operation 2 or 3,
also at an unmapped or read-only address.

5.2 Registers
~~~~~~~~~~~~~

The node's registers are 16 bits wide. The four read-write registers live in the ring domain and hold a parity bit
each, whose reset value is the parity of the register's reset value. The read-only registers return the snapshot
of the core domain's values taken at the last handshake (Specification, section 13). The read-write registers
store only their listed bits and the parity bit as sent, so a write that sets an unlisted bit with correct parity
over all 16 bits leaves a parity mismatch and raises CFGPARITY. Unlisted bits and other addresses read 0, and
writes to other addresses and to read-only registers are ignored. The recorder registers are reset with the core
domain alone, and the snapshot reads 0 after a ring-domain reset until the next handshake.

=======  ===============  ======  ======  ==============================================================================
Address  Name             Access  Reset   Fields
=======  ===============  ======  ======  ==============================================================================
0x00     CONTROL          rw      0x0002  [1:0] interval (0 for 16, 1 for 32, 2 and 3 for 48), [2] hold request, [3] close request, [4] inject enable
0x01     INJ_MASK         rw      0       [8:0] mask of fields 0 to 8
0x02     INJ_BIT          rw      0       [4:0] bit index within each selected field
0x03     INJ_PERIOD       rw      0       [15:0] injection period in core_clk cycles, 0 for none
0x08     STATUS           ro              [2:0] controller state, [3] alarm, [7:4] cause of the first alarm since the core-domain reset, 0 while no alarm is raised
0x09     FIRST_ERROR      ro      0       [3:0] code of the first error of any code after reset, [13:4] its field mismatch vector (fields 0 to 9)
0x0A     FIRST_SEQ        ro      0       [15:0] valid, non-injected results taken before the cycle in which the first error is recorded, wrapping
0x0B     MISMATCH_COUNT   ro      0       unexpected mismatches, the alarming second one included, saturating
0x0C     CORRECTED_COUNT  ro      0       corrected codewords, up to six per cycle, counted at the end of the cycle after their decode, saturating
0x0D     SELFTEST_COUNT   ro      0       self-test passes, saturating
=======  ===============  ======  ======  ==============================================================================

5.3 Error Codes
~~~~~~~~~~~~~~~

The error codes in STATUS and FIRST_ERROR are listed below. Code 1 is recorded but raises no alarm.

====  =========  ===================================================================================
Code  Name       Cause
====  =========  ===================================================================================
1     MISMATCH   first unexpected mismatch, which starts a rollback
2     SECOND     second unexpected mismatch before the next clean close
3     SELFTEST   a self-test result other than the expected one
4     DBE        double-bit error in a store release or in a log read
5     CPARITY    parity error of the committed state read for a restore
6     CFGPARITY  parity error of a configuration register or of its core-domain copy
7     PROTOCOL   skid FIFO overflow, or a popped load whose id the block still holds or that shares its id with the other load of its bundle (Specification, section 7.4)
====  =========  ===================================================================================

6 Alarm
-------

The alarm is two-rail, from two separate flops. The table gives its encoding.

=======  =======  ====================================
alarm_p  alarm_n  Meaning
=======  =======  ====================================
0        1        no alarm
1        0        alarm
0        0        fault of the alarm path
1        1        fault of the alarm path
=======  =======  ====================================

An alarm taken in cycle t shows at the pins from t+1 and stays until a core-domain reset. DBE, CPARITY and PROTOCOL
on a load id are taken in the cycle after the check that finds them (the pop for a load id), so they show at the
pins two cycles after the check, and they are recorded in the cycle in which they are taken.

7 Requests That Meet
--------------------

This section gives the outcome wherever two requests meet on one address or resource, or states that their order
is free.

7.1 A Load Against Held Stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A load whose line may hold a store that the block still holds is deferred. It is sent only when every older store
has been released, and it reaches the L2 pins at least one cycle after every older store to its 64-byte line. The
stores of the last older bundle with stores can reach the pins in the same cycle as a load that is not a device load
when each of them differs from the load in addr[15:6], and their order against the load is free. A load whose line
holds no store in the block is sent at once, and it may pass older stores to other lines, whose order against it is
free. Because the L2 answers a load with the newest store before it at its pins (section 9), every load returns the
newest older store to its address. Loads of one bundle never need that bundle's stores, which are younger.

7.2 A Deferred Load Against a Younger Store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No store younger than a deferred load is released while the load waits. The oldest younger bundle with stores can
be released in the cycle in which the load is sent, and its stores reach the L2 pins one cycle after the load.

7.3 Device Loads
~~~~~~~~~~~~~~~~

A device load waits until its bundle has committed and every older store has been released, and it reaches the
L2 pins at least one cycle after every older store. Device loads leave the deferred-load queue one per cycle in
program order, so device loads and device stores reach the L2 in program order.

A rollback keeps the deferred loads of committed bundles, device loads included, and sends each of them later,
exactly once. It discards the deferred loads of the other bundles. The returns of every load outstanding at the
rollback are forwarded to both cores (section 7.8), and the cores keep the loads of committed bundles (section
3.3), so the data of every load of a committed bundle reaches both cores. A rollback never reissues a device
load.

7.4 The Two Store Links in One Cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two stores in one cycle always belong to one bundle, and link 0 is older. Where both write one address, the bytes
of link 1 are newest.

7.5 The Load Links and the Deferred Queue in One Cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two fresh loads in one cycle belong to one bundle, and their order is free. A deferred load and the next bundle
to pop compete for a load link only when that bundle has a load on the deferred load's link. While ``lead_stall``
is low the bundle pops and the deferred load waits. While ``lead_stall`` is high the deferred load is sent and the
bundle waits for a later cycle. A deferred load and a fresh load on different links in one cycle are both sent,
and their order is free, because a fresh load is never a device load and never shares a line with a held store.

7.6 A Credit Against Its Use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit pulse at the pins in cycle t is counted at the end of t+1, together with any release or pop in t+1 that
takes a credit of the same link. Releases and pops read the start-of-cycle counters, so the returned credit can
first be taken in t+2. A discarded deferred load returns its load credit at the end of the ROLLBACK cycle.

7.7 Credits Against a Reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit pulse at the pins in a cycle in which the core-domain reset is active, or in the cycle before the reset
becomes active, is lost. The first pulse that counts is one at the pins in R0, counted at the end of R0+1. Because
the L2 ends share ``rst_n``, the L2 forgets its grants at the same time and returns its full credit count after the
reset (section 9), so the counts on both sides agree.

7.8 A Read Return Against a Rollback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every id outstanding at the end of the ROLLBACK cycle becomes stale. Every return is forwarded to both cores,
whether its id is outstanding, stale or neither, and clears the id. A return at the pins up to and including the
ROLLBACK cycle clears its id before it can become stale. The core takes the returns of the loads that it keeps
(section 3.3) and drops the others. A load sent and a return of the same id in one cycle leave the id
outstanding.

7.9 A Reissued Load Against an Old Return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RESTORE ends only when no id is stale, which is when the L2 has returned every load outstanding at the rollback. A
load reissued after the restore can therefore never take an old return, even with the same id. A kept deferred
load is sent after the rollback as an ordinary load, and its core holds its id until the return.

7.10 Store Release Against a Rollback or an Alarm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Committed stores keep draining in every state, during ROLLBACK, RESTORE and HOLD included. Stores of the open and
closing intervals are discarded at a rollback and never reach the L2.

7.11 A Restore Read Against the Apply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register is read for a restore only when no pending pass still has to write it, so every restore beat carries
the register's committed value.

7.12 A Ring Access Against a Core-Domain Reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring keeps running while the core domain is in reset. A write to a configuration register is taken at once in
the ring domain and reaches the core domain at the first handshake after the reset. That handshake is started by the
core domain after the reset, and the core copy takes the holding register that the ring side loads in answer to it,
so the copy holds every write made during the reset. Until then the copy keeps its reset values. A read of a
read-only register during the reset returns values from before the reset, and the first handshake after the reset
brings the reset values.

After a ring write, the ring-side parity check of the written register reaches the controller by cycle w+6 at the
latest, with w the first ``core_clk`` cycle after the write (section 8.3), and the controller takes CFGPARITY in
every cycle from R0 on. A write that repairs a parity error with w fewer than six cycles before R0 can therefore
still raise CFGPARITY in R0, with the alarm pins high from R0+1. A repair with w six or more cycles before R0 raises
none.

7.13 A Mismatch Against a Commit, a Hold Request or an Alarm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit and a first mismatch in one cycle both take effect. The committed interval's stores become releasable,
and the rollback returns to the new committed boundary with the second-mismatch flag set. A rollback decision
takes precedence over a ring hold request in the same cycle, and the hold takes effect once RESTORE has returned
to RUN. An alarm takes precedence over both, so no flush is issued and both stall pins rise at once. A DBE or
CPARITY error found in the cycle of the rollback decision is taken one cycle later (section 6), so the flush is
issued and the rollback runs, and at the end of the ROLLBACK cycle the state enters HOLD by alarm instead of
RESTORE.

7.14 Ring Flits Against a Ring-Domain Reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flits at the pins during a ring-domain reset are ignored and not forwarded. After the reset the next valid flit is
taken as a header, so a packet cut by the reset is lost.

8 Resets
--------

8.1 Core-Domain Reset Alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the core domain is in reset, both stall pins are high, every valid, flush and last output is 0, and the alarm
pins read no alarm. Bundles, credit pulses and read returns at the pins are ignored, and a credit pulse in the
cycle before the reset is lost as well (section 7.7). Every store, load, log entry and interval that the block
holds is discarded, because a reset is not a rollback. The error recorder is cleared and the configuration copy
returns to its defaults. The ring domain keeps running (section 7.12).

After the reset the controller spends 48 cycles in INIT, writing zero to all 96 registers of the committed state,
and enters RUN. ``lead_stall`` then falls as soon as the counters can cover a worst-case bundle, which needs at
least one credit on each load link, and ``trail_stall`` falls STAGGER cycles later. The configuration copy keeps
its defaults until the first handshake after the reset (section 7.12).

8.2 Ring-Domain Reset Alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the ring domain is in reset, ``ring_out_valid`` is 0 and ring input flits are ignored. The configuration
registers return to their reset values in both domains. The core domain keeps running, and its copy takes the
reset values at the next handshake, which may come while the ring domain is still in reset. A hold or close
request set before the reset is then withdrawn, inject enable clears and the interval returns to 48. Reads of the
read-only registers return 0 until the first handshake after the reset.

8.3 First Access After Each Reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the first cycle in which each access takes effect, with u the first cycle in which the reset pin
is high again and R0 = u+2 the first cycle with the internal reset inactive. Ring cycles count on ``ring_clk``.

======================================  ==================================================================
Access                                  First cycle
======================================  ==================================================================
credit pulse accepted                   at the pins in R0, counted at the end of R0+1
read return accepted                    at the pins in R0
leading bundle accepted                 at the pins in R0+47, the last INIT cycle
``lead_stall`` low                      R0+48, if each load link has had a credit pulse at the pins by R0+46
``trail_stall`` low                     STAGGER cycles after ``lead_stall``
first bundle from a core                three cycles after its stall pin is first low
ring flit taken after a ring reset      at the pins in the ring domain's cycle R0
register parity at the controller       w+6 at the latest after a ring write, with w the first ``core_clk`` cycle that starts after the ``ring_clk`` edge that takes its data flit
======================================  ==================================================================

9 Integration Rules
-------------------

The rules below bind the logic around the block.

* ``rst_n`` stays low for at least four ``ring_clk`` cycles (20 ns, 18 ``core_clk`` cycles), so that the
  configuration handshake is never cut while a copy is taken.
* At power-up ``ring_rst_n`` is held low for at least three ``ring_clk`` cycles, and ``rst_n`` is released only
  after that, so that no parity error of the uninitialized ring domain reaches the core domain.
* The L2 ends of the credit links are reset by the same ``rst_n`` as the block. The L2 sends no credit pulse
  before R0, then returns its full credit count as pulses, and grants at most 16 credits per link.
* The L2 orders accesses by the cycle in which they reach its pins. It applies stores in release order, link 0
  before link 1 in one cycle, and answers each load with the newest store that reached its pins in an earlier
  cycle.
* The L2 returns every load that it accepts, and none that a reset has cut off. The block takes one return per
  cycle against two load links, so the L2 should return a load credit no earlier than the load's data.
* ``ring_node_id`` is tied off at the die level to a number that is unique on its ring, and is timed as a ring
  input.
* ``scan_en`` and ``test_mode`` are held low in functional operation.
* Each core follows the skid rule of section 3.1, discards its work in flight on ``rs_flush``, keeps and gives up
  its outstanding loads by the resume count and writes load data back as section 3.3 states, gives its loads ids
  as section 3.2 states, and ignores a return whose id it holds no load for. Bundles that the skid rule allows in
  the flush cycle and the two cycles after it are dropped. After them, a core presents no valid bundle until its
  stall pin has been low.
* Both cores are reset whenever the block's core domain is reset and never without it, so that they number their
  bundles from 0 from the same bundle as the block (section 3.3).
* The data of every load reaches the cores fewer than 2^31 ``core_clk`` cycles (about 2.5 s) after the cycle in
  which its bundle was delivered. A core delivers at most one bundle per cycle, so the bundle of every load that it
  holds at a final beat then lies fewer than 2^31 bundles below the resume count, as the comparison of section 3.3
  needs.
* The M7 band over the middle third of the block is left to the top level. Its coordinates are given in the
  Lockstep Compare Unit Integration Notes, section 3.
