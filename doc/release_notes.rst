===========================
Umbrette-WOLA release notes
===========================

Umbrette-WOLA has six releases. Release 1.0 is the first, and rtl/ and tb/
stay as it was released. Release 1.1 adds the combiner's clip status register
as an ECO on release 1.0's routed top, and release 1.2 lowers the power of
the carrier partitions with a new layout of the partition inside its frozen
outline and pins. Release 1.2.1 changes how the two levels' timing is handed
to each other and leaves both layouts as they are. Release 1.3 adds spare
cells to both levels of release 1.2 for later changes on the metal layers
alone. Release 1.4 corrects the register bridge and one assertion of the
partition, as an ECO on release 1.3's routed top. The RTL and test changes of
releases 1.1, 1.2 and 1.4 are patches (eco/, lp/, fix/) that ``make``
applies to copies under build/eco, build/lp and build/fx, and release 1.3
changes neither.


1 Releases
==========

The releases are given in the following table, newest first. Each release
run builds every level from a clean checkout or clone on an empty build
folder. The commit and record of releases 1.3 and 1.4 are those of their
release runs.

=======  =======  ===========  ==========================  ====================================
Release  Commit   Release run  Record                      Sign-off target
=======  =======  ===========  ==========================  ====================================
1.4      43ff1a8  r27          runs/r27_release_1_4.rst    ``make signoff``
1.3      04dab46  r21          runs/r21_release_1_3.rst    ``make signoff-release-1.3``
1.2.1    b63d458  r20          runs/r20_release_1_2_1.rst  ``make signoff-release-1.2``
1.2      3a8cd1e  r19          runs/r19_release_1_2.rst    ``make signoff`` at its commit
1.1      6e2f99b  r12          runs/r12_release.rst        ``make signoff-release-1.1``
1.0      60c9878  r10          runs/r10_release.rst        ``make signoff-release-1.1`` (its
                                                           partition and frozen top)
=======  =======  ===========  ==========================  ====================================

1.1 Release 1.4
---------------

Release 1.4 corrects three faults of release 1.3. Two lie in the register
bridge of the top and one in an assertion of the partition.

* A configuration access to a carrier whose clock was about to stop could be
  lost, and the register port then never acknowledged again. The bridge sent
  ``cfg_valid`` when the partition's current edge existed, but the partition
  samples the registered pulse at the next edge. The bridge now sends it only
  when that carrier's ``clk_en`` is 1 as well (specification, section 8.1).
* The port registers of ``reg_write``, ``reg_addr`` and ``reg_wdata`` were
  cleared by a register-port reset while the core could still take them
  behind its synchronized request, so a write could land partly cleared at
  another address. They now have no reset and are loaded only at an edge
  that samples a new request, and hold until the next (interface, section
  4.2).
* The partition's discard check failed a legal simulation after a memory BIST
  entered during traffic. It now ends at the first edge at which the collars
  block the SRAMs, since the function is not specified from then until the
  next core reset. Synthesis leaves the check out, so the partition's netlist
  and layout stay release 1.3's.

The change is laid out on release 1.3's routed top by two stages of its own
(flow/wola_top_fx). The change list is derived from the corrected synthesis
by scripts/eco/derive_change.py and proved equal to it by SAT. The first
stage (eco.tcl) places each new cell among its inputs on free sites,
repairs only new cells and nets, and routes them. The second (beside.tcl)
moves each port register's load mux, with the buffers that feed it alone,
beside the register on free sites, and routes again only the nets on the
moved cells' pins, so that the long wire from each port is driven by the
frozen buffer that drove it in release 1.3 and every other wire stays as the
first stage left it. Every new cell that drives a register's D pin lies
within 14 um of it. The 45 port registers keep their cells, places and
clock leaves under the names that synthesis gives a flop without reset, and
eight cells that the change leaves without a load are taken out. The spare groups of release 1.3 stay as they
are, since the change needs new cells near the bridge beyond what its
nearest groups hold.

The following stays as in release 1.3:

* the partition's netlist and layout, its abstract and its Liberty views
* the place, orientation and size of every cell of release 1.3's top but
  the eight that were taken out, both clock trees, the pins, pin order and
  outline
* every spare group of both levels
* the power goals of 22.5 mW for the partition and 110.0 mW for the top

