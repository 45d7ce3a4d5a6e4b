Throughput study of the load filter and the store release path
==============================================================

The workload run of the bench (commit 92551aa) accepts 936 bundles per 1,000 cycles against the required
990, in the RTL and the reference model alike. This study ran the reference model only, with constructor
switches that leave the specified block as the default, to find the cause and to rank fixes. Each line is
the mean of three seeds of 20,000 core cycles at STAGGER = 1 and interval 48: the bench window (cycles 800 to
2799) and a late window (10,000 to 19,999). No RTL was changed or synthesised for it, and the flop figures
count counters and queue entries only.

Cause
-----

Two faults of the specification cause the miss.

1. The two-bit filter counters saturate at 3 and clear only in a cycle that starts with both lanes empty,
   which never happens under sustained traffic. Saturated counters accumulate (about 250 of 1,024 after
   20,000 cycles), the share of random loads that may match rises from 17% to 31%, and the rate falls with
   the length of the run.
2. The store release path releases one bundle (two stores) per cycle, which is exactly what the workload
   offers, and each deferred-load send costs two release cycles (the send waits one cycle after the last
   older release, and the order rule holds the head in the send cycle). Those cycles are never recovered, so
   a larger deferred-load queue only lets more loads wait behind a longer store backlog.

Results
-------

.. list-table:: Rate in bundles per 1,000 cycles (reference model, mean of three seeds)
   :header-rows: 1

   * - Alternative
     - Bench window
     - Late window
     - Flops added
   * - as specified: 1,024 x 2-bit counters on addr[15:6]
     - 926
     - 852
     - 0
   * - two filters on addr[15:6] and addr[25:16], may-match when both are non-zero
     - 1000
     - 907
     - 2,048
   * - 2,048 x 2-bit counters
     - 978
     - 928
     - 2,048
   * - deferred-load queue of 12 or 16 entries
     - 911, 909
     - 822, 793
     - 260, 520
   * - 3-bit counters (saturate at 7)
     - 936
     - 921
     - 1,024
   * - two 3-bit filters
     - 1000
     - 975
     - 4,096
   * - two 3-bit filters, head released in the cycle of the send
     - 1000
     - 989
     - 4,096

Decision
--------

The base RTL stays as specified for this landing, and the goal stays open with its figure. Three attempts
have missed it so far: the first filter (256 nine-bit counters, an early close for every deferred load)
gave 694 in the bench; the present 1,024-line filter with live bits in the log gives 936; and the best
alternative of this study, two three-bit filters with the head released beside the send, gives 989 to 1000
in the model at 4,096 more flops. That third one is the next change to the specification, together with an
L2 rule that orders a load before a store presented in the same cycle. Not done: RTL, synthesis and timing
of any alternative.
