r17 release 1.2 top: release 1.1's routed top with four new partitions
======================================================================

Release 1.2 keeps release 1.1's routed top (the ECO top, final DEF sha256
5ba04a2b...) and gives its four instances the release 1.2 partition's views
and GDS. ``make route-lp-top`` copies the ECO top's final database,
re-runs the flow's final report and GDS merge with the new partition, and
compares the exported DEF with release 1.1's, which it equals byte for byte.

Sign-off runs
-------------

The first run of ``signoff/wola_top_lp.toml`` (with ``--record``) found two
faults at the boundary, both fixed in the partition (runs/r16_lp_partition.rst):
the gate-level runs from random start states failed, since the group gates
were closed under reset, and ``u_carrier3``'s ``scan_out[2]`` drove 324 fF of
top wire against its view's 300 fF limit.

The run on the final partition passed gate simulation (24 of 24 runs),
slack in every mode and corner, electrical, antenna, power, drop and the
mutant check (28 of 30, 18 of 20, survivor 90 being the sample controls'
enable argued in specification section 8.5). Its DRC had not ended when the
session stopped, so it wrote no figures. It failed LVS on one item:

::

   fail gds/macros: 1 macros differ from their own GDS files: wola_carrier

The top's merged GDS had been made before the partition's last layout, and
``make route-lp-top`` was not run again before the sign-off run, which was
started by hand. ``make signoff`` names that target ahead of the run, so the
fault is one of this run's order, not of the flow. The run must be made
again on a fresh merge.

The frozen check refuses the configuration's start, release 1.1's final
DEF, because it equals the final layout byte for byte:

::

   OPEN  frozen       0 of 1 items passed, 20 s
           error run: frozen.start is the final layout itself

It stands in signoff/pending with the two goals it measures (cells added and
moved), under reasons that begin ``tool:``, and the byte compare of
``make route-lp-top`` stands in for it.

Own checks
----------

On the release 1.2 netlists the scan shift check traced 21 chains with both
planted faults caught, the four-state reset check passed on RTL and netlist,
memory BIST passed on the final netlists with a stuck bit in each of the 12
SRAMs caught, and the partition's floorplan check passed. The bench of both
changes passed its 12 runs in Verilator with the CLIP monitor
(``make sim-verilator-lp``).

What was not run
----------------

* The top's sign-off on a fresh GDS merge, and with it the top's recorded
  figures in runs/signoff.csv.
* The own checks of drop, flat drop, taps, current density, activity, idle
  and flat timing on the release 1.2 top, which read the top's sign-off run.
* ``make handoff`` from release 1.2, and the release run from a clean clone.