``make signoff`` builds releases 1.0 to 1.3 as the frozen starts, lays out
the change (``make route-fx-top``), signs off the partition
(signoff/wola_carrier_fx.toml), writes its views for the top from that run,
signs off the top on them (signoff/wola_top_fx.toml) and runs the own checks
on that top (``make own-checks-fx``). Release 1.3 as released is signed off
by ``make signoff-release-1.3``. Every script of the earlier releases still
builds a frozen start of release 1.4.

Release 1.4 is signed off by release run r27 (runs/r27_release_1_4.rst) at
commit 43ff1a8. Both levels passed sign-off at the release bars, every own
check passed on the top, and ``make handoff`` passed, every view of both
levels reading back within the integration notes' limits. The tests of the
change fail on release 1.3's RTL and pass on the corrected copy (``make
check-fx-tests-fail``, ``make sim-fx``).

1.2 Release 1.3
---------------

Release 1.3 adds groups of spare cells to release 1.2's routed partition and
top, so that a later functional change can be made on the metal and via
layers alone (specification, section 13, and integration notes, section 12).
The partition takes 30 groups and the top's own logic 42, each of 18 cells in
a box of 30.24 x 30.24 um on sites that held fill. Every data input of a
spare is tied low to its own group's tie-low cells, every spare output is
open, and each spare flop hangs on a leaf of the clock tree and is held in
reset. A stage of its own for each level (scripts/spares) places the groups
on release 1.2's final database and routes only the new tie nets and the
leaves that took a spare flop, with every other net held as it was. The
hand-off holds each level's spare list, which the spare check (``make
check-spares``) writes.

The following stays as in release 1.2:

* the RTL, the testbenches, the constraints and the function
* the place, orientation and size of every cell of release 1.2, and the
  wiring of every net but the leaves that took a spare flop
* both clock trees, whose only new sinks are the spare flops
* the pins, pin order and outlines, and the partition's LEF abstract byte for
  byte
* the power goals of 22.5 mW for the partition and 110.0 mW for the top

``make signoff`` builds releases 1.0, 1.1 and 1.2 as the frozen starts, adds
the spares to the partition and the top (``make route-sp-carrier`` and
``make route-sp-top``), signs off the partition (signoff/wola_carrier_sp.toml),
writes its views for the top from that run, signs off the top on them
(signoff/wola_top_sp.toml) and runs the own checks on that top (``make
own-checks-sp``). Release 1.2.1 as released is signed off by ``make
signoff-release-1.2``.

Release 1.3 is signed off by release run r21 (runs/r21_release_1_3.rst) at
commit 04dab46. Both levels passed sign-off at the release bars, and every
own check passed on the top.

Runs r22 and r23 rebuilt release 1.3 on replaced machines from the release
commit's inputs, each with SIGNOFF PASS on both levels, every own check
passed and every DEF byte for byte equal to r21's. Run r23 also found no
marker with ``make check-antenna-strict`` on the top's merged GDS, and every
planted fault of the netlist comparisons (``make compare-fail`` and ``make
compare-sp-carrier-fail``) was caught (runs/r23_rebuild_1_3.rst).

1.3 Release 1.2.1
-----------------

Release 1.2.1 keeps every cell and wire of release 1.2. The partition's and
the top's DEF and GDS are r19's (partition 5319642c..., top 5ba04a2b...), and
the flow mode of the constraints is unchanged. Three things change in the
hand-off between the levels.

* The top's sign-off reads Liberty views of the partition that ``make
  signoff-views`` writes from the partition's sign-off run, one per corner
  for all three modes, in a view mode of the constraints that leaves
  ``scan_en`` free and holds ``scan_mode`` at 1 (integration notes, section
  10.5). The flow's views stay with the layout. The hand-off ships and
  reads back the new views.
* ``make check-port-budgets`` compares every port budget of the partition
  with what the top delivers, and the partition's sign-off modes now budget
  what the top delivers at the ports where it took longer than 4.0 ns
  (integration notes, section 10.6).
* The README is short, and the history, the notes to its results table and
  the checks left out are in this document.

Release 1.2.1 is signed off. Release run r20 built every level from a clean
clone of commit b63d458 on an empty build folder with ``make -j4 signoff
THREADS=8`` in 63 minutes. The partition (31 checks) and the top (32 checks)
ended in SIGNOFF PASS at the release bars, the top on the new views. Every
own check of ``make own-checks-lp`` passed, the port budget check among them
with 2,784 budgets kept, and signoff/pending is empty. Releases 1.0 and 1.1
rebuilt byte for byte in their DEFs (45d234be..., e7a0c06b..., 5ba04a2b...),
and the release 1.2 partition and top equal r19's. The main figures equal
r19's, and runs/signoff.csv did not change. ``make handoff`` then passed from
that run, with the read-back of the partition's per-mode views and of the
views for the top's sign-off. The new budgets also apply to release 1.0's
partition, and ``make signoff-release-1.1`` passed again in the same clone
with the figures of r12 (r20).

