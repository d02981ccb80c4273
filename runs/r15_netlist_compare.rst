r15 Gate-level comparison of two partition netlists
====================================================

Release 1.2 adds clock gates inside ``wola_carrier`` to save power, and its
pins must stay cycle for cycle those of release 1.0 for every input.
``make compare`` runs two netlists of the partition side by side under the
partition testbench and compares every output at every edge. The reference
netlist's outputs drive the testbench, so the testbench's own checks judge the
reference and the comparison judges the candidate against it. No netlist of
release 1.2 exists yet, so r15 built the comparison and ran it on the
netlists of release 1.0.

Comparison
----------

tests/compare/run.py copies both netlists into the work folder and renames
every module that each defines to ``NAME_reference`` or ``NAME_candidate``,
so that hierarchical netlists cannot clash either. It stops when a netlist
defines a module that a kit model or the surrounding RTL also defines, or when
the top's pins differ in name, direction or width from those of
``rtl/wola_carrier.sv``. The wrapper tests/compare/wola_carrier_compare.sv is
a module named ``wola_carrier`` with exactly the partition's pins. It drives
both copies from the same inputs and passes the reference's outputs to the
testbench, which runs unchanged.

The outputs are compared three times in every cycle of ``clk``. The first
point is one sixteenth of a period after the rising edge, where the testbench
reads them. The second is seven sixteenths after it, once the inputs driven
at one eighth and a reset asserted or released at three eighths have settled.
The third is fifteen sixteenths after it, after the falling edge. Bits are
compared in four states. At the first point with a difference every differing
pin is printed with the time, the edge, the point and both values, and the
run stops with an error.

The rules per pin are given in the following table. An unknown bit against an
unknown bit counts as equal, and a known bit against a different known bit is
always a difference.

======================  ===========================  ====================================
Pin                     Compared                     Unknown against known
======================  ===========================  ====================================
``cfg_rdata``           at every point               accepted while ``cfg_ack`` is 0 in
                                                     both, since the data is valid only
                                                     with ``cfg_ack`` (interface
                                                     description, section 8)
``scan_out``            while ``scan_en`` is 1, or   a difference after the first
                        at every point with          assertion of ``rst_n``
                        ``+compare_scan_out``
Every other output      at every point               a difference after the first
                                                     assertion of ``rst_n``
======================  ===========================  ====================================

Before the first assertion of ``rst_n`` no output has a specified value, so
an unknown bit is accepted there on every pin. ``scan_out`` carries the last
flop of each chain, and the chain order is set by the stitching after
placement (specification, section 11), so a netlist with gates added can
differ there in functional mode. Each test prints how many pin
values needed the unknown rule. In every passing run of r15 that count was 0.

The targets are given in the following table. ``THREADS`` tests run at once,
each on one thread of the simulator (tools/README.rst), four-state from
unknown state on the kit's cell and SRAM models without delays, as the other
own netlist checks run.

=================  =======================================================
Target             Run
=================  =======================================================
``compare``        ``COMPARE_REFERENCE`` against ``COMPARE_CANDIDATE`` on
                   the 12 tests of the partition testbench
``compare-top``    the same netlists under the top's testbench, with the
                   top's RTL around all four partitions, on its 12 tests
``compare-fail``   ``COMPARE_REFERENCE`` against a copy with one gate
                   changed, which must fail
=================  =======================================================

The variables are given in the following table.

=====================  ==========================  ==========================================
Variable               Default                     Use
=====================  ==========================  ==========================================
``COMPARE_REFERENCE``  build/wola_carrier/final.v  netlist whose outputs the testbench judges
``COMPARE_CANDIDATE``  none, must be given         netlist compared with it
``COMPARE_TESTS``      every test of the bench     plusargs entries to run
``COMPARE_PLUSARGS``   none                        more plusargs, such as
                                                   ``+compare_scan_out``
``COMPARE_READS``      bit 9 of the window's       pattern of the net read by the gate
                       ``difference_q``            that ``compare-fail`` changes
