r19 release 1.2: the top's frozen start, two traces and the release run
========================================================================

This record closes release 1.2. The top's sign-off configuration takes
release 1.0's routed top as its frozen start, the rise of the idle power and
of the current density in r18 were traced by instance, and ``make signoff``
ran again from a clean clone on an empty build folder. Every sign-off run
ran at eight threads with signoff 1.6d.

The top's frozen start
----------------------

The first configuration of the release 1.2 top took release 1.1's routed top
as the frozen start. The top of release 1.2 is that layout byte for byte, so
the start was the final layout itself, and the frozen check rightly refused
to compare a layout with itself (``frozen.start is the final layout
itself``). The fault lay in the configuration, not in the sign-off command,
and the ``tool:`` reasons that r17 and r18 gave in signoff/pending were
wrong.

signoff/wola_top_lp.toml now starts from release 1.0's routed top, as
release 1.1's ECO does, and keeps placement, pins, pin order and outline.
Its goals are the ECO's, each with its reason, beside the power goal. The
check thus shows that the top of release 1.2 still holds release 1.0's
placement, pins and outline with release 1.1's ECO cells alone added.
``make route-lp-top`` still compares the top's DEF with release 1.1's byte
for byte, and signoff/pending is empty.

The top's record run with the new table (``signoff run
signoff/wola_top_lp.toml -j 8 --record`` in the working copy, 23 minutes)
ended in SIGNOFF PASS with 31 checks passed. Its frozen items and figures are
given in the following table, beside those of release 1.1's ECO top in r12.

==========================  ============  =================  =================
Item or figure              Goal          Release 1.1 (r12)  Release 1.2 (r19)
==========================  ============  =================  =================
Placement, pins, pin order  no change     0 changes each     0 changes each
and outline
Cells added                 at most 400   265                265
Cells moved                 0             0                  0
Cells removed               0             0                  0
Cells resized               0             0                  0
Nets rerouted               at most 1000  649                649
Power, workload, typical    at most 110   119.81 mW (none)   104.01 mW
==========================  ============  =================  =================

The figures equal the ECO's, since release 1.2 adds nothing to the top. The
record check wrote the same 20 figures to runs/signoff.csv as r18, so the
file did not change.

Idle power by instance
----------------------

r18 gave the idle rise from 7.43 to 7.89 mW a reasoned cause, the eight group
gates of each partition on the free clock. ``make idle-split``
(scripts/power/idle_split.py) now splits the idle standard-cell power of both
releases by instance from the idle runs of the idle check. For release 1.2
these are the r18 release run's activity files, and a second run here gave
the same files byte for byte. For release 1.1 the idle and workload runs ran
again here on the ECO top and release 1.0's partition with the ECO bench and
cases, and gave r12's 7.433 / 97.743 mW. Each split sums to the idle check's
figure exactly and fails when it does not. The tables are
doc/generated/idle_split_1_1.txt and idle_split_1_2.txt, and their totals
are given in the following table.

==========================================  =======  =======  =======
Class, mW                                   1.1      1.2      Change
==========================================  =======  =======  =======
Top: every class                            6.340    6.335    -0.005
Partitions: clock tree ahead of the gates   0.137    0.677    +0.540
Partitions: clock gates                     0.008    0.068    +0.060
Partitions: clock tree behind the gates     0.066    0.034    -0.032
Partitions: flops on the free clock         0.065    0.065    0.000
Partitions: flops behind gates              0.548    0.489    -0.059
Partitions: logic                           0.269    0.220    -0.049
Standard cells                              7.433    7.889    +0.456
==========================================  =======  =======  =======