1.4 Release 1.2
---------------

Release 1.2 lowers the power of the four carrier partitions with the same
function, outline, pins and top layout as release 1.1. Its partition (patch
lp/rtl.patch, layout flow/wola_carrier_lp) puts the registers that load once
a sample or once a symbol on eight clock gates of their own beside the root
gate (specification, section 8.5), builds the clock tree with leaves of up to
eight registers, and gives up spare slack for power on the global routes. The
routed top of release 1.1 takes four such partitions without a change to its
own layout, and ``make route-lp-top`` compares the top's DEF with release
1.1's byte for byte. What changes for the chip is given in the integration
notes, section 11.

Power over the workload window at the typical corner, from the sign-off runs
of release 1.1 (r12) and release 1.2 (r19), is given in the following table.

==========================  =================  =================  ==========
Level                       Release 1.1 (r12)  Release 1.2 (r19)  Change
==========================  =================  =================  ==========
Partition, own workload     25.04 mW           21.10 mW           -15.7%
Top, with four partitions   119.81 mW          104.01 mW          -13.2%
==========================  =================  =================  ==========

Release 1.2 is signed off. Release run r19 built every level from a clean
clone of commit 3a8cd1e on an empty build folder with ``make -j4 signoff
THREADS=8``, and both configurations ended in SIGNOFF PASS at the release
bars, the partition (build/signoff/wola_carrier_lp) with 31 checks and the
top (build/signoff/wola_top_lp) with 32. The top's frozen check starts from
release 1.0's routed top and finds its placement, pins, pin order and outline
unchanged, with release 1.1's 265 ECO cells alone added. Every own check of
``make own-checks-lp`` passed on the release 1.2 top, and signoff/pending is
empty. The same run rebuilt releases 1.0 and 1.1 byte for byte in their DEFs
(partition 45d234be..., frozen top e7a0c06b..., ECO top 5ba04a2b...).
``make handoff`` then wrote the hand-off folders from that run's layouts and
sign-off runs (integration notes, sections 9 and 10), and ``make
check-antenna-strict`` found no marker on its merged top GDS.

The partition was laid out in r16 and placed in release 1.1's top in r17.
Run r18 fixed a flat timing miss in shift mode in the partition, and its
release run from a clean clone of commit 9120cfc signed off the partition but
failed the top at the frozen check alone. That configuration took release
1.1's routed top, which is the final layout itself, as the frozen start, and
the check refuses to compare a layout with itself. From r19 on the start is
release 1.0's routed top.

1.5 Release 1.1
---------------

