r12 Release 1.1: the clip status ECO at the release bars
========================================================

r12 is the release run of 1.1. A clean clone of commit 6e2f99b, beside the
locked copy of the limits, on an empty build folder, ran ``make -j4 signoff
THREADS=8``. It builds the partition and the frozen top of release 1.0 from
synthesis to GDS, the ECO top from the patched copy through its change list
and layout stage, runs the sign-off command on all three with ``--release``,
and then every own check on the ECO top. ``make handoff`` then wrote the
hand-off folders, the top's from the ECO top.

The run started at 05:16:58 UTC and ended at 07:02:08 (105 minutes). The layouts took six
minutes: the partition reached its GDS at 05:18:39 and the frozen top at
05:22:43, and the ECO's change list and layout stage followed. The final
DEFs of the partition and the frozen top are byte for byte those of r10
(sha256 45d234be2c0c512a... and e7a0c06bb0caa190...), and the ECO top's
equals that of the development build of r11 (5ba04a2b...).

Sign-off reports
----------------

Each run ended as follows (build/signoff/NAME, 8 cores):

::

   SIGNOFF PASS wola_carrier: 30 passed; not applicable: frozen, rebuilt,
   levels, faults
   SIGNOFF PASS wola_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS wola_top_eco: 32 passed; not applicable: rebuilt, faults

The ECO top's lines for the change:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 299 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

The main figures of the three runs are given in the following table.

=====================================  ==============  ==============  ==============
Figure                                 wola_carrier    wola_top        wola_top_eco
=====================================  ==============  ==============  ==============
Setup slack, slow, all modes           +0.678 ns       +0.233 ns       +0.187 ns
Hold slack, fast, all modes            +0.087 ns       +0.103 ns       +0.103 ns
Power, workload window, typical        25.04 mW        119.76 mW       119.81 mW
Static drop at 1.0 x power             1.30 mV         2.30 mV         2.30 mV
Coverage, lines / branches             99.4 / 99.3%    99.0 / 98.2%    99.0 / 98.2%
Mutants caught, all / control          27 / 19         28 / 19         28 / 19
Cells, synthesis / placed              18,054 /        18,802 /        18,941 /
                                       20,997          25,172          25,437
Utilization                            52.9% final     77.7%           77.8%
Cells added / moved / nets rerouted    -               -               265 / 0 / 649
=====================================  ==============  ==============  ==============

The frozen top's mutants are counted by its testbench with the case that
catches release 1.0's survivor 108 (runs/r10_release.rst), so its control
mutants rose from r10's 18 to 19 on the same draw. The ECO top's survivors
are 17 (``combiner_enable`` held at 1, which changes power but no output),
33 (a bit of the discard count that ``symbol_last + 1`` never reaches) and
102 (``tail_read_enable`` of ``u_carrier2`` held at 1, which changes only an
SRAM's A_REN while A_MEN is 0, and the kit's model ignores it). CLIP's drawn
mutants were caught or proved equivalent.

Own checks
----------

The own checks on the ECO top, in the same run, gave the following.

::

   floorplan      partition 51.6% placed (target 52 +/- 3); planted faults
                  failed every group; top by side per interface: pass
   scan shift     21 chains intact at the top level (chain 18: 647 flops),
                  both planted faults caught
   four-state     control outputs known after reset on RTL and netlist,
                  both planted faults caught
   BIST           all 12 SRAMs pass on the final netlists, a stuck bit in
                  each caught at its own fail bit
   summed drop    VDD 3.71 mV (0.31%), VSS 4.27 mV (0.36%) at 1.25 x power
   flat drop      VDD 4.90 mV (0.41%), VSS 5.08 mV (0.42%)
   density        flat 35.0%, partition 28.5%, top 24.7% of the LEF limit
   taps           124.79 mA per rail, equal to the cells' current
   idle           7.43 mW against 97.74 mW, 7.6% (limit 15%)
   flat timing    setup +0.187 (func, mbist), +0.550 ns (shift) slow;
                  hold +0.087 ns fast, every mode

The idle figure of release 1.0 in r10 was the same, 7.43 mW against
97.74 mW (7.6%): CLIP's gate stays closed at idle, so its flops take no clock
(finding ECO-4 of the design review).

Hand-off
--------

``make handoff THREADS=8`` (exit 0, 23 minutes) wrote build/handoff/wola_carrier,
build/handoff/wola_top and build/handoff/reports. The top's folder holds the
ECO top's GDS with the four partitions merged, its LEF, its slow and fast
Liberty, the netlist and SPEF of its sign-off run and the three mode SDCs,
each read back from the folder alone. Its MANIFEST begins:

::

   commit   6e2f99b5f576ecf863b666566383ec52ec31e89a
   signoff  build/signoff/wola_top_eco (wola_top, PASS, release true)

The reports give the scan chains of the ECO top's netlist, with chain 18 at
647 flops, and the drop and current-density maps of its own checks.

Not run or left open
--------------------

* The kit's extra DRC rules were not run on the ECO top. They ran on release
  1.0's top in r10 with no marker.
* Metal density and fill are not checked, as in release 1.0.
* The top's Liberty views are written in ``func`` mode and leave out the
  ``-through`` and ``-to`` exceptions.
