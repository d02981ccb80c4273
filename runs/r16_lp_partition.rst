r16 release 1.2 partition: gates, clock tree and repair for power
=================================================================

Release 1.2 lays the partition out again from the patched RTL (``lp/``,
specification section 8.5) inside release 1.0's outline, pins and power grid.
Synthesis of the patched copy gives 16,638 cells against release 1.0's
18,054, since the hold multiplexers of the 676 gated flops are gone, and the
same 1,881 registers. The flow settings are those of release 1.0 but for the
clock tree and the repair on the global routes (``flow/wola_carrier_lp``).
Every trial below ran on that netlist at four threads.

Clock tree
----------

Release 1.0's leaf level drives 3.8 registers per buffer (498 leaves for
1,880 sinks, 336 leaves with four sinks) against a fanout limit of eight. Its
tree report gives the cause:

::

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew
   of 83.6 ps at the registers (the libraries' pace and -load_ratio; -max_slew
   sets another) and drive 8 pin(s) at most (-sink_clustering_size).

A ``buf_2`` leaf meets the 83.6 ps aim with four clock pins and about 35 um
of wire, and the cluster span of 50 um keeps a larger cell from taking more.
The mean span of a leaf's sinks (half perimeter) was 33 um. Release 1.0's
placement was given the tree again with each setting changed alone, which
showed that both bind, as the following table gives.

================================  ======  ============================  =============
Tree settings                     Leaves  Sinks per leaf (most common)  Tree buffers
================================  ======  ============================  =============
release 1.0: 83.6 ps, 50 um       498     3.8 (4)                       587
slew aim 130 ps, 50 um            495     3.8 (5)                       638
83.6 ps, span 100 um              457     4.1 (5 and 6)                 558
slew aim 130 ps, span 100 um      265     7.1 (8)                       321
================================  ======  ============================  =============

An aim of 130 ps at the slow corner keeps the clock slew at the registers at
81 ps at the typical corner in sign-off, against its limit of 150 ps. On the
gated netlist the tree then has 278 leaves (6.8 sinks each) and 355 cells,
the root buffer among them.

The tree builder puts a buffer ahead of each group gate to balance it against
the root gate's larger tree. With a skew bound of 250 ps (release 1.0's), the
slower groups came 38 to 44 ps after the root gate's registers at the slow
corner. A bound of 70 ps brought every group's mean arrival within 23 ps of
the root gate's at both corners, for 33 more tree cells than at 250 ps.

The shallower tree brought the clock to the port registers 81 ps earlier at
the slow corner (24 ps at the fast corner) than release 1.0's tree, as read by
``scripts/lp/gate_skew.tcl`` on both trees as built. The frozen top's tree and
port budgets count on release 1.0's arrival, so one buffer now drives every
gate and branch from the ``clk`` pin. The cell was chosen from four trials.

==============  ==========================  ==========================
Root buffer     Port registers, slow (ps)   Port registers, fast (ps)
==============  ==========================  ==========================
none            -81                         -24
``buf_2``       +84                         +38
``buf_4``       +53                         +28
``buf_8``       -5                          +6
``buf_16``      -1                          +11
==============  ==========================  ==========================

The figures are differences from release 1.0's tree as built, both with
placement parasitics. With ``buf_8`` sign-off's clock check gives the port
registers 1.242, 0.778 and 0.513 ns at the slow, typical and fast corners,
10, 5 and 4 ps after release 1.0's 1.232, 0.773 and 0.508 ns.

The mean arrival by gate on the final tree as built is given in the following
table (``make lp-gate-skew``). The offset is from the root gate's registers.

============================  =====  =============  =============
Gate                          Flops  Offset, slow   Offset, fast
============================  =====  =============  =============
``u_clock_gate``              1202   0 (1.297 ns)   0 (0.573 ns)
``u_halfband1_delay_gate``    256    -19.7 ps       -22.7 ps
``u_window_stage1_gate``      115    +7.9 ps        -5.8 ps
``u_halfband2_history_gate``  96     +4.2 ps        -8.4 ps
``u_nco_symbol_gate``         64     -5.3 ps        -11.4 ps
``u_window_stage2_gate``      42     -20.1 ps       -22.1 ps
``u_symbol_settings_gate``    40     -22.1 ps       -20.7 ps
``u_nco_step_gate``           32     -11.2 ps       -16.8 ps
``u_sample_control_gate``     31     -13.4 ps       -17.1 ps
============================  =====  =============  =============

Every group lies within the 50 ps budget of specification section 8.5.

Repair
------

The flow's own power recovery after the global route stopped the first trial:

::

   [ERROR STA-0103] there are several scenes: name one with -scene.
   Error: global_route.tcl, 121 STA-0103

It reports power with both corners loaded. Recovery now runs in the global
route hook, ``repair_timing -recover_power 100 -setup_margin 0.3``, ahead of
release 1.0's antenna repair. It resized 340 cells (317 of them down). The
margin covers the flow timer's optimism at the global route, where it read
about 0.15 ns above a reading set up as sign-off's (runs/r14). The hold margin
stays at 0.15 ns, since the flow timer read hold 25 to 65 ps above sign-off
on release 1.0 (runs/r14).

The repair cells of both releases are counted in the following table.

====================================  ===========  ===========
Cells (final netlist, by name)        Release 1.0  Release 1.2
====================================  ===========  ===========
``rebuffer`` buffers and inverters    1,178        898
``load`` buffers (slew and load)      415          400
``fanout`` buffers                    303          235
``hold`` cells                        409          504
clock tree cells                      587          355
====================================  ===========  ===========

