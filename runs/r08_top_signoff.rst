r08 Whole sign-off of the top with local clock gates
====================================================

Between r06 and r08 the top changed as follows, each for the reason given.

* RTL: nine local clock gates (specification, section 8.4), since the idle
  check on r06's netlists gave 15.4% of full load against 15%.
* Flow: the clock-tree hook picks the two root gates by name; global routing
  keeps no track reserve, and a whole global route follows the flow's
  repairs, so that detailed routing starts from zero overflow (r06 started
  with 44 tracks over); the vias carry the technology LEF's 20 ohm a cut in
  every estimate (the platform's file has 2); the router repairs the
  extracted routes after detailed routing; the 49 feedthrough runs in the
  east band get a repeater at their middle.
* Sign-off configuration: the deck's extra rules are left out at the top, as a
  release run leaves them out above 10,000 cells.

On the way, three runs of ``--only slack,electrical`` on intermediate layouts
showed what the flow's own timing did not:

=======================================  =====================================
Layout                                   Sign-off's finding
=======================================  =====================================
no track reserve, platform via values    setup -1.41 ns, 4 to 7 ns slew on two
                                         east-band feedthrough runs of some
                                         200 vias (flow: +0.52 ns)
vias at the LEF's value, repair after    setup +0.094 ns, slew passes
routing
east-band repeaters                      setup +0.040 ns, hold +0.107 ns
=======================================  =====================================

The whole run was started three times. The first lost the partition's GDS
to a make call that rebuilt the layouts at another thread count during the
run (the layouts now build at a fixed four threads); the second found the
partition's GDS streamed again after r07 and so neither black-boxed it in DRC
and LVS nor counted its power. After r07 was repeated on that GDS, the third
run passed (output build/signoff/wola_top, 12 cores, 15 minutes):

::

   PASS  bench        15 of 15 items passed, 23 s
   PASS  crossings    9 of 9 items passed, 57 s
   PASS  electrical   28 of 28 items passed, 112 s
   PASS  slack        69 of 69 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  clocks       24 of 24 items passed, 210 s
   PASS  sdc          33 of 33 items passed, 212 s
   PASS  routing      6 of 6 items passed, 265 s
   PASS  gatesim      22 of 22 items passed, 338 s
   PASS  power        4 of 4 items passed, 392 s
   PASS  ir           2 of 2 items passed, 513 s
   PASS  mutants      2 of 2 items passed, 545 s
   PASS  lvs          10 of 10 items passed, 693 s
   PASS  drc          3 of 3 items passed, 868 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS wola_top: 30 passed; not applicable: frozen, rebuilt, faults, record

======================================  ===========================
Figure                                  r08
======================================  ===========================
Setup slack, slow: func, shift, mbist   +0.353, +0.116, +0.353 ns
Hold slack, fast: all modes             +0.107 ns
Power, workload window, typical         116.87 mW (partitions 97.51)
Static drop at 1.0 x power              2.16 mV (0.18%)
Router violations, DRC markers          0, 0
Line and branch coverage                99.0%, 97.8%
Mutants caught, all and control         93.3%, 85.0%
Cells placed, utilization               24,995, 77.6%
Wire length, vias                       2,508,365 um, 212,953
======================================  ===========================

The mutants that survive are reasoned as follows.

* ``combiner_enable`` stuck at 1 (rtl/wola_top.sv): the combiner's gate stays
  open, which costs power and changes no output. Only a power measurement
  shows it.
* Bit 12 of the discard count's load (rtl/wola_carrier_input.sv): the count
  loads P + N + 1, at most 2,209, so bit 12 is always 0 and the mutant is
  equivalent.
* ``scan_mode`` stuck at 0 in a partition's reset bypass: the functional bench
  never enters scan mode; the gate-level scan check covers the bypass.
* The tail buffer's read slot and a term of ``sample_busy``, each in one
  partition: the figures stay above the bars, and these stand as found.

Flat timing over both levels (own check, build/power/r08) failed on this
layout in shift mode at the slow corner by 0.715 ns: with ``scan_mode`` = 1
``rst_n`` runs through the top's reset tree, where the partitions' pins hung
four levels down, and through each partition's own bypass and tree to its
farthest flop, 8.8 ns from the pin against the resets' bound of one core
period. The sign-off command's limit holds every set_max_delay to one core
period, so the bound was not widened; r09 takes the pins off the tree instead.
