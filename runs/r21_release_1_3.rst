r21 release 1.3: spare groups on release 1.2's routed partition and top
=========================================================================

This record closes release 1.3, which adds tied spare groups to release 1.2's
routed partition and routed top for later metal-only changes (specification,
section 13). No cell of release 1.2 moved, left or changed size. Every
sign-off run ran with signoff 1.6d at eight threads, and the layout stages at
four.

Stage
-----

``make route-sp-carrier`` and ``make route-sp-top`` (scripts/spares) work on
release 1.2's final databases. The sites come from the start DEF: boxes of
63 sites by 8 rows (30.24 um square) whose fill takes a whole group, with
every pin that takes a wire clear of other nets' Metal2 and every spare clear
of other nets' Metal1, outside the keep-outs, and none among the busiest
quarter of release 1.2's global route guides. Groups are added until every
logic cell lies within its bound of a complete group. The flow then places
the groups with every start cell locked, ties their inputs and hangs each
flop on a leaf. A session from DEF makes every other signal net special with
its shapes as special wires, routes only the new nets, and their wiring is
spliced into the placed DEF. The flow's final report and GDS merge follow.
The stage's figures are given in the following table.

=======================================  ======================  ======================
Figure                                   Partition               Top
=======================================  ======================  ======================
Groups (cells)                           30 (540)                42 (756)
Fill cells taken out / new fill cells    2,318 / 119             3,279 / 228
Worst distance to a group (bound)        149.7 um (150)          199.8 um (200)
Worst cell                               ``hold4563``            ``feed_near_12110022``
Leaves held for tight port budgets       14                      89
Leaves with room, flops only             190                     736
Leaves taking spare flops                30                      40
Nets routed (ties + leaves)              150 (120 + 30)          208 (168 + 40)
Nets held as special wiring              19,552                  24,904
Routing violations                       0                       0
Stage time                               1 min 14 s              3 min 20 s
=======================================  ======================  ======================

The partition's bound is 150 um everywhere. A group fits in the channel
between the ramp table's and the tail buffer's halos (box 1,008.96 to
1,039.20 by 139.86 to 170.10 um), so the 200 um bound that the change plan
allowed east of x = 1,050 um is not used. With the leaf rule below, the
development build laid both levels twice, and the top's DEF came out byte
for byte the same (partition DEF 6dfcb4f0..., top c984be76...).

Trials
------

A one-group trial of each level (``make route-sp-carrier
SP_CARRIER=build/trials/sp1_carrier SP_CARRIER_GROUPS="1 1"
SP_CARRIER_SITE_OPTIONS=--trial``, and the same for the top) was signed off
with ``--only constrained,clocks,slack,electrical,frozen`` and an ``--out``
of its own.

::

   sp1_carrier  PASS frozen, slack, electrical, constrained, clocks
                cells_added=17 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=5
                setup +0.261 ns, hold +0.087 ns
   sp1_top      PASS frozen, slack, electrical, constrained, clocks
                cells_added=17 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=5
                setup +0.187 ns, hold +0.103 ns, clock slew 78.3 ps

The frozen check counts 17 cells for a group of 18, since the group's
tie-high cell has no signal connection, and it counts the four new tie nets
with the leaf as rerouted. The configurations' goals follow those counts: 510
and 714 cells added, at most 150 and 208 nets rerouted. No held net changed.
The port budget check on the trial top with the full partition (``make
check-port-budgets TOP_SIGNOFF=build/trials/so_sp1_top
PARTITION_SIGNOFF=build/signoff/wola_carrier_sp``) passed:

::

   func_slow    max     232     6      0  +0.016 (bist_fail[1], worst in u_carrier3)
   func_fast    min     232     6      0  +0.007 (sym_start, worst in u_carrier2)
   PASS port budgets: 2784 budgets in 6 runs kept by the top

Release 1.2.1 gave +0.019 and +0.008 ns. The leaves at either end of those
budgets take no spare, so the 3 ps and 1 ps come from the load that the
spare flops add to shared branches of the partition's tree.

Leaf rule
---------

The spare check (``make check-spares``) found six spare flops on three nets
that are driven by leaf buffers but clock no register: the ramp table's
``A_CLK`` in the partition, and a clock gate and two further tree buffers in
the top. A spare there moves the clock of every sink below it. The stage now
takes only leaves whose every load is a flop's clock pin, and both levels
were laid again. The spare check then passed:

