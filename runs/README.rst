Runs
====

Every run that reached a stage worth recording is listed in the following
table, newest last. Slack is in ns at the slow corner (hold at the fast
corner), with 5% derates and 250 ps (setup) and 50 ps (hold) of uncertainty.
Sign-off figures come from the sign-off command's report of that run. A dash
means that the stage did not measure the item, or that its record does not
give it.

=====  ============  ====================  =======  =====  ======  ========  =====  ============
Run    Level         Stage reached         WNS      TNS    Hold    Overflow  DRC    Area (um2)
=====  ============  ====================  =======  =====  ======  ========  =====  ============
r01    wola_carrier  synthesis, T = 19     +0.02    0      -       -         -      -
r01    wola_top      synthesis             +0.17    0      -       -         -      -
r02    wola_carrier  placement (T = 23)    +0.787   0      -0.381  -         -      476,626
r03    wola_top      placement             -0.41    -3.86  +0.01   -         -      -
r03    wola_top      placement, repaired   +0.77    0      +0.01   -         -      -
r04    wola_carrier  placement (T = 19)    +0.502   0      -0.210  -         -      460,628
r04    wola_carrier  clock tree            +0.685   0      +0.149  -         -      466,768
r04    wola_carrier  global route          +0.700   0      +0.151  0         -      472,010
r04    wola_carrier  sign-off              +0.678   0      +0.087  -         0      472,015
r05    wola_carrier  sign-off, no decks    +0.678   0      +0.087  -         -      472,015
r06    wola_top      sign-off              +0.104   0      +0.062  44        0      383,160
r07    wola_carrier  sign-off, PASS        +0.678   0      +0.087  0         0      472,015
r08    wola_top      sign-off, PASS        +0.116   0      +0.107  0         0      384,177
r09    wola_carrier  sign-off, PASS        +0.678   0      +0.087  0         0      472,015
r09    wola_top      sign-off, PASS        +0.233   0      +0.103  0         0      389,615
r10    wola_carrier  release, PASS         +0.678   0      +0.087  0         0      472,015
r10    wola_top      release, PASS         +0.233   0      +0.103  0         0      389,615
r10    wola_carrier  release check, PASS   +0.678   0      +0.087  -         -      -
r10    wola_top      release check, PASS   +0.233   0      +0.103  -         -      -
r11    wola_top_eco  ECO, first trial      -4.295   -840   -0.245  -         -      -
r11    wola_top_eco  ECO, last trial       +0.187   0      +0.103  -         -      -
r11    wola_top_eco  sign-off, PASS        +0.187   0      +0.103  0         0      393,112
r12    wola_carrier  release, PASS         +0.678   0      +0.087  0         0      472,015
r12    wola_top      release, PASS         +0.233   0      +0.103  0         0      389,615
r12    wola_top_eco  release, PASS         +0.187   0      +0.103  0         0      393,112
r12    wola_carrier  hand-off views        -        -      -       -         -      -
r12    wola_top_eco  hand-off views        -        -      -       -         -      -
r13    wola_top_eco  function checks       -        -      -       -         -      -
r14    wola_carrier  sign-off slack only   +0.678   0      +0.087  -         -      -
r14    wola_top_eco  sign-off slack only   +0.187   0      +0.103  -         -      -
r12    wola_top_eco  extra DRC, PASS       -        -      -       -         0      -
r16    wola_carrier  release 1.2, PASS     +0.329   0      +0.097  0         0      457,977
r18    wola_top      1.2 merge, OPEN       +0.187   0      +0.103  0         0      393,112
r18    wola_carrier  1.2 fixed, PASS       +0.266   0      +0.087  0         0      457,243
r18    wola_top      1.2 fixed, OPEN       +0.187   0      +0.103  0         0      393,112
r18    wola_carrier  1.2 release, PASS     +0.266   0      +0.087  0         0      457,243
r18    wola_top      1.2 release, FAIL     +0.187   0      +0.103  0         0      393,112
r19    wola_top      1.2 record, PASS      +0.187   0      +0.103  0         0      393,112
r19    wola_carrier  1.2 release, PASS     +0.266   0      +0.087  0         0      457,243
r19    wola_top      1.2 release, PASS     +0.187   0      +0.103  0         0      393,112
r20    wola_carrier  1.2.1 release, PASS   +0.266   0      +0.087  0         0      457,243
r20    wola_top      1.2.1 release, PASS   +0.187   0      +0.103  0         0      393,112
r21    wola_carrier  1.3 trial, 5 checks   +0.261   0      +0.087  -         -      -
r21    wola_top      1.3 trial, 5 checks   +0.187   0      +0.103  -         -      -
r21    wola_carrier  1.3 record, PASS      +0.296   0      +0.087  0         0      465,408
r21    wola_top      1.3 record, PASS      +0.166   0      +0.103  0         0      404,542
r21    wola_carrier  1.3 release, PASS     +0.296   0      +0.087  0         0      465,408
r21    wola_top      1.3 release, PASS     +0.166   0      +0.103  0         0      404,542
r22    wola_carrier  1.3 rebuild, PASS     +0.296   0      +0.087  0         0      465,408
r22    wola_top      1.3 rebuild, PASS     +0.166   0      +0.103  0         0      404,542
r23    wola_carrier  1.3 rebuild, PASS     +0.296   0      +0.087  0         0      465,408
r23    wola_top      1.3 rebuild, PASS     +0.166   0      +0.103  0         0      404,542
r23    wola_top      extra DRC, PASS       -        -      -       -         0      -
r24    wola_carrier  1.3 rebuild, PASS     +0.296   0      +0.087  0         0      465,408
r24    wola_top      1.3 rebuild, PASS     +0.166   0      +0.103  0         0      404,542
r24    wola_carrier  1.4 record, PASS      +0.296   0      +0.087  0         0      465,408
r24    wola_top      1.4 record, goals     +0.182   0      +0.121  0         0      405,936
r25    wola_carrier  1.4 release, PASS     +0.296   0      +0.087  0         0      465,408
r25    wola_top      1.4 release, PASS     +0.182   0      +0.121  0         0      405,936
r24    wola_top      1.4 second layout     +0.181   0      +0.120  0         0      405,713
r26    wola_carrier  1.4 second, PASS      +0.296   0      +0.087  0         0      465,408
r26    wola_top      1.4 second, PASS      +0.181   0      +0.120  0         0      405,713
r27    wola_top      1.4 record, PASS      +0.182   0      +0.121  0         0      405,936
r27    wola_carrier  1.4 release, PASS     +0.296   0      +0.087  0         0      465,408
r27    wola_top      1.4 release, PASS     +0.182   0      +0.121  0         0      405,936
=====  ============  ====================  =======  =====  ======  ========  =====  ============

