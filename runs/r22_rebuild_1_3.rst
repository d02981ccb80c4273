r22 release 1.3 rebuilt on a replaced machine
=============================================

The machine that ran r21 was replaced, and every build folder was lost with
it. This run rebuilt release 1.3 from commit b6dd40b, whose inputs are those
of the release commit 04dab46 (the later commit changes documents only), on
an empty build folder with ``make -j4 signoff THREADS=8``. It ended with
exit 0 about 41 minutes after its first file was written (10:50 to 11:31 by
the build folder's file times). Every sign-off run used signoff 1.6d.

::

   SIGNOFF PASS wola_carrier_sp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wola_top_sp: 32 passed; not applicable: rebuilt, faults

The DEFs of every level came out byte for byte equal to r21's, and so equal
to r20's for releases 1.0, 1.1 and 1.2, as the following table shows.

======================  ============  ============
Layout                  r21           r22
======================  ============  ============
Release 1.0 partition   45d234be...   45d234be...
Release 1.0 top         e7a0c06b...   e7a0c06b...
Release 1.1 top         5ba04a2b...   5ba04a2b...
Release 1.2 partition   5319642c...   5319642c...
Release 1.2 top         5ba04a2b...   5ba04a2b...
Release 1.3 partition   6dfcb4f0...   6dfcb4f0...
Release 1.3 top         c984be76...   c984be76...
======================  ============  ============

The sign-off figures equal r21's: partition setup and hold +0.296 and
+0.087 ns, power 21.47 mW; top +0.166 and +0.103 ns, power 105.86 mW. Every
own check of ``make own-checks-sp`` passed again, with the same figures:

::

   PASS summed drop VSS 4.17 mV (0.35% of the supply, limit 2%) at 1.25 x power
   PASS flat drop VSS 4.91 mV (0.41% of the supply, limit 2%) at u_carrier3/in_first_q$_DFF_PP0_
   PASS flat grid: current density 39.1% of the LEF limit (limit 70%) at 1.25 x power, VSS Metal1 (1716.5, 211.3)
   PASS idle standard-cell power 9.6% of full load (limit 15%)
   PASS flat timing func slow: worst setup 0.166 ns, worst hold 0.298 ns
   PASS flat timing func fast: worst setup 2.988 ns, worst hold 0.087 ns
   PASS port budgets: 2784 budgets in 6 runs kept by the top
   PASS spare check wola_carrier: 30 complete groups, 540 spare cells
   PASS spare check wola_top: 42 complete groups, 756 spare cells
   PASS check-spares-fail: the check fails without spare_g01_sdfrbpq_1_1
   PASS netlist comparison: 12 tests, every output equal at every edge

The port budget check's worst margins are again +0.014 ns (``bist_fail[1]``,
setup) and +0.007 ns (``sym_start``, hold). The FAIL lines in the run's log
come only from the planted inputs of the floorplan, scan and spare checks,
each of which failed as it must.

``make check-antenna-strict`` was then started on this build's release 1.3
top GDS. The machine was replaced again before it ended, and its log and
report were lost with the build folder, so this run has no antenna result.
Run r23 ran the deck on a third rebuild.

Not run
-------

``make handoff`` was not run again on this machine; r21's hand-off stands.
The kit's extra DRC rules on release 1.3's top were not run: on release
1.1's top the same rules took 4 h 25 min at eight threads (r12), more than
was left of the working window after this rebuild.
