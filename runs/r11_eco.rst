r11 Clip status ECO on the routed release 1.0 top
=================================================

r11 is the development of the clip status change (CLIP, top address 0x003)
as an ECO on the routed top of release 1.0, and its first whole sign-off,
the ``--record`` run that wrote the ECO top's row of runs/signoff.csv. The
release run of the change is r12 (runs/r12_release.rst).

The frozen top was rebuilt first. ``make route-top carrier-views`` on the
development checkout, at the layouts' fixed four threads and ``THREADS=8``,
gave final DEFs byte for byte those of r10 (partition sha256 45d234be...,
top e7a0c06b...). The ECO starts from that database.

Change list
-----------

scripts/eco/derive_change.py pairs the registers, clock gates, partitions and
ports of the frozen routed netlist and the resynthesized patched top by name.
It simulates both from the same random register values (131,072 patterns)
and takes as changed every register or partition input whose value differs
or that reads a new register. The logic of a changed input is copied from the
patched netlist down to nets that the frozen netlist has with the same
values. Where the frozen logic of an endpoint can stay whole with one gate
added, that is done instead. Every changed input is then proved equal by
yosys's SAT solver on the logic cones of both netlists, and a gate that
fails its proof is refuted and the next one tried. The report
(build/wola_top_eco/change.txt) reads:

::

   new registers and gates : 19
   changed frozen pins     : 18
   endpoints kept, one gate added: 18
   copied or added cells   : 151
   reused frozen nets      : 86
   rewired frozen pins     : 18
   simulated mismatches    : 0 of 8587 register and block inputs
   proved equal by SAT     : 75 changed register and block inputs
   frozen cells left unread: 0

The 19 new registers and gates are CLIP's 18 flops and its clock gate. The 18
changed pins are the D inputs of ``core_rdata`` bits 0, 1 and 16 to 31 in the
register bridge. Each keeps its frozen read mux and gains one AND gate at a
point of that mux that only it reads, so no frozen cell is left without a
load.

Layout stage
------------

flow/wola_top_eco/eco.tcl runs on the frozen ``6_final.odb`` in a work
folder of its own. Every frozen cell is locked while the new cells are
legalized, and repair runs with every frozen cell and net under dont_touch.
Its steps are the change list, the scan stitch (scan.tcl), the clock of the
CLIP flops (clip_clock.tcl), the taps and planned repeaters (read_path.tcl),
legalization, repair of the new cells, incremental global and detailed
routing of the nets whose pins changed, antenna check and fill. The flow's
final report and GDS merge follow.

* CLIP stands at the north end of the combiner in the east band, beside
  ``u_combiner.product_i[1][26]`` (about x = 2,514, y = 1,716 um). Its 18
  bits run north along the band and west along the north band to the
  bridge's read mux (about x = 1,160, y = 1,964 um), 1.6 mm, with a repeater
  every 600 um and a delay cell as the last one, because the bridge's clock
  arrives about 0.6 ns after CLIP's at the fast corner. The clear bits run
  the other way. The detect reads the combiner's sum registers 600 um south.
* The CLIP gate hangs on ``clknet_leaf_5_clk``, the nearest leaf of the
  free-running clock's tree with room under the fanout limit, and drives
  three buffers of six flops each.
* A frozen net that new cells read gets a buffer of its own beside its
  driver when the new loads are far, would pass the fanout limit, or the net
  has less than 2.5 ns of setup slack on the frozen top's extracted wires.
* The 18 flops join chain 18 after ``u_combiner.product_i[1][26]``, which
  grows from 629 to 647 flops.

The stage (build/wola_top_eco/eco.log) placed 42 taps and 47 repeaters, and
routed 265 new nets and 106 frozen nets whose pins changed. Legalization
moved no new cell more than 42.4 um from its planned place.

Trials
------

The trials were judged by ``signoff run --only slack,electrical,frozen`` on
the layout (about 5 minutes each), and the layout stage is repeatable: the
make build and the last trial gave the same DEF (sha256 5ba04a2b...). The
following table gives each trial, its change and what it showed.

===  ==========================================  ==========  ========  ======================================
No.  Change                                      Setup, ns   Hold, ns  Finding
===  ==========================================  ==========  ========  ======================================
1    CLIP beside the sum registers (y = 1,137),  -4.295      -0.245    frozen decode nets carried 535 fF to
     change list placed by endpoint, no taps                           the far CLIP logic, 6.5 ns slew
2    logic placed where its inputs are, taps on  +0.0005     +0.018    new near loads on the bridge's state
     far or crowded nets, repeaters, repair on                         decode cost a frozen path 0.74 ns;
     new cells                                                         CLIP clocked 0.6 ns before the bridge
