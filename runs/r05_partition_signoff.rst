r05 Partition sign-off with the extra testbench and the power window
====================================================================

After r04 the top's assertions were disabled during reset, the clock-gate
offset entry was corrected, power was taken over the window with all four
carriers active, and the partition got its own testbench for ``out_active``,
credits, the configuration bus and the BIST collar. The routed layout was
rebuilt by ``make route-carrier`` from committed files and came out byte for
byte equal to r04's.

The sign-off command was run on it with every check except DRC and LVS, which
r04 passed on the same GDS, and wrote runs/signoff.csv (output in
build/signoff/wola_carrier). All 26 checks passed:

::

   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PARTIAL wola_carrier (not signed off): 26 passed; not run: drc, lvs

The figures that moved are given in the following table.

=========================================  ==============  ==============
Figure                                     r04             r05
=========================================  ==============  ==============
Power (mW)                                 7.90            24.38
Static drop at 1.0 x power                 0.039%          0.093%
Mutants caught, all modules                22 of 30        27 of 30
Mutants caught, control logic              13 of 20        18 of 20
Line and branch coverage                   98.9%, 98.5%    99.4%, 99.1%
Setup and hold slack (ns)                  +0.678, +0.087  +0.678, +0.087
=========================================  ==============  ==============

r04's power was the average of the whole workload run, most of which is set-up
and lead-in. r05 takes it over the measured window, which is the peak workload
of the specification. The drop stays far below the partition's 0.6% share.

The partition is not signed off until a whole run passes DRC and LVS together
with the rest.
