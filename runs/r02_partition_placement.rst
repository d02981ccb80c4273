r02 First placement of the partition
====================================

The partition (T = 23 at the time) was placed on the plan's first outline of
1157 x 771 um. Standard cells and SRAMs reached 476,626 um2, 54% of the core,
against the specification's 52%.

The outline was recomputed from that placed area at 52% (1179.84 x 790.02 um
die) and placed again. Slow-corner timing with ideal clocks, scan flops, 5%
derates and 250 ps of uncertainty:

===============================  =========  =========
Item                             Before     After
===============================  =========  =========
Utilization                      54%        51.8%
Setup WNS, slow (ns)             not timed  +0.787
Hold WNS, slow, before repair    not timed  -0.381
Setup WNS, fast (ns)             not timed  +1.682
===============================  =========  =========

The worst setup paths run from the window's held ramp value into its product
registers (+0.787 ns) and from the NCO's sine into the mixer (+0.839 ns), so no
path needed an RTL change. The hold misses were all on SRAM input pins before
the clock tree and were repaired after it.

After the sizing run (r01) fixed T = 19, the outline was recomputed once more
from the placed area at T = 19 (459,719 um2), giving the frozen core of
1156.80 x 771.12 um.