The rise lies in the partitions' free-running clock tree from the pin to the
nine gates. In release 1.1 the root gate sits on ``clk`` with no buffer
ahead of it, and 10 buffers of each partition reach only the three flops on
``clk`` (0.034 mW a partition). In release 1.2 each partition has 15 buffers
ahead of its gates (0.169 mW), and the 8 of them that reach only group gates
draw 0.446 mW over the four partitions, most of it internal power of ``buf_16``
and ``buf_8`` leaf buffers that drive one or two gate clock pins each. The
group gates' own clock pins add 0.060 mW. The flops moved behind group gates,
the smaller tree behind the root gate and the partitions' logic give back
0.140 mW. The cause in r18 named the right place but not the main cost.

No gate is clocked where the specification says it is stopped. Over the
window's 25,829 clock edges each partition's root gate passes 140 edges
(0.54%), about 28 around each of the five symbol boundaries, in both
releases, and the group gates pass only edges inside those windows (35 for
the window stages, halfband 1 and the sample controls, 70 for halfband 2, 5
for the symbol settings and the NCO's hold registers, 0 for the NCO's step).
The top's gates pass 220 (combiner), 5 (symbol settings) and 0 edges.
Nothing in the design changed. Smaller leaf buffers ahead of the group gates
might save most of the 0.446 mW within the 50 ps arrival budget of
specification section 8.5; this was not tried.

The split reads no parasitics, as the idle check does, so the clock wires'
switching power is left out of both releases. Logic without a unit in its
name is given the unit of the register or port that it feeds.

Current density peak
--------------------

r18 gave the current density at 32.7% (partition) and 38.8% (flat) against
28.5% and 35.0% for releases 1.0 and 1.1, and did not trace the cells. The
flat peak at (1716.5, 211.3) um of the top is the partition's own peak at
(493.9, 767.3) um in ``u_carrier3``, which sits at (1222.56, 200) mirrored.
``make rail-item`` (scripts/power/rail_segment_cells.py) names the cells on
a rail item's Metal1 rail and models the rail between its via stacks. The
tables are doc/generated/rail_peak_1_2.txt, rail_peak_1_2_flat.txt,
rail_peak_1_0.txt and rail_peak_1_0_at_1_2.txt, and the peaks are given in
the following table, at 1.25 x power against a limit of 1 mA/um on the
0.44 um rail.

==========================  ===========================  ==========  ==========
Item                        Rail and span                Analysis    Cells
==========================  ===========================  ==========  ==========
Release 1.2, partition      VSS Metal1 y = 767.34 um,    143.8 uA,   27.2 uA,
                            442.7 to 507.9 um            32.7%       6.2%
Release 1.2, flat           the same rail in             170.8 uA,   27.2 uA,
                            ``u_carrier3``               38.8%       6.2%
Release 1.0, partition      VDD Metal1 y = 771.12 um,    125.5 uA,   43.4 uA,
                            475.3 to 540.5 um            28.5%       9.9%
Release 1.0 at 1.2's item   VSS Metal1 at 493.9 um       0.03 uA     30.3 uA
==========================  ===========================  ==========  ==========

The cells that feed both peaks are the partition's input registers along its
north edge beside their ports, ``sg13g2_sdfrbpq_1`` scan flops of about
8.5 uW each: ``sym_window_q``, ``sym_prefix_q`` and ``sym_phase_q`` in
release 1.2, ``sym_window_next_q`` and ``sym_window_q`` in release 1.0, with
a few port buffers and two leaf clock inverters. No group gate and not the
``reset_gate_enable_buffer`` feeds either item.

The cells themselves put 6 to 10% of the limit through these items. The rest
of the analysis' figure is current along the north-edge rows. The west part
of those rows, up to 597 um, has nine via stacks at a 65 um pitch, which
carry 470 to 550 uA of the 610 to 650 uA that its cells draw. The remaining
100 to 156 uA flows east along the rows to the via stacks at a 30 um pitch.
The drop analysis joins all Metal1 shapes of a cell's supply pin into one
node, so this row current passes through the abutting flops' pins and
appears on the rail only in the short gaps between them. In release 1.2 such
a gap lies at 493.8 to 494.3 um and carries 144 uA, since the west via
stacks there carry less (469 against 553 uA on VSS). In release 1.0 the same
row current fell inside a flop's pin at that place.

