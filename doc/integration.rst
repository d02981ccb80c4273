===============================
Umbrette-WOLA integration notes
===============================

Umbrette-WOLA is delivered as the hard block ``wola_top``, which contains four
placed instances of the hard partition ``wola_carrier``. The IFFT block abuts
its west edge, the DAC serializer sits across a channel from its east edge,
and the register host, the frame strobe, the clocks, the resets and the test
pins connect on its north edge. These notes give what the chip must provide
around it.

Release 1.1 is the routed top of release 1.0 with one functional change, the
combiner's clip status register CLIP at top address 0x003 (interface
description, register map), made as an ECO on the frozen layout. The
outline, the pins and their order, the supply taps and the place of every
release 1.0 cell are unchanged, which the sign-off command's frozen check
confirms, and the partitions are those of release 1.0. The figures below are
taken from release run r10 (runs/r10_release.rst) where the change leaves
them as they were, and otherwise from the ECO's runs (runs/r11_eco.rst and
runs/r12_release.rst), which the text names.

Release 1.2 is release 1.1's routed top with a new partition, laid out again
for power with clock gates of its own for the registers that load once a
sample or once a symbol (specification, section 8.5). The partition keeps its
outline, pins, pin order and power grid, and its pins are cycle for cycle
those of release 1.0. The top's layout is release 1.1's byte for byte. What
changes for the chip is given in section 11.

Release 1.3 adds groups of spare cells to release 1.2's routed partition and
top on sites that held fill, for a later change on the metal and via layers
alone. No cell of release 1.2 moves, and the pins, outlines and function stay
as they were. Where the spares are and how a change uses them is given in
section 12.

Release 1.4 corrects the register bridge of the top on release 1.3's routed
top. The change adds 176 cells in free sites and takes out 8, so the top's
base layers differ from release 1.3's, and every mask of the top is made
again. The partition, its pins, the top's pins and outline and every spare
group stay as in release 1.3.


1 Outline and pins
==================

The outline of both levels is given in the following table.

===============  =======================  =======================
Item             ``wola_top``             ``wola_carrier``
===============  =======================  =======================
Die              2,545.12 x 2,047.36 um   1,162.56 x 778.68 um
Core             2,536.80 x 2,033.64 um   1,156.80 x 771.12 um
Routing layers   Metal1 to TopMetal2      Metal1 to Metal5, supply
                                          straps on TopMetal1
Supply pins      TopMetal2 taps           TopMetal1 straps
===============  =======================  =======================

The signal pins of ``wola_top`` are given in the following table, by edge and
bus. The exact shapes are in the LEF abstract.

.. include:: generated/wola_top_pins.inc


2 IFFT abutment
===============

The IFFT abuts the west edge. The sample ports of carriers 2 and 3 lie within
the height of the south band and those of carriers 0 and 1 with
``ifft_ready`` within the north band (section 1).

The IFFT's side of every port path has 3.3 ns, measured against the mean clock
arrival at the block's port registers. An input must reach the pin within
3.3 ns of the launching edge, and an output must get from the pin to the IFFT's
register in 3.3 ns before the capturing edge. The IFFT's port registers must
therefore sit close to the edge. The IFFT must follow the
credit, ready, symbol order and deadline rules of the interface description,
section 5. In short, it sends only with a credit and while ``ifft_ready`` is 1,
clears its credits while ``ifft_ready`` is 0, sends nothing for a muted symbol
except one it has begun, and delivers each sample by edge R - 3 of its read
slot.


3 DAC serializer
================

``dac_valid`` and ``dac_data`` leave the east edge from registers in the east
band. The output budget is 3.7 ns, so the block delivers the data at the pins
within 8.138 - 3.7 = 4.44 ns of its clock edge, and the channel route and the
serializer's setup have the remaining 3.7 ns, measured against the mean clock
arrival. The pins are specified for a load of 30 fF.
The serializer's capture register must be clocked from the same ``clk`` tree,
balanced to the block's mean arrival. ``dac_valid`` is 1 while the frame timing
runs and the data is 0 while every carrier is muted.


4 Clocks and port budgets
=========================

``clk`` (122.88 MHz) enters at the middle of the north edge and ``reg_clk``
(20 MHz, asynchronous) on the same edge. The block balances its own tree, and
the chip balances the arrival at the ``clk`` pin against the IFFT and the
serializer. The clocks of each mode are given in the following table.

=========  ==============  ================  ==============================
Mode       ``clk``         ``reg_clk``       Held by the mode
=========  ==============  ================  ==============================
``func``   8.138 ns        50 ns             ``scan_mode``, ``scan_en``,
                                             ``mbist_en`` and ``scan_in``
                                             at 0
``shift``  40 ns           40 ns             ``scan_mode`` and ``scan_en``
                                             at 1, ``mbist_en`` at 0
``mbist``  8.138 ns        50 ns             ``mbist_en`` at 1, the scan
                                             pins at 0
=========  ==============  ================  ==============================

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in every mode, with
5% on-chip variation on cells and nets. The budgets of the outside world are
given in the following table, as the delay left to the chip of each path,
against the mean clock arrival at the block's port registers of the named
clock. A minimum of 0 applies to every budget for hold.

