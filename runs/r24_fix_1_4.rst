r24 release 1.4: the corrections laid out on release 1.3's top
==============================================================

r24 is the development of release 1.4 in one build folder: release 1.3
rebuilt as the start, the corrected copy and its tests, the layout stage on
release 1.3's routed top, and the ``--record`` runs of both levels. The
release run of the change is r25 (runs/r25_release_1_4.rst), and r26 is the
release run of a second layout that was not kept. Every sign-off run used
signoff 1.6d.

Start
-----

The machine had been replaced and the build folder was empty. ``make -j4
signoff THREADS=8`` at commit 75ee241 rebuilt release 1.3 from 04:42 to
05:24 UTC with exit 0. Both levels ended in SIGNOFF PASS at the release bars
(31 and 32 checks), every own check passed with r21's figures, and every DEF
was byte for byte equal to r21's (45d234be, e7a0c06b, 5ba04a2b, 5319642c,
5ba04a2b, 6dfcb4f0, c984be76).

Corrections and tests
---------------------

fix/rtl.patch holds the corrections on top of eco/ and lp/. The register
bridge sends ``cfg_valid`` only when ``partition_running`` and the target's
``clk_en`` are both 1, and its port registers of ``reg_write``, ``reg_addr``
and ``reg_wdata`` have no reset and load only at an edge that samples a new
request. The partition's discard check ends at the first edge of
``memory_block``. The top gains an assertion that every ``cfg_valid`` pulse
meets a partition edge.

Every transfer into and out of a partition was read against the rule of
specification 8.1. Only ``cfg_valid`` was sent into a possibly missing edge.
``sym_start`` and the other symbol fields are loaded inside the boundary
window, about 16 cycles after ``clk_en`` rises, the BIST bus at least three
edges after ``mbist_request`` raises ``clk_en``, and the sample inputs are
combinational behind ``partition_running``. The returns (``cfg_ack``,
``in_credit``) are qualified by ``partition_clocked``. Every other assertion
of both levels was read for BIST entered during traffic and holds there:
the collar's BIST_EN rule, the two-port conflict check and the first entry
count of the input buffer, the FIFO bound of the input stage, the symbol
scheduler's half boundary check and the two CLIP checks. The first entry
count was argued for an IFFT that stops at BIST entry, as the tests do, and
not for one that goes on sending.

The corrected partition synthesizes to release 1.2's netlist byte for byte
(``make check-fx-carrier-netlist``), so the partition keeps release 1.3's
layout and views. The corrected top synthesizes to 18,965 cells.

The tests are in fix/bench.patch (an acknowledge bound of 1 us on every
register access) and in the cases that fix/gen_cases.py writes for
``reg_reset`` and ``mbist`` (specification, section 14.2). ``make
check-fx-tests-fail`` runs both on release 1.3's RTL with the patched bench:

::

   BENCH FAIL register access to 403 raised at cycle 27302 not acknowledged within 1 us of the reg_clk edge that sampled reg_req
   ERROR: build/lp/rtl/wola_carrier_input.sv:402: [ProcAssertFail] concurrent assertion failed
   PASS check-fx-tests-fail: both tests fail on release 1.3's RTL

Every other run passes on release 1.3's RTL, and all 12 top runs and 12
partition runs pass on the corrected copy. The top's bench took about 20 s
in Verilator. In scratch copies of the bench with the ``reg_clk`` phase as an
argument, the boundary-window reads alone hung release 1.3 at all 20 phases
from 0 to 47.5 ns, and the reads during the begun muted symbol alone at all
21 phases tried, while the corrected copy passed at each. In the official
run the first part hangs release 1.3, so the second part never runs there.
Neither part polls with 0 to 3 idle cycles between accesses as a random host
would. The first aims one read a timing and the second polls about four
``reg_clk`` cycles apart with the IFFT at half the sample rate, because at the
full rate and 12 reads it hung release 1.3 at only 8 of 11 phases.

Change list
-----------

``make fx-change`` derives the change from release 1.3's routed netlist and
the corrected synthesis (build/wola_top_fx/change.txt):

::

   renamed registers       : 45
   new registers and gates : 0
   changed frozen pins     : 95
   endpoints kept, one gate added: 0
   copied or added cells   : 125
   reused frozen nets      : 115
   rewired frozen pins     : 95
   simulated mismatches    : 0 of 8587 register and block inputs
   proved equal by SAT     : 95 changed register and block inputs
   frozen cells left unread: 8

The 95 changed pins are the D and RESET_B inputs of the 45 port registers
and the D inputs of ``cfg_valid[3:0]`` and ``state[0]``. The port registers
keep their cells and places and take the corrected synthesis's names
(``$_DFFE_PP_`` for ``$_DFF_PP0_``). The eight unread cells, five gates of the
old forward condition and three buffers of the port registers' reset tree,
are taken out.

