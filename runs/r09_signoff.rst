r09 Both levels rebuilt and signed off on the final layout
==========================================================

r09 rebuilds both levels from the committed files, from synthesis to GDS, at
the layouts' fixed four threads, and runs the whole sign-off command on each
with ``--record``, then every own check on the same layouts and netlists.

Between r08 and r09 the design changed as follows, each for the reason given.

* Flow: the partitions' ``rst_n`` pins hang on a reset branch of their own
  (one sg13g2_buf_16 beside the core reset's scan multiplexer and one
  sg13g2_buf_8 beside each partition's pin), since flat timing over both
  levels failed in shift mode at the slow corner by 0.715 ns on r08's layout
  (runs/r08_top_signoff.rst). The branch's nets carry their own names: the
  gate-level simulator refused the first netlist, in which each net had the
  name of the buffer that drives it.
* Testbenches: a run ``core_reset_scan`` of the top's testbench and a run
  ``scan_reset`` of the partition's testbench release resets in scan mode and
  check that ``ifft_ready`` and each first credit come exactly two edges
  earlier than in functional mode, since r08 left a mutant of the
  partitions' reset bypass alive. The partition's testbench now drives noise
  on the ``sym_`` fields outside ``sym_start``.

The partition's layout and figures came out the same as in r07: the same
slack, power, drop, wire length and cell counts, and its first run on this
rebuild compared all 22 recorded figures against r07's without a difference.

Sign-off reports
----------------

The partition's run (build/signoff/wola_carrier, 10 cores, 38 minutes, most
of it the deck's extra rules) ended as follows:

::

   PASS  gatesim      24 of 24 items passed, 698 s
   PASS  ir           2 of 2 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 931 s
   PASS  drc          3 of 3 items passed, 2281 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wola_carrier: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's run with the four partitions in place (build/signoff/wola_top, 10
cores, 20 minutes) ended as follows:

::

   PASS  gatesim      24 of 24 items passed, 533 s
   PASS  power        4 of 4 items passed, 604 s
   PASS  mutants      2 of 2 items passed, 930 s
   PASS  lvs          10 of 10 items passed, 1004 s
   PASS  drc          3 of 3 items passed, 1195 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wola_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures
-------

The following table gives the figures of both runs. Slack is the worst over
the modes ``func``, ``shift`` and ``mbist``.

=======================================  =========================  =========================
Figure                                   wola_carrier               wola_top
=======================================  =========================  =========================
Die, width x height                      1162.56 x 778.68 um        2545.12 x 2047.36 um
Die area                                 905,262 um2                5,210,777 um2
Core, width x height                     1156.80 x 771.12 um        2536.80 x 2033.64 um
Core area                                892,032 um2                5,158,938 um2
Cells placed, utilization                20,997, 52.9%              25,172, 77.7%
Setup slack, slow: func, shift, mbist    +0.678, +1.478, +0.678 ns  +0.233, +0.597, +0.233 ns
Hold slack, fast: func, shift, mbist     +0.087, +0.087, +0.087 ns  +0.103, +0.103, +0.103 ns
Router violations, DRC markers           0, 0                       0, 0
LVS                                      clean                      clean, partitions as
                                                                    black boxes
Static drop at 1.0 x power               1.12 mV (0.093%)           2.25 mV (0.19%)
Power, workload window, typical          24.38 mW                   117.10 mW
Line and branch coverage                 99.4%, 99.3%               99.0%, 98.2%
Mutants caught, all and control          90.0%, 95.0%               93.3%, 90.0%
Wire length, vias                        826,512 um, 150,383        2,511,280 um, 209,456
=======================================  =========================  =========================

The partition's utilization counts its final cells, clock tree and repair
buffers included. The floorplan check reads 51.6% on its legalized placement
against the specification's 52% within 3 points. The top counts the four
partitions as macros, 77.7% in all. Its power counts each partition at the
24.38 mW of the partition's own run, 97.51 mW of the 117.10 mW.

Own checks
----------

Each own check ran on the layouts, parasitics and power of these two runs.
The following table gives their results.

======================================================  ==================================  ==============
Check                                                   Result                              Limit
======================================================  ==================================  ==============
Flat timing, both levels, setup at slow: func, shift,   +0.233, +0.618, +0.233 ns           >= 0
mbist
Flat timing, hold at fast, every mode                   +0.087 ns                           >= 0
Summed drop at 1.25 x power, VDD / VSS                  3.41 / 3.98 mV (0.28% / 0.33%)      2%
Flat drop, taps to cells, 1.25 x power, VDD / VSS       4.57 / 4.77 mV (0.38% / 0.40%)      2%
Current density at 1.25 x power: partition, top, flat   18.5%, 49.8%, 54.2% of LEF limit    70%
Idle against full-load standard-cell power              7.6% (7.43 / 97.74 mW)              15%
Scan shift through all 21 chains of both levels         intact, both planted faults caught  -
Four-state reset, control outputs                       known on RTL and netlist            -
Memory BIST, 12 SRAMs                                   all pass, each planted fault caught -
Floorplan, partition / top                              pass / pass                         -
======================================================  ==================================  ==============

The worst current-density item is a single-cut TopVia2 beside the north VSS
tap (5.42 mA in the flat grid). The summed drop's worst point is in
``u_carrier3``, whose east edge lies farthest from the taps. Each check that
the project writes was run on a bad copy of its inputs and failed there
(``make -f scripts/power/checks.mk power-checks-fail``, build/power/r09/bad).

Mutants that survive
--------------------

At the top, ``combiner_enable`` stuck at 1 keeps the combiner's clock gate
open and a term of a partition's ``sample_busy`` keeps that partition's clock
running through a muted symbol. Both cost power and change no output, and
the idle check would show them. Bit 12 of the discard count's load is
always 0 (the load is at most 2,303), and the tail buffer's read enable only
changes while its memory enable is low, which the SRAM model ignores, so
neither can change an output. In the partition, bit 5 of ``symbol_window``
is read only a multiple of four edges after its load, the extra
``tail_address`` loads fall on edges where the tail buffer is idle, and the
unreset ``sample_suffix`` and the stuck ``!access_pending`` show only under
inputs that the partition's interface rules out.

Not run
-------

* The deck's extra rules at the top, which a release run leaves out above
  10,000 cells; the partition's run includes them.
* Metal density at either level: no metal fill is drawn.
* A release run. The partition's mutant figure from the top's testbench
  alone, which binds there, is 80.0% of all and 75.0% of control mutants.
* The layouts were not built with ``make -j``. With a parallel make the
  flow's own floorplan step was started before its inputs existed, so the
  layout targets must run without it.
