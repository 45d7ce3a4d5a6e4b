Release and send rules for the sustained rate
=============================================

Run 04-throughput-study traced the workload's 936 bundles per 1,000 cycles to the saturating filter counters and
to the store release path. This study ran the reference model of commit c74f0e2 with the switches of
``study.patch`` (defaults leave the specified block) to find the smallest set of rule changes that reaches 990 in
the bench window (cycles 800 to 2799) and late in a long run (10,000 to 19,999), without breaking the order of
accesses at the L2 pins. No RTL was changed; every figure is the reference model's.

Changes tried
-------------

The variants change these rules of the specification:

======  ===========================================================================================================
Name    Rule
======  ===========================================================================================================
a       filter counters of 3 bits, saturating at 7 (section 9.4)
b1      the order-FIFO head may be released in the cycle in which the deferred-load queue head is sent; the position
        of the second queue entry then holds it back instead (section 9.3)
b2      a queue entry may be sent right after an older release when its line index differs from those of every
        store of the last popped bundle with stores, kept as a clear flag set at the push (section 9.2)
c       the send's link rule becomes "the leading stall is high, or the head bundle has no enabled load on that
        link", and a pop waits when a send in the same cycle takes a link that its loads use (sections 5.2, 9.2)
======  ===========================================================================================================

Results
-------

The table gives the rate in bundles per 1,000 cycles for seeds 1000 and 1, from ``rate.py`` over 20,000 cycles
at STAGGER = 1 and interval 48.

=============================  ===============  ================
Variant                        800 to 2799      10,000 to 19,999
=============================  ===============  ================
as specified                   936 / 903        850 / 859
a                              940 / 916        919 / 916
b1                             974 / 951        905 / 917
b2                             974 / 951        907 / 917
b1 + b2                        1000 / 1000      974 / 975
a + b1                         982 / 966        956 / 956
a + b2                         974 / 966        956 / 955
a + b1 + b2                    1000 / 1000      997 / 998
a + b1 + b2 (index) + c        1000 / 1000      996 / 997
=============================  ===============  ================

The last line compares the ten index bits addr[15:6] in b2 instead of whole line addresses, which is what
hardware would hold; seeds 2 and 3 give 992 and 997 late in the run, so the margin over 990 is thin. In every
variant the remaining lost cycles are stalls on a full deferred-load queue, and the log apply never stalls an
interval of 48.

Order of accesses
-----------------

A send in cycle c reaches the pins in c+1. Every older store was released by c-1, and only a release decided in
c-1 reaches the pins in c+1; that one belongs to the bundle just before the load, which is the last popped
bundle with stores, so the clear flag guarantees a different 64-byte line. A younger store released in c
reaches the pins in c+2. ``stress.py`` runs 8,000 cycles of stores and loads on 1, 4 or 16 shared lines
(seeds 7 to 9) and checks every pair of a load and a store to one block by its cycle at the pins. Every variant
in the table passes it. Two other variants were rejected: dropping the c-1 condition of the send lets an
older store to the same block reach the pins with the load (the L2 model flags it within 113 to 531 cycles in
all six runs), and blocking the send on any load of the head bundle hangs the order, rollback and filter runs.

With the best variant the twelve scenarios of the bench pass in the model at STAGGER = 1. The filter run's
saturation sweep then needs seven bundles a line and runs 7,760 cycles, and the generated vectors grow to
8.58 MB, over the 8 MB that the generator allows.

Cost and what is left
---------------------

The best variant adds about 1,053 flops: the 1,024 filter counters widen by one bit, the last-stores index
register holds two 10-bit indices and a valid bit, and each queue entry gets a clear flag. The filter-counter
updates are already the worst setup paths at global route (run 08-route). The send and the release then
depend only on registers, so the stall loop gains only one early term from registers in the pop.

Not done: the RTL, the specification text (sections 5.2, 9.2 to 9.4, 17.1), the interface notes, the Murphi
message model and the vectors. Until the RTL follows, the shortfall stays open (Lockstep Compare Unit Design
Review, P1).

Reproducing
-----------

Copy ``model/`` of commit c74f0e2 to a scratch folder, apply ``study.patch`` there with ``patch -p1``, put
``rate.py`` and ``stress.py`` in a ``study/`` folder beside ``model/``, and run, for example::

    python3 study/rate.py --cycles 20000 --seed 1000 \
      --variant '{"filter_max":7,"release_beside_send":true,"send_after_release":"index","send_block":"stall"}'
    python3 study/stress.py --lines 4 --seed 7 --variant '{"filter_max":7,"release_beside_send":true}'
