=============
Design review
=============

1 Architecture of release 1.0
=============================

The following table holds the faults that the design review found in the
architecture before design work, each with its failing case, severity, fix and
the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The latency budget left out the halfbands' group delay. At 23 taps the
       centre tap of halfband 1 adds 22 cycles and halfband 2 adds 3, so 42
       pipeline cycles became 67, and 75 at 31 taps.
     - high
     - Latency is counted to the aligned (centre-tap) output and the group delay
       is budgeted. The total is T + 24 cycles, 43 at the chosen 19 taps and 55 at 31.
     - ``latency`` run, ``FIGURE latency_cycles`` at most 60, from the worst
       slot phase
   * - DR-2
     - A change from 15 kHz with W = 128 to 30 kHz (P = 88) lets a 128-sample
       tail run 40 samples into the next body. The reverse change adds 56
       unwritten tail entries into a 128-sample head.
     - high
     - Tail and head at a boundary use the window and ramp of the following
       symbol. The scheduler sends W_next with each symbol, and the suffix
       capture stores that many samples.
     - ``numerology`` run, both directions with the widest windows
   * - DR-3
     - The three SRAMs are 702.83 + 416.64 + 236.80 = 1,356 um wide, against a
       partition edge of about 1,157 um.
     - high
     - Two rows. The input buffer and one single-port SRAM stand in the south
       row, and the other stands above the east end with a channel of at
       least 40 um. None is rotated.
     - floorplan check in CI (orientation, keep-outs, utilization), picture and
       global-route overflow of the first placed partition
   * - DR-4
     - All carriers are muted after the last symbol of a slot. The gates close
       with samples in flight, ``dac_data`` holds a DC value for the whole
       uplink slot, and the last tail is lost or added into the next burst.
     - high
     - A muted period is a symbol of zeros that still receives the pending
       tail. Gates close only after zeros have reached the ``out_`` and east
       registers, and the symbol after a mute has no tail.
     - ``mute`` run, every east sample against the model, ``dac_data`` zero
       while all carriers are muted
   * - DR-5
     - A register write, a ramp load or early IFFT samples reach a partition
       whose root gate is closed, and the logic never sees them.
     - high
     - The top raises ``clk_en`` for a pending configuration access and while
       its input stage holds a sample, and holds the sample until the clock
       runs.
     - ``idle`` run, accesses to every partition and early IFFT samples,
       nothing lost
   * - DR-6
     - I = Q = 30,000 at an NCO phase of 45 degrees gives a Q product of 42,426,
       which wraps to -23,110 in 16 bits.
     - high
     - Every stage that can grow rounds and saturates to 16 bits, with its
       scaling in the specification.
     - ``fullscale`` run, ``workload`` run
   * - DR-7
     - A late sample's port A write falls in the cycle of its port B read. The
       dual-port SRAM does not define that read, and its behavioural model
       hides it.
     - medium
     - The read slot reads only an entry written a cycle earlier. Otherwise it
       sends zero, sets UNDERFLOW and drops input until the next first flag.
     - ``underflow`` run, assertion on equal port addresses
   * - DR-8
     - The retiming flop of the gate enable is clocked about 1.5 ns (slow) and
       0.7 ns (fast) before the other port registers, beyond what sign-off
       allows a port register.
     - medium
     - The flop is listed as a timing offset with its reason, and the
       ``clk_en`` budget counts from the root arrival at both levels.
     - partition timing sign-off (clock check), flat timing over both levels
   * - DR-9
     - The grid fed the mixers from a trunk in a 30 um channel. A 12.5 um
       TopMetal1 bar over 1,066 um has 1.8 ohm and uses the top's whole drop at
       8.4 mA.
     - medium
     - The west and east taps sit at the rows' outer edges, where the TopMetal2
       straps are densest. Carrier 2's mixer is the worst load.
     - top IR sign-off, drop and current-density maps at 1.25 x power with the
       worst point named
   * - DR-10
     - A core reset falls after the core acted on a request but before the
       acknowledge crossed, so the access is lost or replayed. Separately,
       ``A_BIST_EN`` changes while functional slots still access the SRAMs.
     - medium
     - An access in flight at a core reset is carried out after the reset on
       the reset state, then acknowledged. A collar changes ``A_BIST_EN`` only
       after a cycle without access and allows none in the cycle after.
     - ``core_reset`` run, ``mbist`` run entered during traffic with the
       assertion on the SRAM enables
   * - R2-1
     - The IFFT has put 200 samples of symbol k + 1 in the buffer when k + 1 is
       muted. They stay, and at the unmute they pass the first-flag check and
       are sent 14 symbols late, with every later symbol late too.
     - high
     - The IFFT sends nothing for a muted symbol except one it had begun. At a
       muted symbol's first slot a first-flagged head entry is discarded with
       the rest of that symbol, credits are returned, and the clock runs until
       it is done.
     - ``mute`` run, a symbol already begun when the mute applies
   * - R2-2
     - A core reset with 56 of 256 credits left. If both sides assume 256
       credits the other 200 are lost, if the block sends 256 pulses the IFFT
       holds 312, and during reset the IFFT can still spend its credits.
     - high
     - ``ifft_ready`` is low during a core reset, the IFFT clears its credits
       and sends nothing while it is low, and the block returns exactly 256
       credits after the release.
     - ``core_reset`` run, credits counted after the reset
   * - R2-3
     - A muted carrier's closed gate stops its NCO and its sample-slot counter.
       At the unmute its phase is off by the offset times the closed time, not
       repeatably, and the slots can be a cycle off frame time.
     - high
     - The top keeps a free-running phase accumulator per carrier and sends
       each symbol's start phase, defined from frame time. The partition
       reloads its slot counter at every ``sym_start``.
     - ``mute`` run, carrier with nonzero FCW muted for many symbols, ``idle``
       run
   * - R2-4
     - At 30 kHz with W = 32, a write of 15 kHz with W = 128 late in a slot's
       last symbol finds the suffix already stored with 32 samples, so 96 stale
       tail entries enter the next head. A 30 kHz slot can also end in the
       middle of a 15 kHz slot.
     - high
     - The settings of a symbol are latched when the symbol before it starts,
       so a later write applies a symbol later. A numerology changes only at a
       subframe start and is deferred otherwise.
     - ``numerology`` run, late numerology write deferred
   * - R2-5
     - The partition's drop starts at its TopMetal1 straps and the top's ends
       there, so the current that runs along those straps to inner straps is
       counted at neither level. 10 mA through 0.65 ohm of strap drops 0.54%,
       so both levels at their limits give 2.5% in fact.
     - medium
     - A flat grid from the taps through the partitions' TopMetal1 to the cells
       is also analysed at 1.25 x power and held to 2% and to 70% of the
       current limits.
     - own check-flat-ir on the routed levels of r10: 0.42% drop (VSS) and
       35.0% of the current limit at 1.25 x power
   * - R2-6
     - With W = 0 and a full-scale last sample before a mute, the flush counted
       only the halfbands' group delay, so the gates close before the filters'
       response ends and an old sample in halfband 1 enters the next burst.
     - high
     - The partition stays active for 160 cycles after its last nonzero window
       output, which covers the full response (at most 73 cycles at 31 taps),
       so ``out_data`` is zero before the gate closes.
     - ``mute`` run with W = 0


