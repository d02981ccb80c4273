r03 First placement of the top
==============================

The top was placed with the partition's placed views, four instances in a
two-by-two array with 30 um channels, north, south and east bands, and the
five-tap grid. Timing at the slow corner with ideal clocks, 5% derates and
250 ps of uncertainty:

===================================  ========  ==========================
Stage                                WNS (ns)  Worst endpoint
===================================  ========  ==========================
Detailed placement                   -0.41     reset recovery at
                                               ``u_combiner.band[78]``
After the placement repair           +0.77     combiner product registers
===================================  ========  ==========================

The miss was the core reset: one synchronizer drives about 2,600 flops across
2.5 mm of the top. The flow's repair after placement buffers that net and
closes it. Hold at the fast corner was +0.01 ns.

The static drop of the grid was estimated at an assumed 60 mW for each
partition and 40 mW for the top's own cells, since no workload power existed
yet: 10.4 mV on VDD (0.87%) with the worst point at the combiner's clock gate,
which drove its flops directly before the clock tree. These are estimates.