Layout stage
------------

flow/wola_top_fx/eco.tcl runs on release 1.3's final database in about two
minutes at four threads. It placed 15 taps on frozen nets that the new
logic reads far from their drivers, past the fanout limit or with little
setup slack (the change list reuses 115 frozen nets by value, among them
logic of the partition enables beside the partitions' edges), and split the
new tie-high cell into six. Repair added 9
buffers and 28 hold buffers on new nets. Legalization moved only new cells.
The stage routed 176 new nets and 151 frozen nets whose pins changed, with no
violation left after the sixth pass and no antenna violation.

The first whole sign-off failed ``grid`` (525,894 supply pins of fill on no
net) and ``ir`` (139 new cells without supply), since the spare stage's
database carries no global connection rules. The stage now sets the VDD and
VSS rules before ``global_connect``, and the layout was made again (DEF
sha256 08f3e59d...).

Sign-off
--------

``signoff run ... --record`` on both levels in this build wrote their rows of
runs/signoff.csv (commit 8558a8f):

::

   SIGNOFF PASS wola_carrier_fx: 30 passed; not applicable: rebuilt, levels, faults, record
   FAIL  goals        8 of 9 items passed, 0 s
           fail cells_removed: 53 (at most 8)
   SIGNOFF FAIL wola_top_fx (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

The frozen check counts each renamed port register as one cell removed and
one added, so it counts 53 removed (45 and 8) and 221 added (45 and 176). The
goals now follow that count. Every other check of the top passed. Its main
figures against release 1.3 (r21) are given in the following table.

===============================  ====================  ====================
Figure                           Release 1.3 (r21)     r24
===============================  ====================  ====================
Top setup / hold                 +0.166 / +0.103 ns    +0.182 / +0.121 ns
Top power, typical               105.86 mW             105.86 mW
Clock slew, typical              148.4 ps              148.4 ps
Cells added / removed            714 / 0               221 / 53
Nets rerouted                    208                   445
Mutants caught, all / control    28 / 18               28 / 18
===============================  ====================  ====================

The worst hold path was ``reg_wdata[2]`` into its port register (+0.103 ns);
the port registers now have a load mux ahead of them, and the worst is
``reg_req`` into ``port_req`` (+0.126 ns in ``func``). The worst setup path
stays the bridge's register file into ``core_rdata``. The four surviving
mutants are release 1.3's four. The crossing check passed with the new
reason for the qualified crossing. It checks the crossings' structure, and
the stability of the port registers while the synchronized request is 1
rests on the load rule and the argument of interface 4.2, not on a check.

Cells beside their registers
----------------------------

After the release run r25, a second layout was tried. r25 found the top's
slow-corner Liberty views 12.70 ps below the netlist's hold slack at
``reg_wdata[31]``, beyond the hand-off's 10 ps, at 24 register port inputs. The change list had placed each port
register's load mux among its inputs, and the path from ``hold9744`` through
the mux to the register's D pin carried 28 fF and 26 fF of wire at 0.15 ns
slews. The trial stage moved every new cell that feeds a register's D pin
alone, and the new cells that feed only those, to the register before
legalization (96 cells, commit 74da383). The hold margin of 0.25 ns, which
release 1.1's CLIP paths needed, then put 45 hold buffers on the port
registers' inputs, and 0.1 ns put none. The layout was made again (DEF sha256 62c443ad...).

A trial sign-off of the new layout (constrained, clocks, slack, electrical,
frozen, crossings, parasitics) passed, and the top's ``func`` view at the
slow corner, written and read back from that run's layout and parasitics,
read -7.92 to +1.33 ps, with ``scan_out[13]`` at the low end as in r12. The
top was then recorded again:

::

   SIGNOFF PASS wola_top_fx: 31 passed; not applicable: rebuilt, faults, record

=============================  ====================  ====================
Figure                         First layout          Second layout
=============================  ====================  ====================
Top setup / hold               +0.182 / +0.121 ns    +0.181 / +0.120 ns
Cells added / removed          221 / 53              197 / 53
Nets rerouted                  445                   412
Wire length                    2,609,070 um          2,601,980 um
=============================  ====================  ====================

The stage's repair reports a driver over the fanout limit
(``scan_enable_tree_15504``) and reset nets exposed to switching neighbours
(``reset_tree__16441__root6493``). Both are frozen nets that repair may not
touch here, and release 1.1's ECO stage reports the same.

The second layout's release run r26 (runs/r26_release_1_4.rst) then failed
the own port budget check at ``cfg_wdata[2]`` by 3 ps. Release 1.4 kept the
first layout, and commit 4220074 reverts the trial stage and its record rows,
so runs/signoff.csv holds the first layout's figures.

Not run in r24: the extra DRC rules on the top, which its sign-off leaves
out above 10,000 cells.