``COMPARE_WORK``       build/compare               copies, file list and one log per test
``COMPARE_TIMEOUT``    900                         seconds for each test
=====================  ==========================  ==========================================

Release 1.2 is compared with ``make compare compare-top THREADS=4
COMPARE_REFERENCE=<release 1.0 final.v> COMPARE_CANDIDATE=<release 1.2
final.v>``.

Netlists
--------

The runs used the final and synthesized netlists of release 1.0's partition.
The final DEF is byte for byte that of r10 and r12. The files are given in
the following table.

=========================  ======================  =========================================
Netlist                    Cells                   sha256
=========================  ======================  =========================================
final.v                    with scan, clock tree,  126b8d03753b7afa1861a74340deed6d53965e90d
                           hold buffers            714cfe5ba9003f05af41c2c
synth/synth.v              no scan flops,          806bd4ead9d1dc7e0d9b79d7f142d4e6c55782b6
                           ``scan_out`` at 0       8fdfb7d97047743e4a717cda
final.def (not simulated)  -                       45d234be2c0c512a799c0780d2bb8d0eb68ce3aa4
                                                   5e1a37ab09372ced54dc101
=========================  ======================  =========================================

Results
-------

The final netlist against itself and against its own synthesized netlist
passed every test of both testbenches, with no difference at any point. The
partition testbench's results are given in the following table. Edges are
those of the run, and the comparisons count the points, three for each edge
but the last.
The times are wall-clock seconds of each test with four tests running at once,
beside other runs on the machine.

==============  =======  ===========  =========  =========  ==============================
Test            Edges    Comparisons  final (s)  synth (s)  Edges in reset, scan mode, BIST
==============  =======  ===========  =========  =========  ==============================
workload        29,878   89,632       5.8        5.0        17, 0, 0
fullscale       29,878   89,632       5.2        5.2        17, 0, 0
numerology      143,990  431,968      12.2       14.5       17, 0, 0
mute            60,566   181,696      6.6        7.0        17, 0, 0
underflow       64,950   194,848      9.3        8.4        17, 0, 0
restart         30,535   91,603       6.3        5.9        17, 0, 0
credits         3,563    10,687       3.9        2.4        45, 0, 0
symbols         41,801   125,401      6.0        5.1        17, 0, 0
discard         36,230   108,688      5.9        5.1        17, 0, 0
config          16,648   49,942       6.1        4.0        17, 0, 0
bist            6,442    19,324       3.6        2.3        34, 0, 5,203
scan_reset      1,355    4,063        2.5        1.1        38, 672, 0
All 12          465,836  1,397,484    20.9       20.3       wall time of ``make``
==============  =======  ===========  =========  =========  ==============================

The partition testbench holds ``clk_en`` at 1 throughout, so it never stops
the partition's clock. ``compare-top`` closes that gap, since the top stops
each partition's clock through ``clk_en`` whenever it is idle. Its results are
given in the following table. The comparisons are summed over the four
partitions, and the edges with ``clk_en`` at 0 are those of the partition
whose clock was stopped longest.

===============  =========  ===========  =========  =========  ===============
Test             Edges      Comparisons  final (s)  synth (s)  ``clk_en`` 0
===============  =========  ===========  =========  =========  ===============
workload         92,351     1,108,204    28.4       35.6       63,006
latency          20,804     249,640      12.1       9.1        20,017
idle             62,155     745,852      18.5       14.5       41,727
mute             1,289,439  15,473,260   113.9      106.3      1,248,509
numerology       180,555    2,166,652    89.7       80.4       37,915
fullscale        39,095     469,132      18.7       15.9       23,974
underflow        84,043     1,008,508    45.4       39.0       20,443
core_reset       35,586     427,024      16.9       15.1       33,434
core_reset_scan  35,586     427,024      17.0       14.7       33,446
reg_reset        25,689     308,260      9.2        11.1       24,902
ramp_load        116,226    1,394,704    45.5       38.7       115,243
mbist            59,368     712,408      21.8       16.1       30,259
All 12           2,040,897  24,490,668   121.5      110.0      wall time
===============  =========  ===========  =========  =========  ===============