2 Combiner clip status of release 1.1
=====================================

The plan of the CLIP register was reviewed against the requirements and the
release 1.0 design, and the four faults in the following table were found and
fixed before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - ``dac_data`` takes a clipped sample at edge 10,000, and a detect
       registered after it reaches CLIP only at edge 10,001. A clear carried
       out at 10,001 then leaves COUNT at 1 where the rule gives 0, and a read
       at 10,001 returns one count too few.
     - medium
     - CLIP takes the combiner's unregistered saturation compare, ANDed with
       the enable that the combiner's gate passes for that edge.
     - RTL assertion in ``wola_clip_status`` that COUNT moves exactly at the
       edge of a counted clip, active in every run of the patched top
       testbench. A scratch copy with the detect registered one edge late
       fails it in the ``fullscale``, ``core_reset``, ``reg_reset`` and
       ``mbist`` runs. The CLIP reads at the port cannot see a lag of one edge.
   * - ECO-2
     - A register access is carried out at one edge of a window of about 120
       core cycles, and ``reg_ack`` places that edge only to within about
       six. The port cannot aim a clear at a clip, and both priorities give
       the same range of COUNT.
     - medium
     - The clip wins, so the flag stays set and COUNT ends at 1. The
       testbench accepts the range of COUNT that the clearing write's window
       allows, and an RTL assertion checks the outcome at every edge where a
       counted clip and a clear meet.
     - ``fullscale`` run (a clear during carrier 3's continuous clip, with a
       ranged read of COUNT), the RTL assertion and the testbench's CLIP
       monitor. The monitor checks CLIP after every edge where a counted clip
       meets a clear, and fails ``fullscale`` unless such an edge occurs for
       CLIP_I, CLIP_Q and COUNT. In r13 one edge (35,753) met all three, and a
       scratch copy in which the clear wins failed the monitor with the
       assertions left out, in Verilator and in the simulator of ``make
       sim``. The monitor runs in ``sim-verilator-eco`` (CI and the own
       checks) only. The mutant check simulates a flat netlist without
       internal names or assertions, so a mutant that inverts the priority
       would still survive it. None was drawn.
   * - ECO-3
     - The combiner's clock runs through memory BIST, so samples in flight
       after ``mbist_en`` rises reach it, and saturated ones count.
     - low
     - CLIP is not specified from the edge that samples ``mbist_en`` = 1 until
       the next core reset.
     - ``mbist`` run (CLIP read before BIST, read without a check during BIST
       and read as 0 after the core reset that follows it), interface
       description, section 11
   * - ECO-4
     - 18 CLIP flops on the free-running clock would take about 0.08 mW at
       idle, 0.08 points of the idle figure.
     - low
     - CLIP has a clock gate of its own on the free-running clock, enabled by
       a counted clip or a clearing write.
     - own idle power check on the ECO top (see the run record of the release
       1.1 change), ``fullscale`` run, where a clear acts while every carrier
       is muted and the combiner's clock is stopped


