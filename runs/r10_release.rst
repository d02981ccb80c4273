r10 Release 1.0: both levels at the release bars
================================================

r10 is the release run. A clean checkout of commit 60c9878 on an empty build
folder ran ``make -j4 signoff THREADS=8``, which builds both levels from
synthesis to GDS at the layouts' fixed four threads, runs the whole sign-off
command on each level with ``--release``, and then every own check on the
same layouts, netlists and parasitics. ``make handoff`` then wrote the
hand-off folders from that database.

Between r09 and r10 the design changed as follows, each for the reason given.

* Top: each north tap lands on its TopMetal1 trunk by one array of 30 TopVia2
  cuts instead of 30 single-cut vias. The grid solver merges nodes, so the
  current that many cuts share fell on one cut in the analysis: 5.42 mA at
  1.25 x power beside the VSS tap, the flat grid's worst item (54.2% of the
  LEF limit). The rebuilt top differs from r09 in these two vias alone.
* Partition testbench: tb/wola_carrier_tb.sv is now the partition's main
  bench. A release counts only the main bench, and the top's testbench, which
  saw the partition at ``u_carrier0``, caught 24 of 30 drawn mutants of the
  partition (bar 26). The sign-off command forbids a bench to reach inside
  its design, so the top's testbench cannot watch the partition's pins or
  clock enables. The partition's bench now compares ``out_data`` at every
  edge, ``out_active``, credits, ``cfg_ack`` and STATUS with the reference
  model on six model-generated cases (tests/cases/carrier, written by
  model/gen_carrier_cases.py), a timing restart among them.
* The partition's power is that of its own workload run, one carrier of the
  top's sustained workload: 25.04 mW, against 24.38 mW at ``u_carrier0``.
  runs/signoff.csv was renewed for these figures by ``--record`` runs of the
  bench and power checks before r10.
* Makefile: every layout stage declares its inputs and each call of the flow
  runs its own steps in order, so ``make -j4`` builds both levels. The flow's
  make had inherited the jobserver, and its floorplan step copied
  2_1_floorplan.sdc, which no rule of the flow makes, before the step that
  writes it had ended.

The release run took 68 minutes from the empty folder to the last own check
(22:49 to 23:57 UTC), with both levels' layouts built side by side under
``make -j4``. The final DEFs are byte for byte those of the development build
(partition sha256 45d234be..., equal to r09's; top e7a0c06b..., r09's but for
the two tap arrays), so the runs below that used the development build judged
the same layout.

Sign-off reports
----------------

The partition's run (build/signoff/wola_carrier, ``--release``, 8 cores, 11
minutes) ended as follows:

::

   PASS  mutants      2 of 2 items passed, 419 s
   PASS  ir           2 of 2 items passed, 439 s
   PASS  lvs          12 of 12 items passed, 447 s
   PASS  drc          3 of 3 items passed, 663 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wola_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's run with the four partitions in place (build/signoff/wola_top,
``--release``, 8 cores, 20 minutes) ended as follows:

::

   PASS  lvs          10 of 10 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1194 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wola_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check is N/A in both, because the clean checkout had no locked
copy of the limits beside it. A release run of the partition on the development
checkout, on the same layout and commit content, compared the lock and passed
with 30 checks.

Figures
-------

The following table gives the figures of both runs. Slack is the worst over
the modes ``func``, ``shift`` and ``mbist``.

=======================================  =========================  =========================
Figure                                   wola_carrier               wola_top
=======================================  =========================  =========================
Die, width x height                      1162.56 x 778.68 um        2545.12 x 2047.36 um
Die area (goal)                          905,262 um2 (905,300)      5,210,777 um2 (5,211,000)
Core, width x height                     1156.80 x 771.12 um        2536.80 x 2033.64 um
Cells placed, utilization                20,997, 52.9%              25,172, 77.7%
Setup slack, slow: func, shift, mbist    +0.678, +1.478, +0.678 ns  +0.233, +0.597, +0.233 ns
Setup slack, typical / fast, func        +1.436 / +1.587 ns         +2.625 / +3.024 ns
Hold slack, fast / typical / slow        +0.087 / +0.214 / +0.325   +0.103 / +0.184 / +0.321
Router violations, DRC markers           0, 0                       0, 0
LVS                                      clean                      clean, partitions as
                                                                    black boxes