Release 1.1 adds the combiner's clip status register CLIP at top address
0x003 (flags of each saturated rail and a count of saturated samples, for the
radio's gain control) to release 1.0. It is made as an ECO on the frozen
routed top, so rtl/ and the release 1.0 scripts stay as they were. The RTL
and test changes are patches in eco/ that ``make`` applies to a copy under
build/eco. A change list derived from the resynthesized patched top and
proved by SAT (scripts/eco) is placed and routed on the frozen database by
flow/wola_top_eco, with no frozen cell moved, removed or resized. The
partitions, their GDS and their sign-off do not change. The change list and
the layout stage were first run in r11 (runs/r11_eco.rst).

Release run r12 built every level from a clean clone of commit 6e2f99b on an
empty build folder with ``make -j4 signoff``, and ended in SIGNOFF PASS with
``--release`` for the partition (30 checks), the frozen top of release 1.0
(31 checks) and the ECO top of release 1.1 (32 checks), each with the lock
check against the locked limits. Every own check passed on the ECO top in the
same run, and ``make handoff`` then wrote the hand-off folders, the top's from
the ECO top. The kit's extra DRC rules found no marker on the ECO top
(runs/r12_drc_extra.rst). A clean clone of commit 86ae3bb gave the same DEFs
and figures (runs/r12_release_check.rst).

Release 1.1 stays signed off. ``make signoff-release-1.1`` signs off its
partition, frozen top and ECO top at the release bars, then runs the own
checks on the ECO top.

1.6 Release 1.0
---------------

Release 1.0 is the first release of the design, built from the RTL and
testbenches that rtl/ and tb/ hold. Release run r10 built both levels from a
clean checkout of commit 60c9878 on an empty build folder with ``make -j4
signoff``, and the sign-off command ended in SIGNOFF PASS with ``--release``
for the partition (29 checks) and for the top with all four partitions in
place (30 checks). Every own check passed in the same run, and ``make
handoff`` then wrote the hand-off folders from that database (integration
notes, section 9). The lock check was not applicable in that checkout. A
clean clone of commit 1257c99 beside the locked copy of the limits gave the
same DEFs, and both levels passed with the lock check as well
(runs/r10_release_check.rst).

The release run was built by a parallel make. Every stage names the files
that it reads, so independent stages run side by side, while each call of the
layout flow runs its own steps in order at the fixed four threads.
Built so from an empty build folder, both levels gave final DEFs equal byte
for byte to those of the sequential build.

Release 1.1 ships release 1.0's partition and keeps its routed top as the
frozen start, so ``make signoff-release-1.1`` signs off both again.


2 Notes to the results table
============================

The README's results table gives each target of the specification against
release run r27. Every figure in the notes to its rows is from r27 unless
another run is named. The goals of release 1.4 stand in
signoff/wola_carrier_fx.toml and signoff/wola_top_fx.toml, each with its
reason. Release 1.4 keeps release 1.3's partition and changes the top in the
register bridge alone, so the power, drop and current density figures below
equal release 1.3's (r21).

2.1 Current density
-------------------

The worst item of the flat grid, which runs from the taps through the
partitions' TopMetal1 to every cell, is a VSS Metal1 rail at (1716.5, 211.3) um
of the top, at 39.1% of the limit (38.8% in r20). It is the partition's own
worst item, at (493.9, 767.3) um and 32.8% of the limit, in ``u_carrier3``.
The top's own analysis peaks at 23.5% (Metal1). The cells on that rail, the partition's input registers along its
north edge, put 6.2% of the limit through the item. The rest is current along
the north-edge rows, which the drop analysis passes through the joined supply
pins of abutting flops and which shows on the rail only in the gaps between
them (runs/r19_release_1_2.rst, ``make rail-item``). Releases 1.0 and 1.1
read 28.5% (partition) and 35.0% (flat) by the same check in r10 and r12.

The maps of the flat check on the release 1.2 top in r18 (``make
own-checks-lp``, drawn by scripts/power/flat_grid.py and committed as
generated files) are doc/images/wola_flat_drop_vss.png, the drop of VSS on a
scale of 0 to 24 mV (2% of 1.2 V), and
doc/images/wola_flat_current_density.png, the worst share of the LEF limit at
each place on a scale of 0 to 70%.

2.2 Idle power
--------------

Idle and full-load power come from gate-level idle and workload runs on the
final netlists of both levels, at the typical corner, in Verilator with the
cells from Liberty (build/power_lp/idle). Idle keeps the frame scheduler, the
register bridge, the phase accumulators and the clock tree up to the gates
running. The partitions', the combiner's and the BIST controller's root
gates, the top's nine local gates and CLIP's gate (specification, section
8.4) hold the rest.

Release 1.1 read 7.43 / 97.74 mW (7.6%) in r12. Full load fell by the gated
flops' and the shorter tree's power, and idle rose by 0.46 mW. Split by
instance (``make idle-split``, doc/generated/idle_split_1_1.txt and
idle_split_1_2.txt), the rise is the partitions' free-running clock buffers
ahead of the eight group gates (+0.54 mW over four partitions) and the gates'
clock pins (+0.06 mW), less 0.14 mW saved behind the gates. No gate passes an
edge in idle outside the windows around the symbol boundaries.

2.3 DRC of the top
------------------

The top's DRC runs the kit's main rules with the partitions as black boxes,
which the partition's own run signs off, and leaves out the deck's extra
rules, as a release run does above 10,000 cells. ``make drc-top-extra`` ran
them with no marker on release 1.1's top (runs/r12_drc_extra.rst), which
release 1.3's top keeps but for its 42 spare groups, their ties and 40
leaves. The release 1.3 partition's sign-off run in r21 included them (862
rules) with no marker. ``make drc-top-extra-sp`` ran them on release 1.3's top
after the release, in r23 (3 h 52 min at ``-j 6``), and the DRC check passed
with 0 violations. Its marker files hold three Metal3 minimum-area markers
inside the partitions, which the check does not count; each is part of a
partition polygon that meets the rule (runs/r23_rebuild_1_3.rst).