3 Power recovery in the partition of release 1.2
================================================

The plan to put the partition's slot-rate and symbol-rate registers on clock
gates of their own was reviewed against the requirements, the release 1.0
RTL, constraints and flow hooks, and the release records. The four faults in
the following table were found and fixed in the plan before the patch was
written. Gating at the root gate's opening and closing edges, the enables'
gating margin, scan shift, resets, memory BIST, mute and numerology changes
and the abstract gave no failing case.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - The window's six SRAM enables are set for one cycle and clear on the
       next edge, ``ramp_address`` loads in slot 2 and in slot 0 with a
       pending configuration, and ``tail_address`` in slot 2 and in slot 3
       with a pending suffix. On a slot-2 gate the tail read enables stay high
       for four cycles, the slot-3 suffix write is never issued, a RAMP write
       is acknowledged but not written, and a held memory enable can fall on
       the edge where BIST takes the SRAM.
     - high
     - The 38 SRAM port registers stay on the root gate. The groups and their
       full load conditions are those of specification section 8.5.
     - The locked partition and top testbenches on the patched RTL in both
       simulators (boundaries with stored tails, RAMP loads, BIST entry
       during traffic), and the gate-level comparison of the release 1.0 and
       release 1.2 partition netlists, every output at every edge, on every
       partition case and on the top testbench's runs
   * - LP-2
     - The clock pin of ``sg13g2_sdfrbpq_1`` takes about 0.021 pJ a cycle with
       its data held, 2.6 uW of a flop's 6.5 uW at 122.88 MHz. Gated flops
       that still load once a sample save about 1.06 mW, not 2.3 mW, and the
       first estimate counted the gated leaf buffers twice. The partition
       would have missed a 21.3 mW goal.
     - high
     - The estimate is based per flop on the clock pin's share, the NCO's
       and the input's symbol-rate registers join the groups, leaf buffers
       count once, and the targets are 22.5 mW for the partition and
       110.0 mW for the top.
     - The sign-off power check on both levels, with the power by group and
       by gate (flops behind each gate, share of edges passed) before and
       after in the run record
   * - LP-3
     - ``sg13g2_slgcp_1`` takes 0.26 to 0.36 ns from CLK to GCLK at the slow
       corner and 0.12 to 0.17 ns at the fast one. A gate nested under the
       root gate either moves the port registers' clock far outside the 50 ps
       window, so that hold into the partition from the frozen top can fail,
       or leaves free-to-gated paths such as ``window_data`` into the delay
       line short of hold at the fast corner by about that skew.
     - high
     - The group gates sit beside the root gate, each enabled by the retimed
       enable ANDed with its load condition, so every sink is one gate from
       the pin. The skew between gated and free sinks is read on the built
       tree against the budget of specification section 8.5 before repair,
       and the hooks that expected one gate on ``clk`` find every gate.
     - The clock arrival report by gate on the tree as built, the sign-off
       clocks and slack checks at every corner, the port registers' arrival
       against release 1.0's, and flat timing over both levels with the
       frozen top
   * - LP-4
     - The window's product stage and the sample controls take inputs that
       change only at their own load edges, so an extra load rewrites the
       same value. A mutant that holds either enable at 1 changes no pin, and
       no testbench can catch it.
     - low
     - Such a mutant is argued as equivalent (specification section 8.5),
       and the mutant checks run on the patched RTL before layout.
     - The partition's and the top's mutant checks on the patched RTL, in CI.
       The top's draw holds the sample controls' enable at 1 (survivor 90,
       argued as equivalent), and no product-stage mutant was drawn.