Static drop at 1.0 x power               1.30 mV (0.109%)           2.30 mV (0.19%)
Power, workload window, typical          25.04 mW                   119.76 mW
Line and branch coverage                 99.4%, 99.3%               99.0%, 98.2%
Mutants caught, all and control          27 of 30, 19 of 20         28 of 30, 18 of 20
Wire length, vias                        826,512 um, 150,383        2,511,280 um, 209,456
=======================================  =========================  =========================

The partition's power is that of its own workload window (one carrier of the
top's sustained workload, 23,457.8 to 238,008 ns of its run), and the top
counts each partition at it, 100.17 of the 119.76 mW.

Worst paths
-----------

The worst setup path of the partition at the slow corner in ``func`` mode
runs from the NCO's phase step to the top bit of its phase accumulator,
through 33 cells of the 32-bit add. No stage is slow (the slowest takes
0.24 ns), so the adder's depth is what limits it:

::

   wola_carrier, func, slow, setup: worst max path, slack +0.678 ns, group clk
     start  u_nco.step[0]$_DFFE_PP0P_
     end    u_nco.accumulator[31]$_DFF_PP0_
     depth  33 cells after the launch flop
     clock  launch 1.287 ns, capture 9.298 ns

The worst hold path of the partition at the fast corner runs from an input
register to the input buffer SRAM's data pin, which the SRAM's hold time
binds. Repair gave it a delay cell and two buffers:

::

   wola_carrier, func, fast, hold: worst min path, slack +0.087 ns, group clk
     start  in_data_q[11]$_DFF_PP0_
     end    u_input_buffer.u_macro
     |      2   51.3474    0.1394    0.2072    0.6842 ^ in_data_q[11]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     |      1   15.1349    0.0463    0.1809    0.8650 ^ rebuffer764/X (sg13g2_dlygate4sd2_1)
     |      1    2.6351    0.0153    0.0467    0.9117 ^ hold4741/X (sg13g2_buf_1)
     |      1    6.3419    0.0227    0.0425    0.9543 ^ hold4796/X (sg13g2_buf_1)

The worst setup path of the top runs from a gain register of the register
bridge to the core-side read data, ten cells deep. It crosses the north band
on a long route that repair buffered with small cells (sg13g2_buf_2 into
321 and 354 fF, about 1 ns of slew), and those three stages take 3.7 ns of
the path's 7.1 ns:

::

   wola_top, func, slow, setup: worst max path, slack +0.233 ns, group clk
     start  u_register_bridge.gain[34]$_DFFE_PP0P_
     end    u_register_bridge.core_rdata[2]$_DFFE_PP_
     |      1  107.5678    0.6773    0.5787    3.9298 ^ remap7292/Y (sg13g2_inv_1)
     |      1  353.9685    1.0708    0.9141    4.8439 ^ rebuffer1338/X (sg13g2_buf_2)
     |      2  320.9464    0.9993    1.4931    6.3369 ^ rebuffer1337/X (sg13g2_buf_2)
     |      1   66.1816    0.6009    1.2740    7.6110 v rebuffer4038/Y (sg13g2_inv_1)

The worst hold path of the top at the fast corner runs from ``reg_wdata[2]``
through its input buffer and one hold buffer to the bridge's port register,
against the input's minimum budget of 0:

::

   wola_top, func, fast, hold: worst min path, slack +0.103 ns, group reg_clk
     start  reg_wdata[2]
     end    u_register_bridge.port_wdata[2]$_DFF_PP0_
     |      1    4.0496    0.0116    0.0020    0.1684 v reg_wdata[2] (in)
     |      1    3.6955    0.0144    0.0374    0.2058 v input216/X (sg13g2_buf_1)
     |      1    3.3998    0.0140    0.0379    0.2437 v hold9720/X (sg13g2_buf_1)

The excerpts are printed by scripts/worst_paths.py from each run's
timing/func/CORNER report.

Mutants at the release bar
--------------------------

A release counts each level's mutants by its main bench alone. The following
table gives the mutants caught before and after the partition's own bench
became its main bench. Every figure is out of the 30 drawn and 20 control
mutants of the sign-off command's draw, which did not change.

=========================================  ==============  ==============  ==============
Bench counted                              Partition, all  Partition,      Top, all and
                                                           control         control