::

   PASS clocks: 60 spare flops on 30 leaf nets
   PASS distance: 19295 logic cells ... worst against its bound hold4563 at 149.7 um of 150 um
   PASS start: 120913 start components kept in place, 0 missing or changed, 2318 fill cells
        removed by the plan, 119 new fill cells, 4628 decap cells against 4628
   PASS spare check wola_carrier: 30 complete groups, 540 spare cells
   PASS clocks: 84 spare flops on 40 leaf nets
   PASS spare check wola_top: 42 complete groups, 756 spare cells

``make check-spares-fail`` takes ``spare_g01_sdfrbpq_1_1`` out of a copy of
the partition's DEF, and the check fails on it as it must.

Sign-off
--------

Both levels were first signed off with ``--record`` in the development
build, which wrote their rows of runs/signoff.csv (commits 0e4fae0 and
04dab46), and then at ``--release`` in the release run below. The top's
configuration reads the partition's abstract (release 1.2's, copied into
build/wola_carrier_sp/final_views) and the partition's Liberty views written
by ``make signoff-views`` from the partition's sign-off run.

::

   SIGNOFF PASS wola_carrier_sp: 31 passed; not applicable: rebuilt, levels, faults
   pass goals: cells_added 510 (at least 510, at most 510), cells_moved 0, cells_removed 0,
        cells_resized 0, nets_rerouted 150 (at most 150), power_mw 21.47 (at most 22.5)
   pass frozen: placement, clock_tree, logic, pins, pin_order, outline: 0 changes
   pass drc deck: ran 862 KLayout rules

The first ``--record`` run of the partition failed its DRC and LVS, since the
top's trial stage had rebuilt the partition's folder under it (both levels'
stages then shared one site option, now one per level). It was run again.

The change against release 1.2.1 (r20) is given in the following table.

=====================================  ====================  ====================
Figure                                 Release 1.2.1 (r20)   Release 1.3 (r21)
=====================================  ====================  ====================
Partition setup / hold                 +0.266 / +0.087 ns    +0.296 / +0.087 ns
Top setup / hold                       +0.187 / +0.103 ns    +0.166 / +0.103 ns
Flat setup / hold                      +0.187 / +0.087 ns    +0.166 / +0.087 ns
Port budget margins, setup / hold      +0.019 / +0.008 ns    +0.014 / +0.007 ns
Partition power, typical               21.10 mW              21.47 mW
Top power, typical                     104.01 mW             105.86 mW
Idle against full load                 7.89 / 81.69 mW       8.04 / 83.43 mW
                                       (9.7%)                (9.6%)
Partition cell area                    283,358 um2           291,523 um2
Top cell area                          393,112 um2           404,542 um2
Cells added, partition / top           -                     510 / 714
Nets rerouted, partition / top         -                     150 / 208
Clock slew, partition / top, typical   75.8 / 60.9 ps        122.7 / 148.4 ps
Summed / flat drop, 1.25 x power       0.34% / 0.41%         0.35% / 0.41%
Current density, flat                  38.8%                 39.1%
=====================================  ====================  ====================

The partition's worst setup path is now ``u_nco.sine[2]`` to
``u_mixer.product_is[30]``, +0.296 ns. r20's worst path,
``u_bist_collar.expected[3]`` to ``bist_fail[0]``, gained 30 ps, since the
capture register's leaf (``clknet_leaf_156__00118_``) took two spare flops and
its clock arrives later. The top's worst setup moved from
``u_register_bridge.gain[34]`` to ``core_rdata[2]`` (+0.187 ns) to
``gain[34]`` to itself (+0.166 ns), in the register bridge, four of whose
clock gate's leaves took spare flops. Hold is unchanged on both levels within
0.2 ps.

The spare flops lie up to 125.7 um (partition) and 136.1 um (top) from the
nearest leaf with room, since the leaves near many groups already drive
eight sinks or clock registers at tight budgets. Their clock wires set the
worst clock slew of both levels, 122.7 ps at ``spare_g24_sdfrbpq_1_1/CLK``
in the partition and 148.4 ps at ``spare_g27_sdfrbpq_1_1/CLK`` in the top,
against the limit of 150 ps. The top's figure passes with 1.6 ps to spare,
and every design register's slew is unchanged. Power rose by 0.37 mW in the
partition and 1.85 mW in the top, about twice the change plan's estimate of
the spare flops' clock pins alone, since the leaves' added wire toggles too.