2.4 Mutants of the partition
----------------------------

The partition's mutants are counted by its own testbench, which is its main
bench and checks its pins against the reference model, with the side-by-side
bench against release 1.0's RTL as an extra bench. r27 counts 29 of 30 and
19 of 20, as r20 and the rebuild of release 1.3 in r24 did on the same RTL
and benches, and r21 counted 30 and 20. The two survivors are
``!access_pending`` stuck at 1 in ``wola_carrier_regs`` and the tail buffer
address's ``slot == 2'd3`` stuck at 1 in ``wola_window``. No test was added
for them in release 1.4.

2.5 Frozen check of both levels
-------------------------------

Release 1.4's top is compared with release 1.3's routed top and keeps
placement, clock tree, pins, pin order and outline. The check counts each of
the 45 renamed port registers as one cell removed and one added, beside the
176 new cells and the 8 taken out, so it reads 221 added and 53 removed, with
those 53 and the renamed registers' clock pins excepted by name. It counts
455 nets rerouted: the 151 frozen nets whose pins changed and the frozen
neighbours that the router moved out of the new wires' way. The partition is
release 1.3's layout, and its check keeps release 1.3's start and counts.

The rest of this section gives release 1.3's counts.


Each level's frozen check compares it with release 1.2's routed layout of
that level and keeps placement, clock tree, logic, pins, pin order and
outline, with the spare flops excepted as the tree's only new sinks. The
check counts a cell only if it has a signal connection, so each group of 18
counts 17 (its tie-high cell is open), and it counts the new tie nets as
rerouted nets beside the leaves that took a spare flop. The goals are those
counts: 510 cells and 150 nets (120 tie nets, 30 leaves) in the partition,
714 cells and 208 nets (168 tie nets, 40 leaves) in the top. No other net
changed its wiring. Fill cells taken out of the boxes and put back in their
gaps are not counted. Release 1.2's own top, checked against release 1.0's,
keeps its row in runs/r20_release_1_2_1.rst.


3 Checks left out
=================

The following items were not checked, or were checked only in part, with the
reason for each.

* Metal density is not checked. The sign-off command notes that it did not
  check it, and no metal fill is drawn. The chip must fill the block's area.
* The sign-off command's lock check is not applicable in a checkout that has
  no locked copy of the limits beside it. r19 ran beside one, and the check
  passed for both configurations.
* Two of the release 1.2 top's 30 mutants and two of its 20 control mutants
  survive r19. Three of them change no output (release 1.1's survivors,
  argued in runs/r10_release.rst and r12). The fourth, the sample controls'
  enable held at 1, changes only power (design review, LP-4). A mutant that
  inverts CLIP's clip-wins priority would survive, since the mutant check
  runs without the RTL's assertions and the CLIP monitor of the patched
  bench, which catch it. No such mutant was drawn.
* The hand-off's Liberty views of each mode and corner read back within
  10 ps of the netlist with SPEF (r20), but no view can hold the bounds that
  ignore clock latency on the resets, the BIST status pins and the idle scan
  outputs (integration notes, section 10). The partition's views that the
  top's sign-off reads are one per corner for all three modes, and hold
  shift mode's ``rst_n`` arc, 2.33 ns longer at the slow corner than the
  ``func`` and ``mbist`` arc, so the top's sign-off times the reset into the
  partitions pessimistically in those modes and only the flat timing check
  times it as it is (integration notes, section 10.5, r20). Releases 1.0 and
  1.1 keep the flow's views, which lie up to 59.4 ps from the partition's
  sign-off parasitics (r12, runs/r12_handoff_views.rst). The hand-off SDCs
  resolve each budget to one reference register over all corners, at most
  3.13 ps (r10) from sign-off's choice at each corner.
* The port budget check takes no common path credit between the top's launch
  and the partition's capture, so it can flag a budget that flat timing
  keeps. The budgets that it led to are the top's delivery on release 1.2's
  layout rounded up to 0.1 ns, and hold as little as 19 ps of margin
  (``bist_fail[1]``, r20). A new top layout must be checked again before the
  partition's sign-off can stand for it. On release 1.1's top with release
  1.0's partition, where the same budgets apply, the check finds
  ``cfg_rdata[12]`` required 71 ps earlier than its 5.7 ns budget in every
  mode at the slow corner (r20, run by hand). Release 1.1's flat timing
  passes, and the budget was not raised, since that would move release
  1.2.1's constraints.