=========================================  ==============  ==============  ==============
Top's testbench alone (before)             24 (bar 26)     15 (bar 14)     28, 18
Top's and partition's, outside a release   27              19              28, 18
Partition's testbench alone (r10)          27              19              28, 18
=========================================  ==============  ==============  ==============

The first attempt gave the top's testbench checks of each partition's
``out_active``, ``in_credit`` and ``cfg_ack`` and of the clock-gate enables.
The sign-off command fails a bench that reaches inside its design
(``bench/inside``), and a probe hidden behind a define that the command does
not set would never run in its benches or mutant runs, so it could catch
nothing. The top's testbench also has the twelve runs that a bench may have.
Of its six survivors in the partition, three cannot change a top port under
the top's protocol, two show only at partition pins, and one needs a timing
restart, so no check at the top's ports could reach the bar. The partition's
own bench alone caught 15 of 30 before it checked data against the model.

The survivors of r10, with the reason that each stays, are as follows. None
was simulated beyond the runs of the two benches, and each argument is read
from the RTL.

* Partition 0, ``symbol_window[5]`` inverted on the hold path: the bit flips
  at every edge without ``sym_start`` and is read only in the slot-1 cycle.
  ``sym_start`` loads the window in the same edge that sets the slot counter
  to 1, and nothing else moves the counter but its step of one an edge, so
  every read falls an even number of flips after the load. Before the first
  ``sym_start`` after a reset, ``symbol_active`` = 0 holds ``head_now`` at 0.
* Partition 16, ``sample_suffix`` not reset: after a reset the stale value
  can reach ``suffix_pending`` at the first slot-0 edge, which writes 0 to
  tail address 0 (both reset registers). The tail buffer is read only with
  ``tail_valid`` = 1 and only at addresses that the previous symbol of the
  same timing wrote, and the first symbol after a reset has ``tail_valid`` =
  0, so the stray word is always written over before it is read.
* Partition 17, ``!access_pending`` stuck at 1: this differs only when
  ``cfg_valid`` is sampled while an access is pending. The interface allows
  one access at a time, and the next ``cfg_valid`` can come one edge after
  ``cfg_ack`` at the earliest, when nothing is pending.
* Partition 90 (control), ``slot == 2'd3`` stuck at 1 in the tail address:
  it adds suffix writes in slots 0 and 1 to the address that slot 3 writes,
  and the last write before the data changes carries the right value, so the
  tail buffer's contents are the same.
* Top 15, ``combiner_enable`` stuck at 1: the combiner's clock gate stays
  open, which changes power and no output. The top's bench cannot watch the
  enable, and no check at its ports can see it.
* Top 32, bit 12 of the discard count's load stuck at 0: ``symbol_last`` is
  at most 255 + 2,047 = 2,302, so ``symbol_last + 1`` never reaches bit 12.
* Top 102 (control), ``tail_read_enable`` stuck at 1 in slot 2 of
  ``u_carrier2``: it changes only the SRAM's A_REN while A_MEN is 0, which the
  kit's model ignores.
* Top 108 (control), a term of ``u_carrier1``'s ``sample_busy`` inverted: it
  drops ``out_active`` during the head of a muted symbol that still carries
  a tail. With a tail of more than about 40 samples the partition's clock
  stops in the ramp and ``dac_data`` is wrong. In r10 carrier 1 had W = 0 in
  the mute case and W = 16 in the idle case, so no run of the top's bench
  reached it. After r10 the mute case mutes carrier 1 at s10 with W = 72
  (commit 485d99e), so the partition adds the falling ramp of the 72-sample
  suffix of s9, and run ``test=mute`` now catches the mutant. A run of the
  top's function checks on the same RTL, with 4 threads in 8 minutes 48 s,
  drew the same mutants as r10 and counted them as follows:

  ================================  ==========  ==========  ================
  Top's bench                       All         Control     Survivors
  ================================  ==========  ==========  ================
  r10                               28 of 30    18 of 20    15, 32, 102, 108
  Mute case, W = 72 on carrier 1    28 of 30    19 of 20    15, 32, 102
  ================================  ==========  ==========  ================

  With mutation 108 applied by hand to ``u_carrier1`` in a copy of the RTL,
  the new mute run fails in the simulator: ``dac_data`` differs from the
  model from edge 93,913, 170 edges after the first read slot of the tail,
  in 4,263 of 85,359 checked samples. The old mute case passes on the same
  copy. Every run of the bench passes on the RTL in the simulator and in the
  sign-off command's own build, and the partition's cases did not change.