3    taps on every read net, delay cell towards  +0.165      +0.103    passed these checks, but the whole run
     the bridge                                                        failed equivalence (below)
4    change list proved by SAT                   +0.191      +0.103    slew 2.513 ns (limit 2.507) on a
                                                                       frozen east-band net moved by the
                                                                       new wires beside it
5    CLIP at the north end of the band, its      +0.053      +0.103    the gate's clock came from a trunk of
     gate on a buffer of its own                                       the tree, and the register file
                                                                       launched 49 ps later
6    the gate on the nearest clock leaf with     +0.040      +0.103    taps on every read net crowded the
     room                                                              bridge: the read mux path to
                                                                       ``core_rdata[2]`` lost 0.19 ns
7    taps only on far or crowded nets            +0.018      +0.103    ``core_rdata[2]`` back to +0.234, but
                                                                       the state decode's new loads cost the
                                                                       path to ``gain[54]``
8    taps also on nets with under 1.5 ns of      +0.044      +0.103    the session's slack reads about
     setup slack                                                       0.5 ns above sign-off's
9    taps on nets with under 2.5 ns              +0.187      +0.103    kept
===  ==========================================  ==========  ========  ======================================

The whole sign-off of trial 3 failed four ways, each fixed before trial 4:

* equiv and rtl: ``core_rdata[17]``, ``[20]`` and ``[25]`` differed from the
  patched RTL. Their added gates had matched in random simulation, but a read
  of CLIP reaches the bridge in about one pattern in 65,536, so the patterns
  held almost no case that tells them apart. The change list is now proved
  by SAT before it is written.
* parasitics: 46 new nets had partial parasitics. The new flops had been
  created with unescaped brackets in their names, so the DEF and the SPEF
  named them as bus bits. They are now escaped as the database holds
  registers read from Verilog.
* drc and levels: the partition's sign-off in the development build had
  judged an earlier stream of its GDS, which carries its date, so the top's
  DRC checked inside the partitions and met the SRAMs' own off-grid pin
  shapes. The partition's run was repeated on the current GDS.
* power and ir: the bench's runs carry the copy's cases in their names, and
  the power workload is now ``test=workload,cases=cases``.

Record run
----------

``signoff run signoff/wola_top_eco.toml --record`` on the development build
(build/signoff/wola_top_eco, 8 cores) ended as follows:

::

   PASS  equiv        6 of 6 items passed, 145 s
   PASS  electrical   28 of 28 items passed, 366 s
   PASS  slack        69 of 69 items passed, 372 s
   PASS  frozen       4 of 4 items passed, 393 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  power        4 of 4 items passed, 678 s
   PASS  ir           2 of 2 items passed, 901 s
   PASS  rtl          7 of 7 items passed, 934 s
   PASS  lvs          10 of 10 items passed, 1271 s
   PASS  mutants      2 of 2 items passed, 1373 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wola_top_eco: 31 passed; not applicable: rebuilt, faults,
   record

The frozen check compared the layout with the frozen top's DEF: placement,
pins, pin order and outline unchanged, 265 cells added, none moved, removed
or resized, and 649 nets routed again. Setup slack is +0.187 ns (slow,
func and mbist) and hold +0.103 ns (fast), against r10's +0.233 and +0.103.
Power over the workload window is 119.81 mW (r10 119.76 mW), and the drop
2.30 mV (0.19%), as in r10.

The worst paths into and out of CLIP (``make clip-paths``, on the run's
netlist and parasitics) are given in the following table.

===========  ==============  =============  ===============================================
Path         Setup, slow     Hold, fast     Worst endpoints
===========  ==============  =============  ===============================================
Read path    +2.890 ns       +0.731 ns      ``flag_q`` to ``core_rdata[1]`` (setup),
                                            ``count[11]`` to ``core_rdata[27]`` (hold)
Clear path   +1.269 ns       +1.293 ns      ``command_addr`` to ``count[0]``, ``flag_i``
Detect       +1.140 ns       +0.290 ns      ``scaled_i[17]`` to ``count[14]`` (setup),
                                            ``combiner_enable`` to ``flag_i`` (hold)
===========  ==============  =============  ===============================================

The read path's hold was +0.018 ns in trial 2, with CLIP beside the sum
registers, 2.2 mm of wire and buffers for repeaters.

The top's worst setup path is still the frozen read mux path from
``gain[34]`` to ``core_rdata[2]``, +0.187 ns against r10's +0.233 ns. The
new wires near the bridge moved some of its neighbours' routes, and the
router took up about 650 frozen nets in all.

Not run or left open
--------------------

* A mutant of CLIP that inverts the clip-wins priority would survive the
  mutant check, which runs without the RTL's assertions; none was drawn.
* The change list's search for one added gate repeats the whole derivation
  after each refuted gate, 2.4 minutes in all.