Hold cells rose by 95. The likely cause, which was not traced path by path,
is the hold multiplexers that the gated registers lost: in release 1.0 each
path into those registers passed one, and now the shortest of them need a
delay cell instead.

Power
-----

The sign-off power check of the release 1.2 partition gives 21.04 mW over
the workload window at the typical corner, against 25.04 mW for release 1.0
on the same window, 16.0% less. ``make lp-power-groups`` splits both runs by
group in the following table.

==================  ===========  ===========  =========
Group               Release 1.0  Release 1.2  Change
==================  ===========  ===========  =========
sequential          12.44 mW     10.36 mW     -2.08 mW
combinational       8.04 mW      7.49 mW      -0.55 mW
clock network       3.88 mW      2.51 mW      -1.37 mW
SRAMs               0.68 mW      0.68 mW      0
total               25.04 mW     21.04 mW     -4.00 mW
==================  ===========  ===========  =========

The flops behind each gate, the share of clock edges that the gate passed on
the workload, and the power of the same flops in both releases are given in
the following table.

============================  =====  ======  ===========  ===========
Gate                          Flops  Edges   Release 1.0  Release 1.2
============================  =====  ======  ===========  ===========
``u_clock_gate`` (root)       1202   100%    8.685 mW     8.663 mW
``u_halfband1_delay_gate``    256    25%     1.347 mW     0.589 mW
``u_window_stage1_gate``      115    25%     0.605 mW     0.263 mW
``u_halfband2_history_gate``  96     50%     0.606 mW     0.425 mW
``u_nco_symbol_gate``         64     0.01%   0.343 mW     0.165 mW
``u_window_stage2_gate``      42     25%     0.219 mW     0.093 mW
``u_symbol_settings_gate``    40     0.01%   0.211 mW     0.098 mW
``u_nco_step_gate``           32     0.01%   0.171 mW     0.001 mW
``u_sample_control_gate``     31     25%     0.150 mW     0.052 mW
============================  =====  ======  ===========  ===========

The gated flops take 1.69 mW against 3.65 mW, which is more than the change
plan's estimate of 1.4 mW. The symbol-rate groups keep part of their power on
their data pins, since the partition testbench drives the symbol ports with
new random values at about every second edge between symbol starts (0.5
toggles a cycle on ``sym_phase``, ``sym_fcw`` and ``sym_prefix`` in the
run's activity). The clock
network lost 1.37 mW to the 220 leaf buffers fewer and the gated branches,
and the combinational group 0.55 mW to the 676 hold multiplexers and the
power recovery, less the 95 added hold cells.

Timing correlation
------------------

``make stage-slack`` times each stage database of the flow at both corners
as sign-off times it. The readings on the release 1.2 partition are given in
the following table beside sign-off's on the final layout.

=========  =======================  =======================
Stage      Setup, slow / fast (ns)  Hold, slow / fast (ns)
=========  =======================  =======================
3_place    +0.374 / +1.689          -0.503 / -0.224
4_cts      +0.754 / +1.547          +0.398 / +0.105
5_1_grt    +0.204 / +1.531          +0.388 / +0.121
6_final    +0.432 / +1.521          +0.249 / +0.062
sign-off   +0.433                   +0.062
=========  =======================  =======================

Function
--------

Before layout, the patched partition passed every run of both locked
testbenches in Verilator (sign-off's bench check) and in the four-state
simulator (``make sim-lp``, 24 runs). In the four-state simulator the
partition bench first failed at the first clock edge, before the bench's
first reset, on three assertions of ``wola_carrier_input`` whose
``disable iff`` reads an unknown synchronized reset. Release 1.0's RTL fails
there alike. The patch of release 1.2 holds those assertions off while the
reset is unknown, and the 24 runs then pass.

The final netlist of the release 1.2 partition was run beside release 1.0's
with every output compared at every edge (runs/r15_netlist_compare.rst):
12 partition runs, 465,836 edges (``make compare``), and the 12 top runs with
the new netlist in all four instances, 2,040,897 edges, where ``clk_en``
stops the partitions (``make compare-top``). No output differed.

Abstract
--------

The partition's LEF abstract equals release 1.0's in size, pins, pin shapes
and obstructions, but not byte for byte. The writer also gives each pin the
antenna figures of the wires and gates behind it inside the partition
(partial metal areas, gate and diffusion areas, and the largest area ratios),
and 750 of those lines differ, on most of the 233 pins, because the inside is
routed anew. The top's antenna check reads these figures with its own wires.

What failed
-----------

The first sign-off run of the release 1.2 top failed its gate-level check
(``gatesim``, 0 of 24 runs) from the three random start states, while it
passed from all ones:

::

   protocol error at cycle 15: dac_valid 0 dac_data c3eff9c9 before the timing runs

The partitions run as RTL there. The bench asserts ``rst_n`` at time 0, so a
run whose random start already holds the reset low has no reset edge, and an
``always_ff`` with an asynchronous reset then clears its register at its
first clock edge. In release 1.0 every register of the partition took edges
under reset through the open root gate. The group gates were closed under
reset (slot 0, no symbol start), so the first halfband's delay line kept its
random start values and shifted them into the output after the reset ended.
A traced run of the top testbench in Verilator from random starts showed
the delay line's last tap at ``0x9950`` two edges after the reset. The
layout and sign-off figures above are those of the partition with the fix,
in which every group gate is open while the partition is in reset. Three
random starts of the top testbench's ``latency`` run then passed in
Verilator, and the 24 runs in the four-state simulator passed again.

What was not run
----------------

* The release 1.0 figures by tree setting come from a rerun of release 1.0's
  tree stage on its own placement in a scratch folder, whose database equals
  the build's byte for byte.
