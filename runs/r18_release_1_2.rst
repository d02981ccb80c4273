r18 release 1.2: the top's own checks, a boundary fix and the release run
=========================================================================

This record takes release 1.2 from r17 to its release run. The top's sign-off
ran again on a fresh GDS merge, the own checks ran on the release 1.2 top for
the first time, and the flat timing over both levels found one boundary miss
in shift mode. It was fixed in the partition, both levels were recorded
again, and ``make signoff`` ran from a clean clone on an empty build folder.
Every layout ran at four threads and every sign-off run at eight.

The top on a fresh merge
------------------------

``make route-lp-top`` merged the top's GDS again with the partition of r16
(DEF sha256 d4075911...), and ``signoff run signoff/wola_top_lp.toml -j 8
--record`` then ended in SIGNOFF OPEN with 29 checks passed, LVS and DRC
among them (r17's LVS miss was the stale merge). Only the frozen check and
the two goals that it measures were open, on their ``tool:`` rows. Power was
104.23 mW over the workload window, against release 1.1's 119.81 mW.

The frozen check was tried again with signoff 1.6d. It refuses the start as
before (``frozen.start is the final layout itself``), since release 1.1's
final DEF and release 1.2's top DEF are the same file content. Given release
1.1's ``6_final.odb`` as the start instead, it stopped on the database's
newer schema (``incompatible database schema revision 0.139 > 0.129``). A
probe with a copy of the start DEF that differs by one comment line ran the
comparison and passed all four items (placement, pins, pin order, outline),
with 0 cells added, removed, resized or moved. The probe was not made part of
the configuration, since it would only step round the refusal, and the three
rows stay in signoff/pending with the probe in their reason.

The refusal was right and the ``tool:`` reasons were not. The configuration
took release 1.1's routed top, which is the final layout itself, as the
frozen start, so the check had nothing to compare. r19 takes release 1.0's
routed top as the start instead (runs/r19_release_1_2.rst).

A boundary miss in shift mode
-----------------------------

The own checks on that top (``make own-checks-lp``'s list, run by hand after
the top's sign-off run) passed the summed and flat drop, the taps, the
current density, the activity and idle runs, and five of the six mode and
corner pairs of the flat timing. Shift mode at the slow corner failed:

::

   FAIL flat timing shift slow: worst setup -0.402 ns, worst hold 0.309 ns

The five worst paths all ran from ``rst_n`` to the GATE pin of a group gate
(window stage 2, stage 1 and sample controls of ``u_carrier3`` and
``u_carrier2``). In shift mode ``scan_mode`` bypasses the reset
synchronizers, and the top's constraints bound each reset to one period from
the pin (8.138 ns). The path of the worst one was:

::

   2.878  rst_n (in), top's input delay
   3.863  reset_partition_trunk/X (sg13g2_buf_16)
   5.113  u_carrier3/input591/X, inside the partition
   5.358  u_carrier3/_14931_/X (sg13g2_mux2_1), the bypass multiplexer
   6.800  seven load_slew buffers (sg13g2_buf_1 and buf_2) from repair
   7.677  three reset_tree levels (sg13g2_buf_4)
   8.170  u_carrier3/_14960_/Y (sg13g2_a21oi_1) at the gate's GATE pin
   7.767  required: 8.138 less the gate's setup of 0.371 ns

Each group gate is open while the partition is in reset (specification
section 8.5), so the reset net feeds the cells that form the gates'
enables. The reset tree script of release 1.0 clusters every load of that
net by place into a tree of ``buf_4`` cells, and repair strings ``buf_1``
cells between the multiplexer and the tree's root. Five of the six enable
cells stood within 55 um of the multiplexer, yet their reset came through
the whole string and the tree. The partition's own sign-off passed, since its
constraints give ``rst_n`` 4.0 ns of input delay, and the top delivers the
pin at 5.113 ns in shift mode.

The fix is in the partition, as the change plan asks for a boundary path:
the release 1.2 clock tree hook (flow/wola_carrier_lp/clock_tree.tcl) moves
the reset inputs of the gate enables to a ``buf_4`` of their own on the
multiplexer's output, placed beside it and held against repair like the
tree:

::

   [INFO FLW-0972] Reset branch: 6 gate enable inputs moved to a buffer on _00293_.

The first try stopped because the tree's leaf nets are held
(``ODB-0372 Attempt to disconnect iterm _14940_/A1 of dont_touch net
reset_tree_13004``); the
hook now frees each leaf net for the move and holds it again. The second gave
the buffer and its net one name, and sign-off's netlist reader refused it
(``Cannot add cell `\reset_gate_enable' because a signal with the same name
was already created``); the buffer is now ``reset_gate_enable_buffer``.

On the new partition (DEF sha256 5319642c...) the flat timing in shift mode
at the slow corner reads +0.483 ns. That reading took the partition's new
sign-off parasitics and the top's parasitics from the run above on the same
top layout; the release run below repeats it on its own runs. The worst path
is now the top's own ``rst_n`` to ``u_register_bridge.gain[38]``, and no
gate enable is among the five worst.

The partition after the fix
---------------------------

The partition's record run (``--record``, the kit's extra DRC rules included)
ended in SIGNOFF PASS with 30 checks passed. Its figures are given in the
following table beside r16's and release 1.0's.

==================================  =============  =============  =============
Figure                              Release 1.0    r16            r18
==================================  =============  =============  =============
Setup / hold slack, all modes (ns)  +0.678/+0.087  +0.329/+0.097  +0.266/+0.087
Power, workload window, typical     25.04 mW       21.16 mW       21.10 mW
Sequential / combinational          12.44 / 8.04   10.40 / 7.68   10.40 / 7.63
Clock network / SRAMs               3.88 / 0.68    2.40 / 0.68    2.40 / 0.68
Port-register arrival, slow         1.232 ns       1.239 ns       1.235 ns
Port-register arrival, typical      0.773 ns       0.794 ns       0.792 ns
Port-register arrival, fast         0.508 ns       0.532 ns       0.531 ns
Clock slew at the registers         80 ps          77 ps          76 ps
Static drop at 1.0 x power          0.109%         0.122%         0.124%
Mutants, all / control              90.0 / 95.0%   100 / 100%     100 / 100%
==================================  =============  =============  =============

The mutants of release 1.2 count the side-by-side bench against release
1.0; by the locked partition testbench alone sign-off gives 96.7% and 95.0%.
The tree as built is the same as r16's (``make lp-gate-skew``: every group
within -40 to +9 ps of the root gate's registers), and the power by gate
(``make lp-power-groups``) equals r16's table within 1 uW. The flow timer's
reading of the final stage (``make stage-slack``) is +0.265 ns setup at the
slow corner and +0.087 ns hold at the fast one, against sign-off's +0.266 and
+0.087.

The new final netlist was compared with release 1.0's under the partition
testbench (``make compare``: 12 runs, 465,836 edges) and under the top's
testbench with the new netlist in all four instances (``make compare-top``:
12 runs, 2,040,897 edges). No output differed at any edge.

The top after the fix
---------------------

The top's merge was made again with the fixed partition, and its DEF still
equals release 1.1's byte for byte (sha256 5ba04a2b...). The top's record run
(``--record``) ended in SIGNOFF OPEN with 29 checks passed, open only on the
frozen check and its two goals. Its figures are given in the following table
beside release 1.1's ECO top (r12).

==================================  =================  =================
Figure                              Release 1.1 (r12)  Release 1.2 (r18)
==================================  =================  =================
Setup / hold slack, all modes (ns)  +0.187 / +0.103    +0.187 / +0.103
Power, workload window, typical     119.81 mW          104.01 mW
Four partitions                     100.16 mW          84.41 mW
Top's own logic                     19.65 mW           19.60 mW
Static drop at 1.0 x power          0.19%              0.17%
Mutants, all / control              93.3 / 95.0%       93.3 / 90.0%
Coverage, lines / branches          99.0 / 98.2%       99.0 / 98.2%
==================================  =================  =================

The power goal of at most 110.0 mW holds with 6.0 mW to spare; the top's own
logic is unchanged but for the 0.05 mW that the partitions' pins take less.
The top's survivors are 18, 34 and 104, release 1.1's 17, 33 and 102 in the
new draw's numbering (``combiner_enable`` held at 1, a bit of the discard
count that ``symbol_last + 1`` never reaches, and ``tail_read_enable`` of
``u_carrier2`` held at 1 in slot 2, each changing no output; runs/r10 and
r12), and 90, the sample controls' enable of ``u_carrier0`` held at 1, which
loads those 31 flops at every edge with the values that they already hold
and so changes only power (specification section 8.5, design review LP-4).
The control figure drops from 19 to 18 of 20 for that survivor.

Release run
-----------

Commit 9120cfc was cloned afresh beside the locked copy of the limits, and
``make -j4 signoff THREADS=8`` ran on an empty build folder. It started at
18:19 and ended at 19:32 (73 minutes) with make's exit status 2, from the
top's verdict below.
Commit 9120cfc holds every input of the run; the commits after it change
documents only.

The final DEFs are release 1.0's partition (45d234be...) and frozen top
(e7a0c06b...), release 1.1's ECO top (5ba04a2b...), the release 1.2
partition (5319642c...) and the release 1.2 top, which equals release 1.1's
ECO top (5ba04a2b...). The release 1.2 partition ended in SIGNOFF PASS at the
release bars with 31 checks passed, the lock check and the record check
among them. The release 1.2 top ended in SIGNOFF FAIL with 30 checks passed:

::

   SIGNOFF PASS wola_carrier_lp: 31 passed; not applicable: rebuilt, levels, faults
   ...
   ERROR frozen       0 of 1 items passed, 13 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   ERROR goals        4 of 6 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
           error cells_moved: this run measured no figure cells_moved; ...
   SIGNOFF FAIL wola_top_lp (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults

The release bars let no item stay open, so the frozen check and the goals on
cells added and moved, open on their ``tool:`` rows in the record runs, fail
here. No other check failed. The sign-off figures equal the record runs'
above; at the release bars the partition's mutants are counted by its own
testbench alone.

==================================  =================  =================
Figure                              wola_carrier_lp    wola_top_lp
==================================  =================  =================
Verdict, ``--release``              SIGNOFF PASS, 31   SIGNOFF FAIL, 30
Setup / hold slack, all modes       +0.266 / +0.087    +0.187 / +0.103
Power, workload window, typical     21.10 mW           104.01 mW
Mutants, all / control              96.7 / 95.0%       93.3 / 90.0%
Coverage, lines / branches          99.4 / 99.3%       99.0 / 98.2%
==================================  =================  =================

The own checks of ``make own-checks-lp`` ran on the release 1.2 top in the
same run, each with its planted faults, and gave the following.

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
Taps                                                  pass, both rails
Idle against full-load standard-cell power            9.7% (7.89 / 81.69 mW)
Flat timing, setup at slow: func, mbist / shift       +0.187 / +0.483 ns
Flat timing, hold at fast                             +0.087 ns
====================================================  ================================

Against release 1.1's ECO top (runs/r12_release_check.rst) the drop is
slightly lower (summed 0.31% / 0.36%, flat 0.41% / 0.42% there), and the current density rose from 35.0% to 38.8% (flat) and from
28.5% to 32.7% (partition alone), the flat peak on a VSS Metal1 rail at
(1716.5, 211.3) um of the top and the partition's own at its north edge
(493.9, 767.3). The new placement puts more current on those rail segments;
the cells behind them were not traced.

Idle rose from release 1.1's 7.43 mW to 7.89 mW, while the full load fell
from 97.74 to 81.69 mW, so idle is now 9.7% of full load against 7.6%. The
likely cause, reasoned but not traced by instance, is the eight group gates of
each partition: they sit beside the root gate on the free clock, so their
clock pins and the clock wires to them toggle while the partitions are
stopped. At the fast corner the partitions' boundary paths hold by 0.223 to
0.424 ns in the flat timing (release 1.1: 0.275 to 0.389 ns).

Hand-off
--------

``make -j4 handoff THREADS=4`` then ran in the same clone on the release run's
layouts and sign-off runs, and ended with exit 0 in 13 minutes. It wrote both
levels' folders with the per-mode Liberty views (func, shift, mbist at the
slow, typical and fast corners), each read back against the netlist with
SPEF: the partition's within -1.23 to +0.39 ps, the top's within -7.90 to
+2.11 ps, against limits of -10 and +5 ps. The three mode SDCs of each level
read back with paths equal to their sources' at every corner, the scan trace
found 21 chains and 10,141 flops, and the reports folder holds 7 maps and 14
BIST runs. The top's manifest notes its sign-off verdict:

::

   NOTE manifest build/handoff/wola_top: build/signoff/wola_top_lp/report.json gives FAIL, not signed off (checks frozen, goals)

Strict antenna deck
-------------------

``make check-antenna-strict`` ran on the release run's merged top GDS (the
release 1.2 partitions in release 1.1's top), where a diode counts only where
it sits on the net as judged, in 24 minutes:

::

   PASS strict antenna wola_top: no marker

What failed
-----------

* The first ``make -j4 signoff`` from a clean clone stopped at once:
  ``No rule to make target '/compare.f', needed by 'signoff'``. The sign-off
  rule named the side-by-side bench's file list by a variable that an
  included file sets only after the rule. It now names a target of that file
  (``lp-compare-list``).
* A clean-clone run of ``make -j4 signoff`` at the commit before the fix
  signed off the partition (SIGNOFF PASS, 31 checks at the release bars) and
  gave the top SIGNOFF FAIL with 30 checks passed, failed only on the frozen
  check and the two goals that the release bars do not let stay open. It was
  stopped during its own checks, once the flat timing miss above was known.
* ``make route-lp-top`` in the working copy began to rebuild release 1.0's
  partition, since tools/tools.mk had changed after that build, and was
  stopped; the clean clone rebuilt every level instead.
* The flat timing miss, and the two failed tries of the fix, as above.

What was not run
----------------

* ``make drc-top-extra`` on the release 1.2 top. Its layout is release 1.1's
  byte for byte, on which it found no marker (runs/r12_drc_extra.rst), and the
  partitions are black boxes there; the release 1.2 partition's record run
  included the extra rules.
* The planted-difference runs of the netlist comparison (``make
  compare-fail``) were not repeated; r15 ran them on the same scripts.
* The idle power was not split by instance, so the cause given above for its
  rise is reasoned, not measured.
  r19 split it and measured the cause, and traced the current density
  peak.
