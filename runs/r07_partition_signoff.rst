r07 Whole sign-off of the partition
===================================

The partition's layout was rebuilt by ``make route-carrier carrier-views``
from committed files: the DEF and the netlist came out byte for byte equal to
r04's and r05's (the GDS differs only in its time stamps). The RTL of the top
had gained the local clock gates of the specification, section 8.4, which the
partition's testbench instantiates around it; the partition's own RTL did not
change.

The whole sign-off command was run with ``--record`` (output in
build/signoff/wola_carrier, 8 cores, about 25 minutes). It was run a second
time, unchanged, on 10 cores (21 minutes) after the partition's GDS had been
streamed again from the same database: the stream carries its date, and the
top's sign-off accepts a partition only with the GDS file that the
partition's own run judged. Both runs gave the same figures; the excerpt is
the second's:

::

   PASS  slack        60 of 60 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 91 s
   PASS  lvs          12 of 12 items passed, 320 s
   PASS  routing      6 of 6 items passed, 357 s
   PASS  power        3 of 3 items passed, 472 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 614 s
   PASS  drc          3 of 3 items passed, 1263 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wola_carrier: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures of this run are given in the following table. DRC ran the kit's
main and extra rules, with the SRAMs as black boxes.

=========================================  ==================
Figure                                     r07
=========================================  ==================
Setup slack, slow corner (ns)              +0.678
Hold slack, fast corner (ns)               +0.087
Power, workload window, typical (mW)       24.38
Static drop at 1.0 x power                 1.12 mV (0.093%)
Line and branch coverage                   99.4%, 99.1%
Mutants caught, all and control            90%, 90%
DRC markers                                0
Wire length (um), vias                     826,512, 150,383
=========================================  ==================

This is the first run in which the partition signs off. The mutant figures
count the partition's own testbench as an extra bench; a release run counts
only the top's testbench, which caught 24 of 30 of the partition's mutants in
r05.