====================================  ===========  =============  =========
Ports                                 Clock        Budget         Modes
====================================  ===========  =============  =========
``ifftK_valid``, ``ifftK_first``,     ``clk``      3.3 ns in      all
``ifftK_data``
``ifftK_credit``, ``ifft_ready``      ``clk``      3.3 ns out     all
``dac_valid``, ``dac_data``           ``clk``      3.7 ns out     all
``frame_strobe``                      ``clk``      4.1 ns in      all
``reg_req``, ``reg_write``,           ``reg_clk``  25 ns in       all
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``            ``reg_clk``  25 ns out      all
``scan_in``, ``scan_out``, bits 0     ``clk``      10 ns each     ``shift``
to 19                                              way
``scan_in[20]``, ``scan_out[20]``     ``reg_clk``  10 ns each     ``shift``
                                                   way
``rst_n``, ``reg_rst_n``              none         8.138 ns to    all
                                                   every flop
``mbist_done``, ``mbist_fail``        none         8.138 ns from  all
                                                   the flop
====================================  ===========  =============  =========

The resets assert asynchronously and are released through synchronizers, and
the BIST status pins are levels that the tester reads long after they settle,
so each has a bound of one core period and no hold requirement. The mode
constraints as handed off are in the SDC files of section 9.

Each hand-off SDC counts the budgets of one clock from one reference
register, picked over the three corners together, where sign-off picks the
register nearest the mean at each corner. ``make handoff-budgets`` times both
on the sign-off run's layout, in one session for each level, mode and corner,
and compares the arrival at every input and the required time at every
output. The largest differences on r10's sign-off runs and hand-off folders
are given in the following table, for setup and (in parentheses) hold. A
negative figure means that the hand-off's reference is clocked earlier than
sign-off's. The figures are the same in all three modes.

================  ===========  ==================  ==================  ==================
Level             Clock        Slow                Typical             Fast
================  ===========  ==================  ==================  ==================
``wola_carrier``  ``clk``      -0.49 (-0.44) ps    -0.30 (-0.27) ps    +0.28 (+0.25) ps
``wola_top``      ``clk``      +0.25 (+0.22) ps    -3.13 (-2.83) ps    -2.99 (-2.71) ps
``wola_top``      ``reg_clk``  +0.02 (+0.01) ps    +0.14 (+0.13) ps    +0.09 (+0.08) ps
================  ===========  ==================  ==================  ==================

The largest is -3.13 ps, for setup on each of the top's ``clk`` budgets at the
typical corner (176 ports in ``func`` and ``mbist``, 216 in ``shift``, with
``dac_data[0]`` first by name). In the partition it is 0.49 ps at the slow
corner, on all 230 ports that count from the reference register. Budgets that
count from the clock pin, or that a maximum delay without clock latency
bounds, do not move. The hand-off step's timer also counts the SRAMs' clock
pins in the partition's mean, which sign-off leaves out, and the figures
include that. No budget moves by more than a few ps, so the hand-off keeps one
SDC for each mode. The step fails when a difference exceeds 5 ps, and
``make handoff-budgets-fail`` shows it failing on the partition's ``func`` SDC
with its reference pins taken out (-1,293.39 ps at the slow corner).


5 Supply taps and the core ring
===============================

VDD and VSS each enter at five TopMetal2 taps, which are the block's only
supply pins. Two are on the west edge and two on the east edge, one at the
height of each partition row's outer edge, and one is on the north edge above
the vertical channel. Each west and east tap is the 10 um at the die edge of a
19 um strap. Each north tap is a 7 x 20 um pad joined to the TopMetal1 trunk
of the vertical channel by one array of 30 TopVia2 cuts. The taps and the
current that each delivers at 1.25 times peak power (149.7 mW, workload
window, typical corner) are given in the following table, from the flat grid
analysis of both levels on the ECO top in r12 (``make check-taps``).

======  ======  =====================  ========================  =========
Rail    Edge    x, um                  y, um                     Current
======  ======  =====================  ========================  =========
VDD     west    0.00 to 10.00          211.56 to 230.56          31.05 mA
VDD     west    0.00 to 10.00          1,747.56 to 1,766.56      29.55 mA
VDD     east    2,535.12 to 2,545.12   211.56 to 230.56          28.94 mA
VDD     east    2,535.12 to 2,545.12   1,747.56 to 1,766.56      27.85 mA
VDD     north   1,198.10 to 1,205.10   2,027.36 to 2,047.36      7.39 mA
VSS     west    0.00 to 10.00          241.56 to 260.56          28.17 mA
VSS     west    0.00 to 10.00          1,717.56 to 1,736.56      26.89 mA
VSS     east    2,535.12 to 2,545.12   241.56 to 260.56          29.49 mA
VSS     east    2,535.12 to 2,545.12   1,717.56 to 1,736.56      29.01 mA
VSS     north   1,210.10 to 1,217.10   2,027.36 to 2,047.36      11.23 mA
======  ======  =====================  ========================  =========

Each rail carries 124.8 mA in all. The chip's pad-fed core ring must reach
every tap in TopMetal2 over the whole pin shape. The block's static drop
limit, 2% of 1.2 V per rail at 1.25 times peak power, is counted from taps
held at one potential, and the block uses 0.42% of it (VSS, 5.08 mV). The drop
of the ring and the pads up to the taps belongs to the chip, and so does any
difference between the taps of one rail. A ring strap 10 um wide on
TopMetal2 carries the largest tap current, 31.05 mA, at 3.1 mA/um, 19% of the
layer's DC limit of 16 mA/um. The block uses every layer up to TopMetal2, so
the chip routes no signal across it.


6 Reset sequencing
==================

``rst_n`` and ``reg_rst_n`` are independent and may be released in either
order. Each must be held low for the minimum given in the interface
description, section 10.3, with its clock running. The start-up order is given
in the following table.

