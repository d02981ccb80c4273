r16 release 1.2 partition: gates, clock tree and repair for power
=================================================================

Release 1.2 lays the partition out again from the patched RTL (``lp/``,
specification section 8.5) inside release 1.0's outline, pins and power grid.
Synthesis of the final patch gives 16,535 cells against release 1.0's
18,054, since the hold multiplexers of the 676 gated flops are gone, and the
same 1,881 registers. The flow settings are those of release 1.0 but for the
clock tree and the repair on the global routes (``flow/wola_carrier_lp``).
Every layout ran at four threads. The final layout's DEF has sha256
d4075911....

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
77 ps at the typical corner in sign-off, against its limit of 150 ps. On the
gated netlist the final tree has 308 leaves (6.1 sinks each, mean span
55 um), mostly ``inv_2`` and ``inv_4``, and 398 tree cells, against 495
leaves and 587 cells in release 1.0.

The tree builder puts a buffer ahead of each group gate to balance it against
the root gate's larger tree. With release 1.0's skew bound of 250 ps, the
slower groups came 38 to 44 ps after the root gate's registers at the slow
corner on a trial layout. A bound of 70 ps brought every group within the
budget. The mean arrival by gate on the final tree as built is given in the
following table (``make lp-gate-skew``). The offset is from the mean of the
root gate's registers.

============================  =====  =============  =============
Gate                          Flops  Offset, slow   Offset, fast
============================  =====  =============  =============
``u_clock_gate`` (root)       1202   0 (1.295 ns)   0 (0.585 ns)
``u_halfband1_delay_gate``    256    -13.6 ps       -14.1 ps
``u_window_stage1_gate``      115    +8.7 ps        -7.6 ps
``u_halfband2_history_gate``  96     -13.4 ps       -13.7 ps
``u_nco_symbol_gate``         64     0.0 ps         -24.5 ps
``u_window_stage2_gate``      42     -25.9 ps       -23.4 ps
``u_symbol_settings_gate``    40     -5.4 ps        -25.3 ps
``u_nco_step_gate``           32     -28.2 ps       -39.9 ps
``u_sample_control_gate``     31     -5.7 ps        -6.0 ps
============================  =====  =============  =============

Every group lies within the 50 ps budget of specification section 8.5. The
NCO step group at the fast corner has the least margin.

Root delay
----------

The shallower tree brings the clock to the port registers earlier than
release 1.0's. The frozen top's tree and port budgets count on release 1.0's
arrival, so buffers at the ``clk`` pin, ahead of every gate and branch, give
that time back without changing the skew between them. On the first gated
netlist one fixed ``buf_8`` did it (5 ps early at the slow corner, 6 ps late
at the fast one), but on the final netlist the same cell left the port
registers 165 ps early at the slow corner. The hook now measures the mean
arrival at the 221 port registers with placement parasitics, tries one
buffer or a pair of ``buf_1`` to ``buf_16`` at the pin (30 trials), and keeps
the one nearest release 1.0's 1.302 ns, read the same way on release 1.0's
tree as built:

::

   [INFO FLW-0961] Port registers (221) at 1.126 ns on the tree as built, target 1.302 ns.
   [INFO FLW-0960] Root delay sg13g2_buf_16 then sg13g2_buf_1 at the clk pin: port registers at 1.290 ns.

Sign-off's clock check gives the port registers the arrivals in the following
table.

===========  ===========  ===========  ==========
Corner       Release 1.0  Release 1.2  Difference
===========  ===========  ===========  ==========
slow         1.232 ns     1.239 ns     +7 ps
typical      0.773 ns     0.794 ns     +21 ps
fast         0.508 ns     0.532 ns     +24 ps
===========  ===========  ===========  ==========

The tree builder also gave the root gate's enable register a leaf of its own
on ``clk``, which release 1.0's hook then empties by moving the register
beside the gate. The hook takes that buffer out afterwards, since the stage
timing readings below refuse a driver without a load.

Repair
------

The flow's own power recovery after the global route stopped the first trial:

::

   [ERROR STA-0103] there are several scenes: name one with -scene.
   Error: global_route.tcl, 121 STA-0103

It reports power with both corners loaded. Recovery now runs in the global
route hook, ``repair_timing -recover_power 100 -setup_margin 0.3``, ahead of
release 1.0's antenna repair, and resized 304 cells on the final layout (264
of them down). The hold margin stays at 0.15 ns, since the flow timer read
hold 25 to 65 ps above sign-off on release 1.0 (runs/r14).

The repair cells of both releases are counted by name in the following
table.

====================================  ===========  ===========
Cells (final netlist)                 Release 1.0  Release 1.2
====================================  ===========  ===========
``rebuffer`` buffers and inverters    1,178        1,159
``load`` buffers (slew and load)      415          220
``fanout`` buffers                    303          221
``hold`` cells                        409          637
``pin_drive`` buffers                 0            26
clock tree cells                      587          400
====================================  ===========  ===========

Hold cells rose by 228. The likely cause, which was not traced path by path,
is the hold multiplexers that the gated registers lost: in release 1.0 each
path into those registers passed one, and now the shortest of them need a
delay cell instead. The first gated layout, whose tree was built of buffers,
had 504.