* Release 1.3's partition and top keep the budgets of release 1.2.1 with
  +0.014 ns of setup (``bist_fail[1]``) and +0.007 ns of hold
  (``sym_start``) to spare (r21). No spare flop hangs on a leaf at either end
  of a budget within 50 ps of its limit, and the 5 ps and 1 ps lost come
  from the spares' load on shared branches of the partition's tree.
* The spare flops hang on the nearest leaf of flops with room, up to 125.7 um
  away in the partition and 136.1 um in the top, where the nearer leaves
  drive eight sinks already or clock registers at tight budgets. Their clock
  wires give each level's worst clock slew, 122.7 ps in the partition and
  148.4 ps in the top at the typical corner, against sign-off's 150 ps (r21).
  A later change that moves a spare flop's clock must check its slew again.
* Release 1.4's top keeps the budgets with +0.009 ns of setup
  (``in_data[22]`` of ``u_carrier1``, and ``cfg_wdata[2]``) and +0.008 ns of
  hold (``sym_start``) to spare (r27). The setup margin fell from release
  1.3's 14 ps because the change's routes moved neighbouring frozen wires.
  These paths run through weak frozen buffers at slews up to 1.1 ns, so a
  few femtofarads of new wire beside them cost picoseconds: a later change
  must keep its new wires off them or check the budgets again.
* The kit's extra DRC rules ran on release 1.3's top after its release run,
  in r23, not in the release run itself, which leaves them out above 10,000
  cells. On release 1.4's top, whose layout is release 1.3's but for the
  change's 176 cells in the north band and its rerouted nets, they were
  started after the release run (``make drc-top-extra-fx``) and did not end
  before release 1.4 was committed. The partition's sign-off ran them. The
  strict antenna deck found no marker on release 1.4's top (r27).
* The release 1.4 tests aim their accesses at the edges where the faults
  showed, and neither polls with 0 to 3 idle ``reg_clk`` cycles as a random
  host would. The begun muted symbol's part of ``reg_reset`` fails release
  1.3 only in a scratch run of it alone, since the boundary-window part
  hangs release 1.3 first. BIST during traffic is entered at one offset.
* The crossing check judges the structure of the register bridge's
  qualified crossing. That the port registers stay stable while the
  synchronized request is 1 rests on their load rule (interface, section
  4.2), not on a check.
* The own current density check reads the drop analysis' current as given.
  That analysis joins each cell's supply pin shapes into one node, so current
  along a row of abutting flops shows on the rail only in the gaps between
  their pins. The check therefore overstates the rail's current in such gaps
  and reads little inside a pin's span (runs/r19_release_1_2.rst).
* The release 1.2 partition's LEF abstract equals release 1.0's in size,
  pins, shapes and obstructions, but not byte for byte. 784 lines of antenna
  figures differ, since the inside is routed anew (r16,
  runs/r16_lp_partition.rst).
* The partition's signed-off GDS carries its stream date, and the top's
  sign-off accepts the partition only with the GDS that the partition's own
  run judged. After the partition is streamed again, its sign-off must be
  run again before the top's.
* The frozen check of release 1.3 counts only cells with a signal
  connection. The open tie-high cell of each group is therefore not counted,
  so its ``cells_added`` goals are 17 cells a group (510 and 714), and
  neither is the fill taken out or put back. It also counts the new tie nets
  as rerouted nets, so its ``nets_rerouted`` goals (150 and 208) stand for
  the tie nets and the leaves that took a spare flop together. A change to
  the wiring of any other net still exceeds them.
* The spares' own function is not simulated beyond their held state. Their
  outputs are open, so no testbench reaches them, and a change that uses
  spares is verified in a release of its own.
* The side-by-side run of release 1.2's and release 1.3's partition netlists
  (``make compare-sp-carrier``, and ``compare-sp-carrier-top`` under the
  top's testbench) is a simulation on the partition's cases, not a proof. A
  difference that no case reaches would pass it.
* The own floorplan checks read each level's placement before routing, which
  release 1.3 does not change, so they do not see the spares. The spare
  check holds the spares' keep-outs (specification, section 13.7). The
  partition's cell area rose from 283,358 to 291,523 um2 (+2.9%) in r21,
  and no own check measures the utilization with the spares.