4 Timing hand-off between the levels in release 1.2.1
=====================================================

The way the top's sign-off reads the partitions and the way the partition's
port budgets are judged against the top were reviewed against release 1.2's
hand-off, its constraints and the records of r18 and r19. The three findings
in the following table shaped release 1.2.1. None changes a cell or a wire
of either level.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HO-1
     - A check of the partition's budgets against the top's delivery finds
       no arrival at a pin that the top's mode holds constant (``scan_mode``
       and ``scan_en`` in every mode, ``scan_in`` outside shift). Failing
       those pins would fail every run, and skipping every pin without an
       arrival would also pass a pin that the top leaves unconnected or
       unconstrained.
     - medium
     - A pin whose cells behind it are all constant in the flat timing is
       reported as held and passes. A side that neither level times, or an
       input that the top does not time, fails. A side that only one level
       declares unchecked passes when the pin's other side is timed.
     - ``make check-port-budgets`` (6 pins held in ``func`` and ``mbist``,
       2 in shift, r20) and ``make check-port-budgets-fail``
   * - HO-2
     - The top's sign-off takes one Liberty view of the partition per corner
       for all three modes. The flow's views hold ``scan_mode`` at 0, so
       they give the top's shift mode the synchronizer's ``rst_n`` arc,
       2.33 ns shorter at the slow corner than the bypass that shift uses,
       and they come from the flow's extraction, up to 59.4 ps from the
       partition's sign-off parasitics.
     - high
     - Views for the top's sign-off are written from the partition's
       sign-off run in a view mode that leaves ``scan_en`` free and holds
       ``scan_mode`` at 1, so each arc is the worse of the modes'. ``rst_n``
       then holds shift's arc, pessimistic in ``func`` and ``mbist``, whose
       reset path the flat timing check times.
     - The top's sign-off in r20 on these views, ``make
       handoff-liberty-signoff-views`` (-1.23 to +0.39 ps at the slow
       corner) and its ``-fail`` target, and the arc comparison with the
       ``func`` and ``shift`` views in runs/r20_release_1_2_1.rst
   * - HO-3
     - r18 read the top's ``rst_n`` in shift mode at 5.113 ns behind the
       partition's own port buffer and set it against the partition's 4.0 ns
       of input delay. That time counts from the top's clock source and
       includes the partition's buffer, where the budget counts from the
       partition's clock pin and ends at the pin. Outside shift the
       partition's ``rst_n`` is not the top's port at all but the output of
       the top's reset synchronizer, a path from a top register with its own
       late and early arrival.
     - medium
     - The arrival is read at the first cell behind the pin and moved into
       the partition's frame by the top's clock arrival at the partition's
       clock cell, in each mode: from the top's port through its bypass in
       shift mode, and from ``u_core_reset``'s register in ``func`` and
       ``mbist``.
     - ``make check-port-budgets``: ``rst_n`` arrives at 3.501 ns in shift
       mode and 3.270 ns in ``func`` and ``mbist`` at the slow corner,
       within 4.0 ns (r20)


5 Spare cells of release 1.3
============================

