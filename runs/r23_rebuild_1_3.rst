r23 release 1.3 rebuilt again, its top's antenna and extra DRC rules
====================================================================

The machine was replaced once more after r22, and the build folder was lost
with it. This run rebuilt release 1.3 on an empty build folder with ``make
-j4 signoff THREADS=8`` from commit b6dd40b, whose inputs are those of the
release commit 04dab46 (later commits change documents only, until the
``drc-top-extra-sp`` target below). It ran from 15:07:04 to 16:27:52 UTC,
80 min 48 s, and ended with exit 0. Every sign-off run used signoff 1.6d.

::

   SIGNOFF PASS wola_carrier_sp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wola_top_sp: 32 passed; not applicable: rebuilt, faults

The DEFs of every level came out byte for byte equal to r21's and r22's, as
the following table shows (first eight digits of each sha256).

======================  ============  ============
Layout                  r21           r23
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
own check of ``make own-checks-sp`` passed again with r21's figures. An
excerpt of the run's log follows.

::

   PASS scan shift check: 21 chains intact at the top level, 324 spare flops held outside them, all four planted faults caught
   PASS four-state reset check: control outputs known after reset on RTL and netlist, both planted faults caught
   PASS memory BIST check: all 12 SRAMs pass, and a stuck bit in each is caught at its own fail bit
   PASS summed drop VSS 4.17 mV (0.35% of the supply, limit 2%) at 1.25 x power
   PASS flat drop VSS 4.91 mV (0.41% of the supply, limit 2%) at u_carrier3/in_first_q$_DFF_PP0_
   PASS flat grid: current density 39.1% of the LEF limit (limit 70%) at 1.25 x power, VSS Metal1 (1716.5, 211.3)
   PASS flat grid VDD: the taps' currents add up to the rail's
   PASS flat grid VSS: the taps' currents add up to the rail's
   PASS idle standard-cell power 9.6% of full load (limit 15%)
   PASS flat timing func slow: worst setup 0.166 ns, worst hold 0.298 ns
   PASS flat timing func fast: worst setup 2.988 ns, worst hold 0.087 ns
   PASS flat timing shift slow: worst setup 0.479 ns, worst hold 0.299 ns
   PASS flat timing shift fast: worst setup 4.740 ns, worst hold 0.087 ns
   PASS flat timing mbist slow: worst setup 0.166 ns, worst hold 0.298 ns
   PASS flat timing mbist fast: worst setup 2.988 ns, worst hold 0.087 ns
   PASS port budgets: 2784 budgets in 6 runs kept by the top
   PASS spare check wola_carrier: 30 complete groups, 540 spare cells
   PASS spare check wola_top: 42 complete groups, 756 spare cells
   PASS check-spares-fail: the check fails without spare_g01_sdfrbpq_1_1
   PASS netlist comparison: 12 tests, every output equal at every edge

The port budget check's worst margins are again +0.014 ns (``bist_fail[1]``,
setup, slow) and +0.007 ns (``sym_start``, hold, fast). The FAIL lines in
the log come only from the planted inputs of the floorplan, scan and spare
checks, each of which failed as it must.

Strict antenna deck on release 1.3's top
----------------------------------------

``make check-antenna-strict ANTENNA_GDS=build/wola_top_sp/final.gds
ANTENNA_TOP=wola_top ANTENNA_DIR=build/antenna_sp`` ran from 15:43:37 to
16:17:28 on this build's merged top GDS, which the layout stage wrote at
15:17:37 and nothing wrote again. It judges the partitions' inputs and the
gates behind them with a diode counted only where it joins the net:

::

   PASS strict antenna wola_top: no marker

``make check-antenna-strict-fail ANTENNA_DIR=build/antenna_fail`` then ran the
same deck on its planted input, a gate on 400 um of metal without a diode,
and the count failed as it must, with seven markers (``Ant.b`` on each metal
layer from Metal1 to TopMetal2):

::

   FAIL strict antenna, bad input: 7 markers

Planted differences in the netlist comparisons
----------------------------------------------

The comparisons with planted faults of earlier releases had not been run
since r15. They ran here on this build's netlists at four threads.

``make compare-fail`` changed the AND gate ``_16851_`` that reads bit 9 of
the window's difference register into an OR gate in a copy of release 1.0's
partition netlist. The comparison found a difference on 10 of the 12
partition tests and ended with exit 1, so make stopped with an error as it
must. The two tests that passed, ``bist`` and ``scan_reset``, send no
sample through the window, as r15 found.

``make compare-sp-carrier-fail`` ran both of its faults on copies of release
1.3's partition netlist. With the output of ``spare_g01_inv_2_0`` wired onto
``u_window.difference_q[9]``, all 12 tests ended on a difference; with the
inverter ``_15594_``'s input moved from that net onto the tie
``spare_g01_tie0_3``, 10 of 12 did (again all but ``bist`` and
``scan_reset``). Each run ended with exit 1 and a difference, none timed out
or lacked a verdict, and the target passed:

::

   PASS compare-sp-carrier-fail: every planted fault (output tie) was found

``make compare-sp-carrier-top`` ran release 1.2's and release 1.3's
partition netlists under the top's testbench, which also stops the partition
clocks, on its 12 tests: 2,166,765 edges and 26,001,084 comparisons of seven
output groups, ``scan_out`` among them, with no unknown value.

::

   PASS netlist comparison: 12 tests, every output equal at every edge

Hand-off
--------

``make -j4 handoff THREADS=4`` ran on this build from 17:13:29 to 17:27:29
and ended with exit 0. Its manifests list 22 files for ``wola_carrier``, 19
for ``wola_top`` and 10 report files, as in r21, and the partition's Liberty
views read back within -1.23 to +0.39 ps at the slow corner, -1.20 to +0.22
ps at the typical one and -0.65 to +0.15 ps at the fast one, r21's figures
(the hand-off's limits are -10 and +5 ps).

Extra DRC rules on release 1.3's top
------------------------------------

The commands of ``make drc-top-extra-sp`` ran by hand at ``-j 6`` from
15:43:05 to 19:34:58, while the build's own checks still ran at first, on a
copy of signoff/wola_top_sp.toml with the extra rules turned on. The DRC
check took 13,908 s (3 h 52 min); the longest of the six extra groups, on one
core, ended 3 h 46 min after it began. It ended in PASS:

::

   PASS  drc          3 of 3 items passed, 13908 s
           note: black boxes, not checked inside: wola_carrier (passed in build/signoff/wola_carrier_sp/report.json)
           note: density was not checked

The three items are the GDS against the database (0 shapes missing, 0 cells
differing) and the deck, 862 KLayout rules with 0 violations in the report.
One of the deck's marker files (build/drc_extra_sp/run/drc/extra5.lyrdb)
holds three markers of M3.d, the Metal3 minimum area of 0.144 um2, which the
check does not count: each lies 0.7 to 1.6 um inside the outer edge of
``u_carrier0`` or ``u_carrier2``, inside a black box. A one-off KLayout query
of the merged top GDS, partitions in place, found each to be a via cover or a
wire of a larger Metal3 polygon of the partition (1.4049, 0.1449 and 0.1449
um2, so within the rule), and the same polygons stand in release 1.2's
partition GDS. The partition's own sign-off run with the extra rules (r21)
found no marker.

Not run
-------

The extra rules were not run on release 1.2's top as such, which holds
release 1.1's top and the same partition polygons.