====  =======================================================================
Step  Action
====  =======================================================================
1     Assert ``rst_n`` and ``reg_rst_n`` with both clocks running, keep
      ``frame_strobe``, ``mbist_en``, ``scan_mode`` and ``scan_en`` at 0.
2     Release both resets. ``ifft_ready`` rises and each carrier returns 256
      credits.
3     Load both ramp halves of every carrier, then write GAIN, NCO_FCW, CTRL
      and TIMING.
4     Send the frame strobe. The carriers start at the first half boundary of
      frame time, and ``dac_valid`` rises 48 cycles after the strobe.
====  =======================================================================

A core reset alone empties the input buffers, stops the timing and resets every
register except the ramp tables. The IFFT must drop its credits while
``ifft_ready`` is 0 and continue at a symbol start afterwards. The host then
repeats steps 3 and 4.

A restarting strobe may come only while every carrier is muted and flushed and
its input buffer is empty, with all 256 credits at the IFFT. Otherwise the host
pulses ``rst_n`` before the strobe.


7 Memory BIST
=============

Memory BIST runs before traffic, and a core reset must follow it, because
afterwards every SRAM holds zeros and the partitions' state is not specified.
The sequence is given in the following table.

====  =======================================================================
Step  Action
====  =======================================================================
1     With both resets released, raise ``mbist_en``.
2     Wait for ``mbist_done`` = 1 (two passes of March C- over all 12 SRAMs).
3     Read ``mbist_fail`` or the BIST register at 0x002 for the failing SRAM.
4     Lower ``mbist_en``. ``mbist_done`` falls.
5     Pulse ``rst_n``, then continue at step 3 of the start-up order.
====  =======================================================================

Raising ``mbist_en`` during traffic is allowed, but the output is not specified
from then until the core reset after BIST (interface description, section 11).


8 Scan
======

The block has 21 scan chains on ``scan_in[20:0]`` and ``scan_out[20:0]``. Bits 0
to 15 are the four chains of each partition (bit 4C + j is chain j of
``u_carrierC``), bits 16 to 19 the top's ``clk`` chains and bit 20 its
``reg_clk`` chain. They shift at 25 MHz with ``scan_mode`` = 1 and
``scan_en`` = 1, and the scan pins have 10 ns each way. In functional use the
chip ties ``scan_mode`` and ``scan_en`` to 0.

The 18 CLIP flops of release 1.1 are in chain 18, after the combiner's flop
``u_combiner.product_i[1][26]``, in the order of their names (COUNT bits 0 to
15, then ``flag_i`` and ``flag_q``). The top's chains are given in the
following table, as the scan shift check traced them on the final netlists.

=====  =========  ====================  ====================
Bit    Clock      Release 1.0 length    Release 1.1 length
=====  =========  ====================  ====================
16     ``clk``    629                   629
17     ``clk``    629                   629
18     ``clk``    629                   647
19     ``clk``    626                   626
20     reg_clk    86                    86
=====  =========  ====================  ====================

A test program for release 1.0 shifts one chain 18 patterns short on
release 1.1 and must be regenerated from the release 1.1 netlist.


9 Hand-off views
================

``make handoff`` writes the views of both levels under build/handoff/, one
folder for each level, from the routed layouts and the sign-off runs. The
top's folder of release 1.1 comes from the ECO top (build/wola_top_eco and its
run build/signoff/wola_top_eco). From release 1.3 on both folders come from
the levels with spares, and each also holds its spare list (section 12.1).
Release 1.4 hands off release 1.3's partition (build/wola_carrier_sp) with its
release 1.4 sign-off run (build/signoff/wola_carrier_fx), and the corrected
top (build/wola_top_fx and build/signoff/wola_top_fx). It
rebuilds neither, and it stops when an input or a view is missing. The views
are listed in the following table.

==============  ==============================  ==============================
View            ``wola_carrier``                ``wola_top``
==============  ==============================  ==============================
GDS             yes                             yes, with the four partitions
                                                merged
LEF abstract    yes                             yes
Liberty         each mode at the slow,          each mode at the slow,
                typical and fast corners, and   typical and fast corners
                the views that the top's
                sign-off read (section 10)
Netlist         as timed by sign-off            as timed by sign-off
SPEF            slow_1p08V_125C, typ_1p20V_25C  the same three corners
                and fast_1p32V_m40C
SDC             ``func``, ``shift``, ``mbist``  ``func``, ``shift``, ``mbist``
Spare list      from release 1.3 on             from release 1.3 on
MANIFEST        yes                             yes
==============  ==============================  ==============================

The netlist and the SPEF files are those that the level's sign-off run
exported and extracted. The step checks that the GDS is the one that the run
judged, and writes the run's verdict into the manifest. A level that is not
signed off is still handed off from its final database, and its manifest then
names the checks that did not pass. At the top it also checks that the
partition's GDS, LEF and Liberty in the partition's folder are those that the
top's run used.

The Liberty views, and what they leave to the SDC files, are described in
section 10.

Each SDC is the mode's constraint file of the repository, sourced by the timer
on the folder's netlist with the SPEF of all three corners, and written out
again. The port budgets are thereby resolved to a fixed reference pin, so the
file sources nothing. That pin is the clock pin of the register nearest the
mean clock arrival at all three corners together. Sign-off picks the pin at
each corner alone, so a budget can differ from sign-off's by the distance of
the two registers' clock arrivals, at most 3.13 ps on r10 (section 4). The
written file keeps no comments, and the reason for each exception stands in
the repository's constraint file.