Tap landing and current density
-------------------------------

r09's worst current-density item was a single-cut TopVia2 beside the north
VSS tap, 5.42 mA in one cut at 1.25 x power. flow/wola_top/taps.tcl drew
each north pad's landing as 30 vias of one cut each. The grid solver merges
nodes up to 10 um apart, so the current of a merged node, which all the cuts
around it share, fell on the single cut nearest to it. Each pad now lands by
one 10 x 3 array over the same overlap with the trunk, and the rebuilt top
differs from r09 in these two vias alone. The following table gives the worst
items before and after, at 1.25 x power. The middle column is the rebuilt top
with r09's power, the last r10 with the partition's own workload power.

=====================================  ===============  ================  ================
Item                                   r09              Arrays, r09       r10
                                                        power
=====================================  ===============  ================  ================
Flat grid, worst item                  54.2%, TopVia2   30.4%, Metal1     35.0%, Metal1
Flat grid, worst TopVia2               54.2%            3.7%              3.7%
Top's own analysis, worst item         49.8%, TopVia2   24.3%, Metal1     24.7%, Metal1
Top's own analysis, worst TopVia2      49.8%            3.5%              3.5%
Partition's own analysis               18.5%, Metal1    18.5%, Metal1     28.5%, Metal1
Flat drop, VDD / VSS                   0.38% / 0.40%    0.38% / 0.40%     0.41% / 0.42%
=====================================  ===============  ================  ================

The worst item of r10 is a Metal1 rail at the pin edge of ``u_carrier3``
(1762.1, 207.6), where the partition's own workload draws more current near
its input stage than the top's workload did. No via next to a tap is among
the worst items. The north pad's array carries the north tap's 7.4 mA (VDD)
and 11.2 mA (VSS) over 30 cuts. The check divides an array's current over all its
cuts, which for the VSS array is 0.37 mA a cut, 3.7% of the limit. The solver merges the
array's ten rows into three nodes, of which the one nearest to the pad's edge
carried about 40% of the tap's current in r09's analysis, so the cuts under it
carry about 0.45 mA each, 4.5% of the limit.

``make check-taps`` gives each tap's current. At 1.25 x power (149.7 mW) the
five taps of each rail carry 124.7 mA, from 7.38 mA (north, VDD) to 31.05 mA
(west, VDD), and their sum equals the cells' current.

Own checks
----------

Each own check ran in the release run on its layouts, parasitics and power
(``make signoff``), and each check that the project writes was then run on
its bad inputs (``make power-checks-fail check-antenna-strict-fail``), where
each ended in FAIL as it must. The following table gives their results.

======================================================  ==================================  ==============
Check                                                   Result                              Limit
======================================================  ==================================  ==============
Flat timing, both levels, setup at slow: func, shift,   +0.233, +0.618, +0.233 ns           >= 0
mbist
Flat timing, hold at fast, every mode                   +0.087 ns                           >= 0
Summed drop at 1.25 x power, VDD / VSS                  3.71 / 4.27 mV (0.31% / 0.36%)      2%
Flat drop, taps to cells, 1.25 x power, VDD / VSS       4.90 / 5.08 mV (0.41% / 0.42%)      2%
Current density at 1.25 x power: partition, top, flat   28.5%, 24.7%, 35.0% of LEF limit    70%
Tap currents against the cells' current, each rail      124.7 mA, equal                     within 2%
Idle against full-load standard-cell power              7.6% (7.43 / 97.74 mW)              15%
Scan shift through all 21 chains of both levels         intact, both planted faults caught  -
Four-state reset, control outputs                       known on RTL and netlist            -
Memory BIST, 12 SRAMs on the final netlists             all pass, planted faults caught     -
Floorplan, partition / top                              pass (51.6% placed) / pass          -
Strict antenna deck on the final top                    no marker                           -
======================================================  ==================================  ==============

The strict antenna deck is the kit's antenna deck with a diode counted only
where it sits on the net as judged (``make check-antenna-strict``, 31
minutes). It ran on the development build's top GDS, whose DEF is r10's, and
marks a gate on 400 um of Metal1 without a diode with 7 markers.