The plan to add groups of spare cells to release 1.2's routed partition and
top was reviewed against the requirements, the architecture and the
repository's make files, sign-off configurations, flow hooks, own checks and
release records, with site and fill figures computed from the kit's LEF and
Liberty. The five faults in the following table were found, and each was
fixed in the plan. The top's distance bound and density, utilization, power
and idle with clocked spares, tie capacitance, byte-equal rebuilds of releases
1.0 to 1.2, and the four-state, BIST, drop and hand-off checks gave no failing
case.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC-1
     - With ``CLK`` on a tie-low cell, the timer's ``check_setup`` lists the
       spare flop's clock pin as an unclocked register pin, also with a case
       analysis of 0 on the pin, as a one-flop netlist with the kit's slow
       Liberty shows. Sign-off's ``constrained`` check needs a clean
       ``check_setup``, so every spare flop of both levels fails it in every
       mode, and neither level can pass at ``--release``.
     - high
     - Each spare flop's ``CLK`` is on the nearest leaf net of the tree with
       room under the fanout limit of 8, behind the root gate in the
       partition, and its other inputs are tied low with ``RESET_B`` held
       low. The spare flops stand under the frozen check's exceptions by name
       as the trees' only new sinks, and the power counts their clock pins
       (specification, section 13.3).
     - The one-group trial of the partition, signed off with ``--only
       constrained,clocks,slack,electrical,frozen``, passed all five checks
       with 17 cells added, 5 nets rerouted and worst slacks of +0.261 ns
       setup and +0.087 ns hold, and the top's trial did so with +0.187 and
       +0.103 ns (r21). The sign-off of ``wola_carrier_sp`` and
       ``wola_top_sp`` at ``--release`` (r21, constrained and clocks passed)
       and the clocks item of ``make check-spares``, which also found the
       leaves that clock an SRAM or a clock gate and led to the rule that a
       spare flop takes only a leaf of flops
   * - SC-2
     - Outside the SRAM keep-outs the partition's cells fill about 41% of the
       core, so a 20 x 20 um box holds about 150 to 240 um2 of fill against a
       group's 272 um2, and each flop needs an unbroken run of 16.8 um. With
       every start cell locked the legalizer fails or groups spill into each
       other. A stock fill removal also deletes every unlocked spacer-class
       cell, the partition's decaps among them, and the fill step puts back
       only fill cells.
     - high
     - Boxes of 30.24 x 30.24 um, chosen from a map of release 1.2's fill,
       each cell placed on fill alone. Only the fill cells that a spare covers
       are taken out, by master name, and no decap is removed.
     - The groups and start items of ``make check-spares`` (every group
       complete inside its box, fill taken out only inside its box, the decap
       count of release 1.2, 4,628 in the partition), ``make
       check-spares-fail``, and the frozen check's ``cells_removed`` of 0 at
       both levels (r21)
   * - SC-3
     - The core is narrower than the two lower SRAMs and the channel, so the
       ramp table sits in the south-east corner with the tail buffer above
       it. The ramp table's capture registers at about (1,140, 136) um lie at
       least 193 um from any site outside the SRAMs, their halos and the
       channel, and a bound of 150 um fails on every build.
     - high
     - A group sits in the channel's east end between the halos where its
       rows have free sites. Otherwise the cells east of x = 1,050 um take a
       bound of 200 um, written with its reason. The channel had the sites,
       so the bound is 150 um everywhere (specification, section 13.5).
     - The distance item of ``make check-spares`` on the partition in r21:
       every one of 19,295 logic cells within 150 um, the worst
       ``hold4563`` at 149.7 um
   * - SC-4
     - The router also moves neighbours and clock trunks in an incremental
       route, whatever their wire type (release 1.1's ECO routed 649 nets
       again). The port budgets keep +0.019 ns of setup (``bist_fail[1]``)
       and +0.008 ns of hold (``sym_start``), and the partition's constraints
       are shared with releases 1.0 to 1.2.1, so a moved clock leaf at either
       end of a budget cannot be absorbed by a budget change.
     - medium
     - Every existing net is held as special wiring in a session from DEF,
       and only the tie nets and the leaves that take a spare flop are routed
       and spliced in. No spare flop hangs on a leaf at either end of a
       budget kept by less than 50 ps, and the budget check runs on the first
       trial.
     - The frozen check's ``nets_rerouted`` of 150 and 208, which count the
       new tie nets with the leaves, so no held net changed (r21). The port
       budget check on the trial top (+0.016 ns setup, +0.007 ns hold) and on
       release 1.3's top (+0.014 and +0.007 ns, r21), where the spares' load
       on shared branches of the partition's tree takes 5 ps and 1 ps
   * - SC-5
     - A group has 30 inputs to tie low once the flops' clocks hang on the
       tree. The tie pins have no fanout limit of their own, so the Liberty's
       default of 8 applies, and one tie-low cell a group fails the
       electrical check. The first count of 15 cells and 250 um2 a group, and
       the cell and area counts built on it, were wrong.
     - low
     - Four tie-low cells a group with eight loads at most each, which makes
       18 cells and 272.16 um2 a group.
     - The electrical check on both levels, fanout at most 8 (both trials and
       r21), the ties item of ``make check-spares``, and the frozen
       check's ``cells_added`` goals of 510 and 714, 17 cells a group, since
       the check does not count the open tie-high cell