At the end of each level's step every SDC is read once, with the folder's
netlist and SPEF files and the kit's Liberty. The top's netlist takes the
partition's Liberty from the partition's folder, which must therefore stay
beside it. The step fails on any timer warning (among them every name that
matches nothing), a missing file or a read error. It also fails when the
worst paths of each group, and those from the inputs and to the outputs, at
any corner differ from those of the repository's constraint file.
``make handoff-checks-fail`` shows the read-back failing on a misspelled port.

MANIFEST gives the sha256 and size of every file in its folder, the commit
that the step ran from, the files that differed from it when the tree was
dirty, and the sign-off run.

The reports beside the views are in build/handoff/reports, which holds its
own README.rst. They are the drop and current-density maps at 1.25 times
peak power with each power check's worst items, the idle and full-load power
figures with the runs, corner and windows that they come from, the memory
BIST simulation on the final netlists, and the 21 scan chains with their
ports, clock, length and flop order. The figures are given in the README's
results table and runs/.

The inputs are taken from make variables, so that the step can be pointed at
another build folder. They are given in the following table.

===========================  ==============================================
Variable                     Default
===========================  ==============================================
``HANDOFF_DIR``              build/handoff
``HANDOFF_CARRIER_BUILD``    build/wola_carrier (GDS, final_views/)
``HANDOFF_TOP_BUILD``        build/wola_top_eco (GDS, final_views/)
``HANDOFF_CARRIER_LIBERTY``  final_views/ of ``HANDOFF_CARRIER_BUILD`` (the
                             views that the top's sign-off read)
``HANDOFF_CARRIER_SIGNOFF``  build/signoff/wola_carrier (netlist, DEF, SPEF,
                             verdict)
``HANDOFF_TOP_SIGNOFF``      build/signoff/wola_top_eco (the same)
``HANDOFF_POWER_DIR``        build/power_eco
``HANDOFF_BIST_DIR``         build/checks_eco/bist_netlist
``HANDOFF_SCAN_LOG``         build/checks_eco/scan/run0.log
``HANDOFF_IDLE_WINDOW_LOG``  build/sim_eco/verilated_test_idle.log
``HANDOFF_CARRIER_SPARES``   none, and build/wola_carrier_sp/spares.tsv
                             from release 1.3 on
``HANDOFF_TOP_SPARES``       none, build/wola_top_sp/spares.tsv in release
                             1.3 and build/wola_top_fx/spares.tsv from
                             release 1.4 on
``HANDOFF_SDC_DIR``          constraints
``HANDOFF_LIBERTY_MODES``    func shift mbist
``HANDOFF_LIBERTY_CORNERS``  slow typ fast
===========================  ==============================================


10 Liberty views by mode
========================

The hand-off holds a Liberty view of each level for each mode and corner, so
that the chip can time scan shift and memory BIST as well as functional
traffic. Each view is one cell with the level's pins. It is written in a
session of its own, for one mode at one corner, from the layout and
parasitics of the level's sign-off run and the mode's constraint file without
its driving cells. The top's views take the partition's view of the same mode
and corner for its four instances. The files are given in the following
table, where MODE is ``func``, ``shift`` or ``mbist`` and CORNER is ``slow``,
``typ`` or ``fast``.

================  ============================  ==================================
Level             File                          Written from
================  ============================  ==================================
``wola_carrier``  wola_carrier_MODE_CORNER.lib  constraints/wola_carrier_MODE.sdc
``wola_top``      wola_top_MODE_CORNER.lib      constraints/wola_top_MODE.sdc and
                                                wola_carrier_MODE_CORNER.lib
``wola_carrier``  wola_carrier_CORNER.lib       the partition's sign-off run in
                                                the view mode, as the top's
                                                sign-off reads them
                                                (section 10.5)
================  ============================  ==================================

For example, wola_carrier_shift_slow.lib is the partition in scan shift at the
slow corner. The top's functional views, which the hand-off of r12 named
wola_top_slow.lib and wola_top_fast.lib, are now wola_top_func_slow.lib and
wola_top_func_fast.lib, and wola_top_func_typ.lib is added.

10.1 Content
------------

Each input has setup and hold arcs against its clock pin, and each output a
clock-to-output arc. Both run through the block's own clock tree from the pin,
with no source latency, so the chip gives its source latency at the pin and
must not add the block's insertion delay again. A pin that the mode holds
constant has no arcs. The setup and hold arcs include the 5% on-chip variation
of the block's constraints. The clock-to-output arcs do not, and a timer
applies its own derate to them, as it does with the hand-off SDC.

The clock pins carry the tree's insertion delay, the minimum pulse width and
the minimum period of the block's internal register paths. The following
table gives these at the slow, typical and fast corners, with the mean clock
arrival at the level's registers from which the port budgets of section 4
count (r12's layouts, runs/r12_handoff_views.rst).

================  ===========  ====================  ====================  ====================
Level             Clock        Insertion, ns         Mean arrival, ns      Minimum period, ns
================  ===========  ====================  ====================  ====================
``wola_carrier``  ``clk``      1.15 / 0.73 / 0.48    1.10 / 0.70 / 0.47    7.46 / 4.81 / 3.24
``wola_top``      ``clk``      2.75 / 1.73 / 1.17    2.63 / 1.68 / 1.13    7.96 / 5.43 / 3.93
``wola_top``      ``reg_clk``  0.24 / 0.15 / 0.11    0.23 / 0.15 / 0.11    3.26 / 2.10 / 1.43
================  ===========  ====================  ====================  ====================

The insertion delay is the latest at a zero clock slew. The minimum period is
that of the functional paths in every mode. The shift views give the same
figure, and the 40 ns of shift is given by the SDC.

10.2 Modes
----------

The modes differ in the pins that they hold and in the arcs that follow from
that. They are given in the following table.

=========  ======================================  ======================================
Mode       ``wola_carrier``                        ``wola_top``
=========  ======================================  ======================================
``func``   ``scan_mode`` and ``scan_en`` held at   ``scan_mode``, ``scan_en``,
           0                                       ``mbist_en`` and ``scan_in`` held at
                                                   0, so 24 pins have no arcs
``shift``  ``scan_mode`` and ``scan_en`` held at   ``scan_mode`` and ``scan_en`` held at
           1. ``rst_n`` reaches every register's   1 and ``mbist_en`` at 0. ``scan_in``
           reset pin around the synchronizer, and  has setup and hold arcs against
           its arc is their recovery, 2.48 ns      ``clk`` (bits 0 to 19) and
           longer than the synchronizer's setup    ``reg_clk`` (bit 20), and ``rst_n``
           at the slow corner                      also has one against ``reg_clk``
``mbist``  as ``func``, and equal to the           ``mbist_en`` held at 1, the scan pins
           ``func`` views                          at 0, and equal to the ``func``
                                                   views arc for arc
=========  ======================================  ======================================

Case analysis on ``scan_en`` does not remove the checks at the scan data
input of the kit's scan flop, so every view of the partition has arcs at
``scan_in``, and its shift view keeps the functional arcs. The top holds
``scan_in`` at 0 outside shift for that reason, and the chip must hold it
there too. ``mbist_en`` only steers the SRAMs' inputs inside the top, and the
BIST status registers reach ``mbist_done`` and ``mbist_fail`` in either mode,
so no arc of a port changes with it.

10.3 What a view cannot carry
-----------------------------

The following items lie outside any Liberty view. Each is given with the
files of the hand-off that carry it, where LEVEL_MODE.sdc is the written SDC
of the level's folder (section 9) and constraints/LEVEL_MODE.sdc its source,
which gives the reasons.

=============================  ==========  =============================================
Item                           Level       Carried by
=============================  ==========  =============================================
Clock periods (section 4),     both        LEVEL_MODE.sdc
uncertainty and the 5% derate
Port budgets and the           both        LEVEL_MODE.sdc, whose reference pins name
register that each counts                  registers inside the block. On a view a
from                                       budget counts from the clock pin, so the
                                           mean arrival of section 10.1 must be added.
Case analysis on               both        The view, as missing arcs, and
``scan_mode``, ``scan_en``,                LEVEL_MODE.sdc, which repeats it. The chip
``mbist_en`` and ``scan_in``               must hold the pins as the mode states.
Bounds that ignore clock       both        LEVEL_MODE.sdc. The paths are judged on
latency: ``rst_n`` of the                  the netlist with SPEF by the level's
partition, ``rst_n``,                      sign-off run, and at the top also by the
``reg_rst_n``,                             flat timing check.
``mbist_done``,
``mbist_fail``, and
``scan_out`` outside shift at
the top
Exceptions that name ``-to``   top         wola_top_MODE.sdc. The view is written
or ``-through``: the bounds                without them, and its write log lists
between ``clk`` and                        them. A timer that reads the view alone
``reg_clk``, and no hold to                checks hold at ``mbist_done``,
``mbist_done``,                            ``mbist_fail`` and ``scan_out``, where the
``mbist_fail`` and                         SDC checks none.
``scan_out``
The ``reg_clk`` crossings of   top         wola_top_MODE.sdc (one core period, no
the register bridge                        hold) and the crossing schemes that the
                                           top's sign-off checks. They lie inside
                                           the top, between registers of the two
                                           clocks.
Gated clocks                   both        The partition's root gate is in the view,
                                           as setup and hold arcs at ``clk_en`` and in
                                           the insertion delay. The top's gates lie
                                           inside it. No mode has a generated clock.
Register paths inside the      both        Only their minimum period is in the view.
block                                      Their setup and hold in each mode are
                                           judged by the level's sign-off run.
=============================  ==========  =============================================

A bound that ignores clock latency cannot be applied to a view, whose arcs
already hold the insertion delay to the capturing or launching register. A
timer that applies it to a view counts that insertion delay as slack at the
reset inputs, about the mean arrival of section 10.1. On r12's layouts this
read the release of the partition's ``rst_n`` 1.02 ns and the top's ``rst_n``
2.49 ns optimistic at the slow corner (runs/r12_handoff_views.rst). The views
hold no arc for the assertion of a reset. At ``mbist_done``, ``mbist_fail``
and the idle ``scan_out`` the timer errs the other way. These bounds are met
inside the block, as its sign-off run and the flat timing check show, and a
chip that times the block by its views must take them from the SDC.

10.4 Read-back
--------------

Every view is read back at the end of its level's step. The timer reads it as
the one cell of a wrapper with the same ports, applies the mode's constraints
without their driving cells and without the bounds that ignore clock latency,
and takes the setup and hold slack of a rise and of a fall at every port. A
session of its own times the handed-off netlist with the SPEF of the same
corner in the same way. The step fails where a port is timed on one and not on
the other, where the view claims more than 5 ps of slack that the netlist
lacks, or where it gives up more than 10 ps. The range of the view's slack
less the netlist's, over every port and slack, is given in the following
table for r12's layouts (runs/r12_handoff_views.rst).

================  ===================  ================  ================  ================
Level             Modes                Slow, ps          Typical, ps       Fast, ps
================  ===================  ================  ================  ================
``wola_carrier``  ``func``, ``mbist``  -1.85 to +0.47    -2.16 to +0.31    -1.17 to +0.13
``wola_carrier``  ``shift``            -1.86 to +0.47    -2.16 to +0.32    -1.17 to +0.13
``wola_top``      ``func``, ``mbist``  -7.74 to +1.03    -2.74 to +0.73    -2.06 to +0.74
``wola_top``      ``shift``            -7.73 to +2.07    -2.73 to +2.23    -2.06 to +1.07
================  ===================  ================  ================  ================

The partition's views compare 917 slacks at 232 ports, and the top's 1,064 at
303 ports (1,190 in shift). The largest differences are at the top's scan
outputs 12 to 15 and 19 and at ``dac_valid``, at the slow corner, whose
clock-to-output arcs come out 5 to 7.74 ps late, on the safe side. ``make
handoff-liberty-fail`` shows the read-back failing on the partition's
``func`` view at the slow corner with the setup time of ``in_valid``'s rise
made 0.1 ns shorter (+99.96 ps at ``in_valid``), and on its ``shift`` view
read as ``func`` (-2,477.92 ps at ``rst_n``).

On release 1.4's top (r27), over all three modes, the views read back
within a range of -7.93 to +2.10 ps at the slow corner, of -3.64 to
+2.08 ps at the typical one and of -1.93 to +1.05 ps at the fast one, with
the same clock-to-output arcs at the low end. Its register port inputs,
whose path runs through the port registers' load muxes beside the
registers, lie at most 7.37 ps below the netlist at the slow corner
(``reg_addr[1]``, hold of a fall).

10.5 The partition's views of the top's sign-off
------------------------------------------------

wola_carrier_slow.lib, wola_carrier_typ.lib and wola_carrier_fast.lib are the
views that the top's sign-off reads from release 1.2.1 on, one for each
corner and the same for all three modes. ``make signoff-views`` writes them
between the partition's sign-off run and the top's, one corner to a session,
from that run's netlist and parasitics and the partition's constraints in
their view mode (constraints/wola_carrier_view.sdc) without the driving
cells. The view mode leaves ``scan_en`` free and holds ``scan_mode`` at 1, so
``rst_n`` carries the recovery arc of the bypass that shift mode uses. That
arc is 2.33 ns longer at the slow corner than the synchronizer's setup, which
is ``rst_n``'s arc in ``func`` and ``mbist`` (r20). The top's sign-off thus
times the reset into each partition pessimistically in those modes, and only
the flat timing check times it as it is. With ``scan_mode`` free as well, the
view writer gave ``rst_n`` arcs 19 ps longer than the netlist's own timing in
any mode, which the read-back refused. Every other arc equals the worse of
the ``func`` and ``shift`` views within 0.2 ps, and ``scan_en`` keeps its
setup and hold arcs, which the top's modes hold by case analysis.

The hand-off copies these views into the partition's folder, and the top's
manifest checks that they are the files that the top's sign-off read. ``make
handoff-liberty-signoff-views`` reads each back in the view mode against the
sign-off run's netlist and parasitics, within the limits of section 10.4. The
range of the view's slack less the netlist's over every port is given in the
following table (r20).

=======  ========================  ==================================
Corner   View less netlist, ps     Extremes
=======  ========================  ==================================
Slow     -1.23 to +0.39            ``scan_out[1]``, ``rst_n``
Typical  -1.20 to +0.22            ``scan_out[1]``, ``sym_window_next[7]``
Fast     -0.64 to +0.14            ``out_data[13]``, ``rst_n``
=======  ========================  ==================================

``make handoff-liberty-signoff-views-fail`` shows the read-back failing on the
slow view with the setup time of ``in_valid``'s rise made 0.1 ns shorter
(+100.11 ps at ``in_valid``).

The layout flow's own views, written from its extraction with ``scan_mode``
at 0, stay in build/wola_carrier_lp/final_views with the LEF abstract. The
top's layout was built on them, and ``make route-lp-top`` still compares the
top's DEF with release 1.1's. Releases 1.0 and 1.1 keep their configurations
as released, with the flow's views, which lay up to 59.4 ps from the
partition's sign-off parasitics (r12, runs/r12_handoff_views.rst).

The top's worst slack at the partitions' pins on release 1.2's top, with the
flow's views and with the views of the partition's sign-off run, is given in
the following table (``make partition-pin-slack``, r20). Setup is read at
the slow corner and hold at the fast one.

=========  ====================  ====================  ====================  ====================
Mode       Into, setup, ns       Into, hold, ns        Out of, setup, ns     Out of, hold, ns
=========  ====================  ====================  ====================  ====================
``func``   1.531 / 1.588         0.257 / 0.223         1.306 / 1.241         0.305 / 0.327
``shift``  3.926 / 1.486         0.257 / 0.223         26.126 / 26.060       0.305 / 0.327
``mbist``  1.531 / 1.588         0.257 / 0.223         1.306 / 1.241         0.305 / 0.327
=========  ====================  ====================  ====================  ====================

Each cell gives the flow's view first. The worst path into the partitions in
shift mode is the top's ``rst_n`` into ``u_carrier3``, which the flow's
views timed against the synchronizer. Outside shift the worst paths run
from ``clk_en_settled[1]`` into ``u_carrier1/in_data[23]``, from
``sym_start`` of the frame scheduler into ``u_carrier2``, and from
``u_carrier3``'s ``cfg_rdata`` and ``out_data[17]`` into the register bridge
and the combiner. The top's worst paths lie inside its own logic and keep
their slack, +0.187 ns setup and +0.103 ns hold.


10.6 The partitions' port budgets
---------------------------------

The partition is signed off against its own port budgets, which count from
the mean clock arrival at its registers (its constraints' reference pin) and,
for ``clk_en`` and ``rst_n``, from its clock pin. ``make check-port-budgets``
compares each budget with what the top delivers there. It times the
partition's sign-off netlist alone with each mode's constraints, and the
top's netlist with all four partitions linked as netlists, with the sign-off
parasitics of both levels, at the slow and fast corners. Both sessions read
the same cells behind each pin: the arrival at an input's first cells and the
required time at an output's driver. The flat times are moved into the
partition's frame by the top's clock arrival at the partition's first clock
cell less the partition's own. The early arrival is taken where the
partition's registers capture in a setup check or launch in a hold check,
and the late one otherwise, so that a budget that the top keeps cannot make
the flat slack worse than the partition's. Common path credit is not taken.

A pin whose cells the top's mode holds constant (``scan_mode``, ``scan_en``,
and ``scan_in`` outside shift) passes as held. A side that the partition does
not check (the hold of ``rst_n``, a false path) passes when its other side is
timed by both levels, and an output side that the top does not check (the
hold of ``scan_out`` outside shift) passes when the top times its other side.
Any other pin that the top does not time fails.

On release 1.2's top the check found 48 budgets in every mode at the slow
corner that the top did not keep. The sign-off modes of the partition's
constraints were therefore set to what the top delivers, rounded up to
0.1 ns, as the following table gives. The flow mode keeps 4.0 ns, so that
neither layout changes.

========================================  ========  ==============  ===================
Ports                                     Flow      Sign-off modes  Top delivers (slow)
========================================  ========  ==============  ===================
``in_valid``, ``in_first``, ``in_data``   4.0 ns    5.6 ns          5.520 ns
``sym_*``, ``cfg_valid``, ``cfg_write``,  4.0 ns    4.8 ns          4.739 ns
``cfg_addr``, ``cfg_wdata``
``cfg_ack``, ``cfg_rdata``                4.0 ns    5.7 ns          5.628 ns
``bist_fail``                             4.0 ns    4.2 ns          4.181 ns
========================================  ========  ==============  ===================

For the outputs the figure is the output delay that the top's required time
stands for. ``rst_n`` reaches the first cell behind the pin 3.270 ns after
the partition's clock in ``func`` and ``mbist``, from the register of the
top's reset synchronizer, and 3.501 ns in shift mode, from the top's port
through its bypass, both within the 4.0 ns of the partition's constraints.
With the new budgets every budget is kept, by 19 ps at least in setup
(``bist_fail[1]``) and 8 ps in hold (``sym_start``), over 2,784 budgets in
six runs (r20). ``make check-port-budgets-fail`` cuts the sample input budget
by 1 ns and fails on 15 ``in_data`` budgets.


11 Release 1.2 partition
========================

The partition of release 1.2 has nine clock gates on ``clk`` where releases
1.0 and 1.1 have one. The root gate keeps 1,202 flops, among them the port
registers and the window's SRAM port registers, and eight group gates hold
the 676 flops that load in one slot of the sample period or once a symbol.
Every gate takes its enable from ``clk_en`` through the same retiming
register, so a stopped partition clock stops every group, and every gate's
SCE is ``scan_en``. Every gate is open while the partition is in reset.

The figures that change at the partition's pins are given in the following
table, from the partition's sign-off run of r18 (runs/r18_release_1_2.rst),
which release run r19 repeated with the same figures.

=======================================  ==============  ==============
Figure                                   Release 1.0     Release 1.2
=======================================  ==============  ==============
Power, partition workload, typical       25.04 mW        21.10 mW
Clock arrival at the port registers,     1.232 ns        1.235 ns
slow corner
Clock arrival, typical corner            0.773 ns        0.792 ns
Clock arrival, fast corner               0.508 ns        0.531 ns
Clock slew at the registers, typical     80 ps           76 ps
Scan chains at the pins (lengths)        471, 471, 471,  471, 471, 471,
                                         468             468
=======================================  ==============  ==============

The clock arrival at the port registers stays within 23 ps of release 1.0's
at each corner, inside the 50 ps that the top's tree balance and the port
budgets of section 4 allow, so they hold as they are. The scan chains keep
their count, pins and lengths, but the order of the flops within a chain
follows the new placement, so a test program must be generated from the
release 1.2 netlist. The partition's LEF abstract keeps the size, pins, pin
shapes and obstructions of release 1.0, and differs only in the antenna
figures of the pins, which describe the new routing inside.

In shift mode ``rst_n`` reaches the gates' enables through the bypass
multiplexer and one buffer beside it, so the path from the pin stays within
the top's one-period bound on the resets: the flat timing over both levels
reads +0.483 ns in shift mode at the slow corner, on a path of the top's own
logic.

The top of release 1.1 takes four such partitions without a change to its
own layout. Its power over the workload window at the typical corner falls
from 119.81 mW to 104.01 mW (r18, r19), all of it in the partitions. The
sign-off command's frozen check compares the release 1.2 top with release
1.0's routed top and finds the placement, pins, pin order and outline
unchanged, with release 1.1's 265 ECO cells alone added (r19). An earlier
configuration compared it with release 1.1's top, which is the same layout,
and the check refused that comparison.

In idle each partition of release 1.2 draws 0.39 mW of standard-cell power
against 0.27 mW for release 1.0's, from the free-running clock buffers ahead
of its eight group gates (runs/r19_release_1_2.rst). The block's idle power
rises from 7.43 to 7.89 mW, 9.7% of full load.


12 Spare cells
==============

Release 1.3 carries groups of spare cells in both levels, so that a later
functional change can be made on the metal and via layers alone
(specification, section 13). The partition holds 30 groups and the top's own
logic 42, each of 18 cells in a box of 30.24 x 30.24 um. Every data input of
a spare is tied low to a tie-low cell of its own group, every spare output is
open, and each spare flop is clocked from a leaf of the tree and held in
reset. The spare flops are outside every scan chain. The tie-high cell of
each group gives a constant 1 for a change, and its output is open until
then. Pins, outlines, the partition's LEF abstract and the function are those
of release 1.2.

12.1 Spare lists
----------------

The hand-off folder of each level holds its spare list, wola_carrier_spares.tsv
and wola_top_spares.tsv. The spare check writes it from the level's final DEF
(``make check-spares``), and the manifest lists it with the other views. It is
a tab-separated file with one row for each spare cell and the columns in the
following table.

===============  ================================================================
Column           Content
===============  ================================================================
``instance``     the instance name, ``spare_gNN_CELL_K``
``cell``         the master, for example ``sg13g2_nand2_1``
``x_um``,        the place of the cell in the level's DEF (its lower-left
``y_um``         corner, in um)
``orientation``  the DEF orientation of the cell's row (``N`` or ``FS``)
``group``        the group number NN
``tied_pins``    each tied input with its tie net, as ``PIN=spare_gNN_tie0_K``
``clock_net``    the leaf net on a spare flop's ``CLK``, and ``-`` for every
                 other cell
===============  ================================================================

The partition's spares appear in each of the top's four instances
(``u_carrier0`` to ``u_carrier3``), at the partition's places moved by the
instance's origin and orientation (specification, section 9.3).

12.2 A metal-only change
------------------------

A change that uses the spares alters only the metal and via layers, from
Metal1 up, and keeps every cell and every layer below Metal1 as release 1.4
made them. It is made as follows.

* A spare input is freed by cutting its tie wire. It is then taken to a
  design net or tied low again. The group's tie nets give a 0 and its
  tie-high cell a 1.
* A spare output is open and needs only a new wire.
* A spare flop keeps its clock leaf. When it is used, its ``RESET_B`` must be
  taken off the tie and onto the reset of the registers around it. In the
  partition this is the synchronized reset from ``u_reset_sync``, behind its
  scan bypass. In the top it is the reset from ``u_core_reset``, or from
  ``u_register_reset`` for a flop on a ``reg_clk`` leaf. A flop left with
  ``RESET_B`` on the tie stays in reset.
* A used spare flop counts as a design flop in the scan shift check, so the
  change also stitches it into a chain of its clock (``SCD`` from the chain,
  ``SCE`` on the scan enable), and the test program is generated again from
  the changed netlist.

A change inside the partition lands in all four instances of the top
(``u_carrier0`` to ``u_carrier3``), since the top places one partition GDS
four times. The next change is judged against release 1.4's layout of each
level by sign-off's frozen check with the item ``base_layers`` kept, which
holds the same cells in the same places, fill included, and with ``layers``
naming the metal and via layers that the change may alter.


13 What the block does not check
================================

Some items are not judged by the block's sign-off runs. Each is given in the
following table with what covers it.

============================  ==================================================
Item                          State at block level
============================  ==================================================
Metal density and fill        Not checked, and no fill is drawn in either level.
                              The chip must fill the block's area and check
                              density over it.
The kit's extra DRC rules     Left out of the top's sign-off, as a release does
at the top                    above 10,000 cells, and run on the final top by
                              ``make drc-top-extra`` (release 1.1, r12) and
                              ``make drc-top-extra-sp`` (release 1.3, r23),
                              with no violation. On release 1.4's top
                              (``make drc-top-extra-fx``) they were started
                              and had not ended when the release was
                              committed. The partition's sign-off includes
                              them.
LVS of the top                The partitions are black boxes in the top's LVS,
                              and each partition is compared in its own run.
Antenna ratios across the     The sign-off command does not see the partitions'
partitions' edges             pins in the top's GDS. ``make check-antenna-strict``
                              judges them with a diode counted only where it
                              joins the net.
Flat timing                   The sign-off command times the top with the
                              partitions' Liberty views, which hold
                              ``rst_n``'s shift arc in every mode
                              (section 10.5). The own flat timing check reads
                              both levels' netlists and parasitics in every
                              mode.
Partition port budgets        The partition's sign-off judges its pins against
                              its own budgets. ``make check-port-budgets``
                              compares them with the top's delivery
                              (section 10.6).
Drop and current density      Counted from ideal taps (section 5). The ring, the
of the supply ring            pads and the difference between taps of one rail
                              belong to the chip.
Function of the spare cells   The block's checks hold the spares placed, tied,
                              clocked and held in reset (specification, section
                              13.7), but no simulation exercises a spare beyond
                              that state. A change that uses spares is judged
                              by a release of its own.
============================  ==================================================