Extra DRC rules on the final top
--------------------------------

``make drc-top-extra`` runs the top's DRC with the kit's extra rules turned
on, from a copy of signoff/wola_top.toml that differs in that one key, in an
output folder of its own. The same command, started by hand before the
target was written, ran on the development build's top GDS, whose DEF is
r10's, with four cores, and found no marker in 3.8 hours (a release run's
main rules are 590 of the 862):

::

   PASS  drc          3 of 3 items passed, 13764 s
           note: black boxes, not checked inside: wola_carrier (passed in build/signoff/wola_carrier/report.json)
           note: density was not checked

The latch-up rules (LU.c, LU.c1) took 3.7 of the 3.8 hours. The partitions
are black boxes there as in every top run. Their extra rules last ran in the
partition's r09 run, on r10's DEF, with no marker.

Parallel build
--------------

The flow's own make inherited the jobserver of a parallel make and ran its
steps out of order: its floorplan step copied 2_1_floorplan.sdc, which no
rule of the flow makes, before the step that writes it had ended, and the
steps named in one call had no order between them. Each call of the flow now
runs its steps in order (tools/tools.mk), and every stage of the Makefile
names the files that it reads and writes. From an empty folder, ``make -j4``
built both levels with final DEFs equal byte for byte to the sequential
build's, twice, and a second call redid nothing. r10 itself was built so.

Continuous integration
----------------------

CI ran its test command (``make -k -j3 test THREADS=4``) on a clean clone with
an empty HOME and a bare PATH in 11.6 and 13.5 minutes (the second beside
the extra DRC run), against 23 minutes at r09. No
check was found to run twice. The 23 minutes were the function checks, whose
mutant runs took 18 minutes at two threads, and the layout chain run one
after the other. They now run side by side at four threads each. The partition's own function checks were added and take about
two and a half minutes of that.

Hand-off
--------

``make handoff`` wrote build/handoff/wola_carrier, build/handoff/wola_top and
build/handoff/reports from r10's database. Each SDC read back with its
netlist and SPEF from the folder alone, with the paths of the repository's
constraints at every corner, and each manifest names commit 60c9878 and its
level's release run:

::

   READ wola_top_func.sdc: 2 clocks, paths equal to the source's at slow, typ, fast
   PASS manifest build/handoff/wola_top: 11 files
   PASS scan chains: 21 chains, 10123 flops, every scan flop on one chain
   PASS hand-off reports: 7 maps, 14 BIST runs, 21 scan chains
   signoff  build/signoff/wola_top (wola_top, PASS, release true)

The first call stopped, because ``make signoff`` does not write the top's
views. ``make top-views`` wrote them on the same database before the second
call, and the top's hand-off now names them as prerequisites.
``make handoff-checks-fail`` then showed the read-back, the scan trace and the
reports failing on their bad inputs. Its first call, made while the second
hand-off was still writing its power logs, stopped on their absence, and it
passed when run again afterwards.

What failed, and what was not run
---------------------------------

* The first release run stopped at once: the sign-off command refuses
  ``--record`` with ``--release``, since a release compares its figures with
  runs/signoff.csv. ``make signoff`` now runs ``--release`` alone.
* The second, with the top's testbench as the partition's main bench, ended
  the partition's run in SIGNOFF FAIL on mutants (24 of 30, bar 26), and was
  stopped once the partition's own bench had passed its function checks.
* A record run of the top's power with ``--only power`` against a partition
  run that was itself partial counted each partition at its Liberty power
  (19.6 mW in all). It was not committed, and the top's power was recorded
  again after a passing release run of the partition (119.76 mW).
* The partition's release run leaves out the kit's extra DRC rules, as a
  release does above 10,000 cells. They last ran on the partition in r09,
  whose DEF is r10's, with no marker.
* Metal density is not checked at either level, and no fill is drawn.
* The top's survivor 108 had no test in r10. The mute case has caught it
  since (mutants above).
* The top's Liberty views are of ``func`` mode alone and leave out path
  exceptions that name ``-through`` or ``-to`` points, so their arcs err on
  the tight side. The hand-off's SDCs resolve each port budget to one
  reference pin chosen over all three corners, where sign-off picks one at
  each corner, so a budget can differ from sign-off's by the two pins'
  clock arrival.