The run ``core_reset_scan`` held ``scan_mode`` at 1 for 18,500 edges and
``mbist`` held ``bist_enable`` at 1 for 8,158. The outputs changed at the
following number of comparison points in the reference, over all tests of
both runs against the final netlist.

==============  =======================  ====================
Pin             Partition testbench      Top's testbench
==============  =======================  ====================
``in_credit``   159,634                  781,499
``out_data``    320,313                  1,529,942
``out_active``  4,626                    3,549
``cfg_ack``     5,116                    4,438
``cfg_rdata``   582                      112
``bist_fail``   26                       48
``scan_out``    not compared             not compared
==============  =======================  ====================

Planted differences
-------------------

``make compare-fail`` changed one AND gate that reads bit 9 of the window's
difference register into an OR gate. The comparison failed on 10 of the 12
tests and ended with exit 1, and make stopped with an error:

::

   planted: _16851_ sg13g2_and2_1 -> sg13g2_or2_1, reads \u_window.difference_q[9]
   +test=workload         DIFFERENCE
       COMPARE FAIL at 23938.436 ns, edge 2942 (read point) in wola_carrier_tb.dut:
       out_data reference 32'h00a8fff5, candidate 32'h00a9fff5
   +test=credits          DIFFERENCE
       COMPARE FAIL at 10120.112 ns, edge 1244 (read point) in wola_carrier_tb.dut:
       out_data reference 32'hffd6007f, candidate 32'hffd60080
   +test=discard          DIFFERENCE
       COMPARE FAIL at 223457.782 ns, edge 27459 (read point) in wola_carrier_tb.dut:
       out_data reference 32'hfff90003, candidate 32'hfff80003
   +test=bist             PASS
   +test=scan_reset       PASS
   FAIL netlist comparison: see the tests above

The runs ``bist`` and ``scan_reset`` send no sample through the window, so
they do not reach the gate. The testbench itself passed in every run, because
it sees the intact reference. The same copy under the top's testbench failed
on ``workload``, ``idle`` and ``mbist`` (``u_carrier2`` at edge 64,929, 12,509
and ``u_carrier0`` at edge 6,730).

Three more candidates were run from copies edited by hand in the build
folder, whose edits are not kept in the repository. They are given in the
following table.

=====================================  ===========================================
Candidate                              Result
=====================================  ===========================================
Reset of the ``cfg_ack`` register      fails every test at edge 1, after the
tied off                               inputs: ``cfg_ack reference 1'b0,
                                       candidate 1'bx``
247 of the 493 clock leaves behind an  passes all 12 tests. Extra cells on the
extra always-enabled                   clock paths of a netlist, as a gated tree
``sg13g2_slgcp_1``                     has, do not disturb the zero-delay
                                       simulation
The synthesized netlist with           fails 10 tests on ``scan_out``
``+compare_scan_out``                  (``reference 4'b0001, candidate
                                       4'b0000`` at edge 2,880 of workload), since
                                       the final netlist's chain ends carry
                                       functional values there
=====================================  ===========================================

What it does not cover
----------------------

* The comparison sees only the inputs of the two testbenches. A difference on
  a path that no test reaches is not found, as ``bist`` and ``scan_reset``
  show for the planted gate. It is no proof of equivalence.
* ``scan_out`` is not compared in these runs, because neither testbench
  raises ``scan_en``. The chains are checked on each netlist by the scan
  shift check.
* The simulation has no delays. Glitches and timing between the three points
  are not compared, and setup and hold remain sign-off's.
* Each netlist starts once from unknown state. The random start states of
  sign-off's netlist runs were not tried, and the comparison was not run in
  Verilator, which sign-off uses. Verilator's lint read the wrapper with
  stand-in netlists and gave style warnings only.
* An output that is unknown in both netlists counts as equal.