Release run
-----------

A clean clone of commit 04dab46 beside the locked copy, on an empty build
folder, ran ``make -j4 signoff THREADS=8`` (89 minutes, exit 0).

::

   SIGNOFF PASS wola_carrier_sp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wola_top_sp: 32 passed; not applicable: rebuilt, faults

The release's DEFs of every level are given in the following table. Releases
1.0, 1.1 and 1.2 equal r20's byte for byte, and release 1.3's equal the
development build's. The GDS files carry their stream date and differ.

======================  ============  ============
Layout                  r20           r21
======================  ============  ============
Release 1.0 partition   45d234be...   45d234be...
Release 1.0 top         e7a0c06b...   e7a0c06b...
Release 1.1 top         5ba04a2b...   5ba04a2b...
Release 1.2 partition   5319642c...   5319642c...
Release 1.2 top         5ba04a2b...   5ba04a2b...
Release 1.3 partition   -             6dfcb4f0...
Release 1.3 top         -             c984be76...
======================  ============  ============

Every own check of ``make own-checks-sp`` passed on release 1.3's top. The
lines that carry the figures:

::

   stitched netlists   PASS, 21 chains, 10141 registers, as many as the netlists hold besides the spare flops
   PASS summed drop VSS 4.17 mV (0.35% of the supply, limit 2%) at 1.25 x power
   PASS flat drop VSS 4.91 mV (0.41% of the supply, limit 2%) at u_carrier3/in_first_q$_DFF_PP0_
   PASS flat grid: current density 39.1% of the LEF limit (limit 70%) at 1.25 x power, VSS Metal1 (1716.5, 211.3)
   PASS idle standard-cell power 9.6% of full load (limit 15%)
   PASS flat timing func slow: worst setup 0.166 ns, worst hold 0.298 ns
   PASS flat timing func fast: worst setup 2.988 ns, worst hold 0.087 ns
   PASS port budgets: 2784 budgets in 6 runs kept by the top
   PASS spare check wola_carrier: 30 complete groups, 540 spare cells
   PASS spare check wola_top: 42 complete groups, 756 spare cells
   PASS check-spares-fail: the check fails without spare_g01_sdfrbpq_1_1
   PASS netlist comparison: 12 tests, every output equal at every edge

The scan check names 324 spare flops outside every chain (60 in each
partition instance, 84 in the top), each with ``D``, ``SCD``, ``SCE`` and
``RESET_B`` on a tie-low net, and still fails on a design flop taken out of
its chain. The side-by-side run (``make compare-sp-carrier``) drives release
1.2's and release 1.3's partition netlists with the same inputs on all 12
partition tests, 465,836 cycles, and compares every output, ``scan_out``
among them, three times a cycle. The top's idle and full-load cell power are
8.04 and 83.43 mW. The port budget check's worst margins are +0.014 ns
(``bist_fail[1]``, setup, slow) and +0.007 ns (``sym_start``, hold, fast),
and its summary stands in doc/generated/port_budgets_1_3.txt (``make
port-budgets-table`` on the release run's build).

Hand-off
--------

``make -j4 handoff THREADS=4`` in the release clone took 12 min 54 s and
ended with exit 0. Its manifests list 22 files for ``wola_carrier`` and 19
for ``wola_top`` (each level's spare list, ``wola_carrier_spares.tsv`` and
``wola_top_spares.tsv``, among them) and 10 report files, every one under a
PASS verdict. The scan report traces 21 chains with 10,141 flops and names
324 spare flops held in reset. The handed-off Liberty views, read back
against a timing of the sign-off run's netlist and parasitics, differ by -1.23 to +0.39 ps at the slow
corner, -1.20 to +0.22 ps at the typical one and -0.65 to +0.15 ps at the
fast one (the hand-off's limits are -10 and +5 ps).

Not run
-------

The kit's extra DRC rules on release 1.3's top (``make drc-top-extra`` reads
release 1.1's top), the strict antenna deck and the checks on planted faults
of earlier releases (compare-fail) were not run. The spare flops' clock slew
of 148.4 ps in the top is within sign-off's limit but was not traced by
wire. The partition's abstract was not written again from release 1.3's
layout; release 1.2's is used as it stands, and the frozen check's pins and
outline items passed.