``make rail-vias`` (scripts/power/rail_via_split.py,
doc/generated/rail_peak_vias.txt) gives the reason why the west via stacks
carry less in release 1.2. The rails, via stacks and TopMetal1 straps there
are the same shapes in both layouts, and the straps sit at the source
voltage. About half of the shift is cell current: the west cells on the rail
draw 609.6 uA against 651.3 uA, 28.9 uA of it in the clock tree's leaf cells
(seven ``inv_2`` against six ``buf_2`` and four ``buf_4``). The other half is
bare rail: in release 1.0 nine pieces of 1 um or more lay between the cells'
joined pins, three of them near 597 um, and in release 1.2 two remain, so
the rows conduct east more easily. The row current east across 597 um rises
from 98.7 to 140.3 uA. A rail model of the stacks and the two rows' cells
reads 546.9 and 472.1 uA for the west stacks, within 1% of the analysis,
and with the cells of each release on the other's rail it puts 35.1 uA of
the shift on the cells and 39.7 uA on the joined pins.

The rise is therefore a redistribution of row current in the analysis, not
more current from the cells, which fell slightly at the item (30.3 to
27.2 uA). It is not a defect. A trial analysis with each cell's supply pin
cut to its bar, in the build folder only, read 11.1% (release 1.2) and 12.4%
(release 1.0) at the partitions' worst items. The own check reads the
analysis' current as given, so it overstates the rail's current at such gaps
and reads little inside a pin's span. Its figures hold the 70% limit in
every reading.

Release run
-----------

Commit 3a8cd1e was cloned afresh beside the locked copy of the limits, and
``make -j4 signoff THREADS=8`` ran on an empty build folder. It started at
21:07 and ended at 22:17 (70 minutes) with make's exit status 0. Commit
3a8cd1e holds every input of the run. The commits after it add the idle
split's script and documents, which ``make signoff`` does not read.

The final DEFs are release 1.0's partition (45d234be...) and frozen top
(e7a0c06b...), release 1.1's ECO top (5ba04a2b...), the release 1.2
partition (5319642c...) and the release 1.2 top, which equals release 1.1's
ECO top (5ba04a2b...). Both configurations of release 1.2 ended in SIGNOFF
PASS at the release bars:

::

   SIGNOFF PASS wola_carrier_lp: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 248 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS wola_top_lp: 32 passed; not applicable: rebuilt, faults

The figures of both runs are given in the following table.

==================================  =================  =================
Figure                              wola_carrier_lp    wola_top_lp
==================================  =================  =================
Verdict, ``--release``              SIGNOFF PASS, 31   SIGNOFF PASS, 32
Setup / hold slack, all modes       +0.266 / +0.087    +0.187 / +0.103
Power, workload window, typical     21.10 mW           104.01 mW
Static drop at 1.0 x power          0.124%             0.17%
Mutants, all / control              96.7 / 95.0%       93.3 / 90.0%
Coverage, lines / branches          99.4 / 99.3%       99.0 / 98.2%
Frozen check, items unchanged       pins, pin order,   placement, pins,
                                    outline            pin order, outline
==================================  =================  =================