Sign-off
--------

The partition's sign-off run (build/signoff/wola_carrier_lp, run with
``--record`` so that its figures entered runs/signoff.csv) ended in
SIGNOFF PASS with 30 checks passed, the kit's extra DRC rules included, on
the final layout. Its main figures are given in the following table beside
release 1.0's (r12).

==================================  ================  ================
Figure                              Release 1.0       Release 1.2
==================================  ================  ================
Setup / hold slack, all modes       +0.678 / +0.087   +0.329 / +0.097
Power, workload window, typical     25.04 mW          21.16 mW
Synthesis cells                     18,054            16,532
Cell area                           298,133 um2       284,095 um2
Static drop at 1.0 x power          0.109%            0.122%
Clock slew at the registers         80 ps             77 ps
Mutants, all / control              90.0 / 95.0%      100 / 100%
==================================  ================  ================

The mutant figures of release 1.2 count the side-by-side runs against
release 1.0 that the configuration adds as an extra bench. By the locked
partition testbench alone, the function check before layout caught 29 of 30
and 19 of 20 on the patch before the gates' reset term was added.

Power
-----

The sign-off power check of the release 1.2 partition gives 21.16 mW over
the workload window at the typical corner, against 25.04 mW for release 1.0
on the same window, 15.5% less. ``make lp-power-groups`` splits both runs by
group in the following table.

==================  ===========  ===========  =========
Group               Release 1.0  Release 1.2  Change
==================  ===========  ===========  =========
sequential          12.44 mW     10.40 mW     -2.04 mW
combinational       8.04 mW      7.68 mW      -0.36 mW
clock network       3.88 mW      2.40 mW      -1.48 mW
SRAMs               0.68 mW      0.68 mW      0
total               25.04 mW     21.16 mW     -3.88 mW
==================  ===========  ===========  =========

The flops behind each gate, the share of clock edges that the gate passed on
the workload, and the power of the same flops in both releases are given in
the following table.

============================  =====  ======  ===========  ===========
Gate                          Flops  Edges   Release 1.0  Release 1.2
============================  =====  ======  ===========  ===========
``u_clock_gate`` (root)       1202   100%    8.685 mW     8.710 mW
``u_halfband1_delay_gate``    256    25%     1.347 mW     0.578 mW
``u_window_stage1_gate``      115    25%     0.605 mW     0.261 mW
``u_halfband2_history_gate``  96     50%     0.606 mW     0.428 mW
``u_nco_symbol_gate``         64     0.01%   0.343 mW     0.166 mW
``u_window_stage2_gate``      42     25%     0.219 mW     0.091 mW
``u_symbol_settings_gate``    40     0.01%   0.211 mW     0.096 mW
``u_nco_step_gate``           32     0.01%   0.171 mW     0.000 mW
``u_sample_control_gate``     31     25%     0.150 mW     0.050 mW
============================  =====  ======  ===========  ===========

The gated flops take 1.67 mW against 3.65 mW, more than the change plan's
estimate of 1.4 mW saved. The symbol-rate groups keep part of their power on
their data pins, since the partition testbench drives the symbol ports with
new random values at about every second edge between symbol starts (0.5
toggles a cycle on ``sym_phase``, ``sym_fcw`` and ``sym_prefix`` in the
run's activity). The clock network lost 1.48 mW to the 187 leaves fewer and
the gated branches. The combinational group lost 0.36 mW to the 676 hold
multiplexers and the power recovery, less the 228 added hold cells.

Timing correlation
------------------

``make stage-slack`` times each stage database of the flow at both corners
as sign-off times it (runs/r14). The readings on the final layout are given
in the following table beside sign-off's.

=========  =======================  =======================
Stage      Setup, slow / fast (ns)  Hold, slow / fast (ns)
=========  =======================  =======================
3_place    +0.764 / +1.685          -0.497 / -0.222
4_cts      +0.592 / +1.566          +0.316 / +0.114
5_1_grt    +0.246 / +1.569          +0.392 / +0.117
6_final    +0.329 / +1.573          +0.309 / +0.097
sign-off   +0.329 (slow)            +0.097 (fast)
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
and 784 of those lines differ, because the inside is routed anew. The top's
antenna check reads these figures with its own wires.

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
A traced run of the top testbench in Verilator from a random start showed
the delay line's last tap at ``0x9950`` two edges after the reset. In the
final patch every group gate is open while the partition is in reset. Three
random starts of the top testbench's ``latency`` run then passed in
Verilator, and the 24 runs in the four-state simulator passed again. The
layout was redone on that patch, which is the one whose figures stand above.

The next sign-off run of the top failed its electrical check at the
boundary:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_carrier3/scan_out[2] 324.1 fF (at most 300)

Hold repair had left a one-unit hold buffer driving the partition's
``scan_out[2]``, where release 1.0 had a cell with a 600 fF limit, and the
top's wire to it takes 324 fF. The fix is in the partition: the global route
hook puts a ``buf_2`` after any hold or delay cell that drives an output pin
(26 pins), so that no pin of the partition's Liberty view allows less load
than release 1.0's, which a comparison of both views confirmed.