The release 1.2 top's OPEN and FAIL verdicts of r17 and r18 come from the
frozen check and the two goals that it measures alone. Their configuration
took release 1.1's routed top, which is the final layout itself, as the
frozen start, and the check refuses to compare a layout with itself. From
r19 on the start is release 1.0's routed top.

The records are:

* r01_first_synthesis.rst: cell counts at every allowed ``HB1_TAPS``, and the
  choice of 19
* r02_partition_placement.rst: the outline recomputed from the first placed
  area
* r03_top_placement.rst: the core reset's recovery at the top
* r04_partition_route.rst: the reset chain, scan outputs, SRAM hold and the
  first whole sign-off of the partition
* r05_partition_signoff.rst: the power window and the partition testbench
* r06_top_signoff.rst: the first whole sign-off of the top with the four
  partitions in place
* r07_partition_signoff.rst: the partition's first whole sign-off that
  passes
* r08_top_signoff.rst: local clock gates, the via resistance, repair after
  routing and the east-band repeaters; the top's first passing sign-off and
  the flat-timing miss in shift mode
* r09_signoff.rst: the partitions' reset branch, both levels rebuilt and
  signed off on the final layout, and the own checks on it
* r10_release.rst: release 1.0, both levels at the release bars from a clean
  checkout, the partition's own testbench as its main bench, the north taps'
  via arrays, the parallel build and the top's extra DRC rules