The top's surviving mutants are r18's: 18, 34 and 104 change no output, and
90 (the sample controls' enable held at 1) changes only power.

The own checks of ``make own-checks-lp`` ran on the release 1.2 top in the
same run, each with its planted faults, and gave the following. Every
figure equals r18's, since the layouts and runs are the same.

====================================================  ================================
Check                                                 Result
====================================================  ================================
Floorplan, partition                                  50.3% placed (target 52 +/- 3)
Floorplan, top                                        pass
Scan shift                                            21 chains, pass
Four-state reset                                      pass
Memory BIST, 12 SRAMs on the final netlists           pass
Summed drop at 1.25 x power, VDD / VSS                0.29% / 0.34%
Flat drop at 1.25 x power, VDD / VSS                  0.38% / 0.41%
Current density: flat, partition, top                 38.8%, 32.7%, 22.3% of LEF limit
Taps                                                  108.3 mA a rail, pass
Idle against full-load standard-cell power            9.7% (7.89 / 81.69 mW)
Flat timing, setup at slow: func, mbist / shift       +0.187 / +0.483 ns
Flat timing, hold at fast                             +0.087 ns
====================================================  ================================

CI's ``.ci/run`` ran on clean clones of commits 5e7c0ff and 91d3c2a with an
empty environment, and ended with exit 0 in 15 and 11 minutes.

Hand-off
--------

``make -j4 handoff THREADS=4`` then ran in the same clone on the release
run's layouts and sign-off runs, and ended with exit 0 in 11 minutes. Each
Liberty view is written from one mode and one corner in a session of its
own, and read back against the netlist with SPEF: the partition's within
-1.23 to +0.39 ps, the top's within -7.90 to +2.11 ps, against limits of -10
and +5 ps. The fast views read back within -1.92 to +1.04 ps, so none carries
the slow corner's delays. The scan trace found 21 chains and 10,141 flops,
and the reports folder holds 7 maps and 14 BIST runs. The top's manifest now
carries the passing verdict:

::

   commit   3a8cd1e8b3220835a997f81254b2831b805b887c
   signoff  build/signoff/wola_top_lp (wola_top, PASS, release true)
   PASS manifest build/handoff/wola_carrier: 21 files
   PASS manifest build/handoff/wola_top: 18 files

Strict antenna deck
-------------------

``make check-antenna-strict`` ran on the release run's merged top GDS (sha256
5c14fc85..., which differs from r18's by its stream date), with a diode
counted only where it sits on the net as judged, in 25 minutes:

::

   PASS strict antenna wola_top: no marker

Partition timing views
----------------------

The partition's Liberty views are written one corner to a session
(flow/wola_carrier/timing_view.tcl), as they have been since release 1.0, so
the fast view carries the fast corner's clock-to-output. In the release 1.2
partition's views the first output arc's rising delay is 1.90 ns at the slow
corner, 1.21 ns at the typical and 0.81 ns at the fast one.

What failed
-----------

* ``make rail-item`` ends with exit 1 on each of the four items traced,
  because the cells' current at the item differs from the analysis' by more
  than its tolerance of 15%. That difference is the finding above.

What was not run
----------------

* The flat current density of release 1.1 (35.0% in r12) was not run again,
  since no sign-off run of release 1.1's top is kept. r10's flat peak, at
  (1762.1, 207.6) um, lies on the partition's north edge in the same
  instance, and the partition's item was traced.
* ``make idle-split-fail``, ``make rail-item-fail`` and ``make
  rail-vias-fail`` ran once each and failed as planned. They are not part of
  ``make power-checks-fail``.
* ``make drc-top-extra`` on the release 1.2 top, as in r18: its layout is
  release 1.1's, on which the extra rules found no marker
  (runs/r12_drc_extra.rst).
* The planted-difference runs of the netlist comparison (``make
  compare-fail``) were not repeated; r15 ran them.

Weaknesses
----------

* The rail tables model the drop analysis' joined supply pins by a
  reconstruction: each via stack is one point, and a cell's current is
  spread over its pin's shapes. The model lies within 1% of the analysis on
  the VSS rail and within 2.7 to 3.6% on the VDD rail at y = 771.12 um,
  whose smaller shift (503.3 to 484.6 uA) is therefore not split by cause.
  The split's boundary at 597.18 um and the cells served by each stack are
  chosen, not derived.
* The idle split's clock gates and groups are found by instance name, and
  logic without a unit in its name is given the unit of what it feeds.
* Release 1.0's partition run that the rail tables read is the development
  build's sign-off run of the same layout (DEF content 45d234be...), not a
  release clone's.
