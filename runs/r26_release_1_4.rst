r26 release run of a second release 1.4 layout, not kept
========================================================

r26 is the release run of a second layout of release 1.4's top, in which the
layout stage placed the port registers' load muxes beside their registers
(runs/r24_fix_1_4.rst, section "Cells beside their registers"). A clean
clone of commit 6826fd4 beside the locked copy, with an empty build folder,
ran ``make -j4 signoff THREADS=8`` from 07:57:03 to 08:39:10 UTC and ended
with exit 2. Every sign-off run used signoff 1.6d. Release 1.4 keeps its
first layout, whose release run is r25, and commit 4220074 reverts the
second.

Results
-------

Releases 1.0 to 1.3 came out byte for byte equal to r25's, and the second
top's DEF equal to the development build's (sha256 62c443ad...). Both levels
passed at the release bars:

::

   SIGNOFF PASS wola_carrier_fx: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wola_top_fx: 32 passed; not applicable: rebuilt, faults

The own checks passed but for the port budget check, which found that the
top delivers ``cfg_wdata[2]`` of ``u_carrier2`` 12 ps later than on the first
layout:

::

   func_slow    max     232     6      1  -0.003 (cfg_wdata[2], worst in u_carrier2)
   FAIL port budgets func_slow cfg_wdata[2] max: budget 4.800 from u_input.symbol_active$_DFFE_PP0P_/CLK,
        partition 4.807, top 4.809, margin -0.003 ns (worst in u_carrier2)
   FAIL port budgets: 3 of 2784 budgets outside what the top delivers

The same budget fails in ``shift`` and ``mbist`` at the slow corner. The flat
timing check passed (setup +0.181 ns, hold +0.087 ns), so the path itself
meets timing across both levels, but the partition's sign-off no longer
covers what this top delivers at that pin. The net that reaches the pins
(``net6912``) has the same wiring on both layouts, which release 1.4's
routing changed from release 1.3's, so the 12 ps lie further up the path,
which was not traced.

``make -k -j4 handoff THREADS=4`` on this build passed (08:39:49 to
08:46:09, exit 0), and the top's views read back within the limits at every
corner: -7.92 to +1.33 ps at the slow corner (``scan_out[13]``), -4.10 to
+0.74 ps at the typical one and -1.80 to +0.76 ps at the fast one.

Choice
------

The first layout keeps every budget that the specification asks the top to
deliver and passes every own check, and only its hand-off's read-back of the
slow views fails, on the safe side. The second passes the hand-off and misses
a budget by 3 ps. Release 1.4 keeps the first layout. A layout that keeps
both needs the muxes beside their registers and ``cfg_wdata[2]``'s route
held, which was not tried.