* r10_release_check.rst: release 1.0 rebuilt and signed off from a clean
  clone of commit 1257c99 with the locked limits beside it, the lock check
  included
* r11_eco.rst: the clip status change as an ECO on the routed top: the
  change list proved by SAT, the layout stage and its trials, and the ECO
  top's first whole sign-off
* r12_release.rst: release 1.1, the partition, the frozen top and the ECO
  top at the release bars from a clean clone, the own checks on the ECO top
  and the hand-off
* r12_release_check.rst: release 1.1 rebuilt and signed off from a clean
  clone of commit 86ae3bb, with DEFs and figures equal to r12's
* r12_drc_extra.rst: the kit's extra DRC rules on the ECO top that release
  1.1 ships
* r12_handoff_views.rst: the Liberty views of both levels in every mode and
  corner from r12's layouts, their read-back limit, the bounds that a view
  cannot hold and the partition's views of the top's sign-off
* r13_clip_monitor.rst: the testbench's monitor of CLIP's clip-wins rule,
  a clear-wins copy that fails it, why the sign-off mutant check cannot run
  it, and the ECO top's function checks with the mutant table before and
  after
* r14_timer_correlation.rst: why the ECO stage's timer read about 0.5 ns
  more setup slack than sign-off (sign-off's corner capacitance and
  extractor), the stage timing readings that agree with sign-off, and the
  equivalence proof of the change list
* r15_netlist_compare.rst: two partition netlists compared at every edge
  under the partition's and the top's testbenches, run on release 1.0's
  final netlist against itself, its synthesized netlist and planted
  differences
* r16_lp_partition.rst: the release 1.2 partition: the clock tree's cause
  and settings, the root delay, repair and power recovery, power by group
  and by gate before and after, the flow timer beside sign-off, and the
  failures of the top's first runs that were fixed in the partition
* r17_lp_top.rst: release 1.1's routed top with four release 1.2
  partitions, its sign-off and own checks
* r18_release_1_2.rst: release 1.2's top on a fresh merge, the frozen check
  tried again, the flat timing miss in shift mode fixed in the partition,
  both levels recorded again and the release run from a clean clone
* r19_release_1_2.rst: the top's frozen start moved to release 1.0's routed
  top, the idle power and the current density peak traced by instance, and
  the release run of release 1.2 from a clean clone
* r20_release_1_2_1.rst: the top signed off on views written from the
  partition's sign-off run, the partition's port budgets against the top's
  delivery and set to it, and the release run of release 1.2.1 from a clean
  clone
* r21_release_1_3.rst: spare groups on release 1.2's routed partition and
  top, the one-group trials, the leaf rule, and release 1.3's release run
* r22_rebuild_1_3.rst: release 1.3 rebuilt on a replaced machine, its DEFs
  byte-equal to r21's
* r23_rebuild_1_3.rst: release 1.3 rebuilt again, byte-equal to r21, with
  the strict antenna deck, the extra DRC rules and the hand-off on it, and
  the netlist comparisons' planted faults
* r24_fix_1_4.rst: release 1.3 rebuilt as the start, the corrections of
  release 1.4 and their tests, the change list and layout stage on release
  1.3's routed top, and the record runs of both levels
* r25_release_1_4.rst: release 1.4's release run from a clean clone, the
  spare check corrected and run again in it, and the hand-off, which stops at
  the top's slow-corner Liberty read-back
* r26_release_1_4.rst: the release run of a second release 1.4 layout with
  the port registers' muxes beside them, whose hand-off passed and whose
  port budget check missed ``cfg_wdata[2]`` by 3 ps, so it was not kept
* r27_release_1_4.rst: release 1.4's top laid out again with a second
  stage that puts the load muxes beside their registers, the cause of r26's
  lost budget, its release run, and the hand-off on both release 1.4
  layouts (failing on r25's, passing on r27's)
