r20 release 1.2.1: the top on the partition's sign-off views, and port budgets that the top keeps
==================================================================================================

This record closes release 1.2.1. No cell or wire of either level changed.
The top's sign-off now reads Liberty views written from the partition's
sign-off run, the partition's port budgets were compared with what the top
delivers and set to it where the top took longer, and ``make signoff`` and
``make handoff`` ran from a clean clone of commit b63d458 on an empty build
folder. Every sign-off run ran at eight threads with signoff 1.6d.

Views for the top's sign-off
----------------------------

Up to release 1.2 the top's sign-off read the views that the partition's
layout flow writes from its own extraction with ``scan_mode`` at 0. They lie
up to 59.4 ps from the partition's sign-off parasitics (r12), and they give
the top's shift mode the synchronizer's ``rst_n`` arc instead of the bypass
that shift uses. ``make signoff-views`` now writes one view per corner from
the partition's sign-off netlist and parasitics
(build/signoff/wola_carrier_lp), one corner to a session, without the driving
cell, into build/wola_carrier_lp/signoff_views. ``make signoff`` runs it
between the two levels' sign-off runs, and signoff/wola_top_lp.toml reads the
Liberty from there and the LEF from final_views.

The constraints' new view mode first left both ``scan_mode`` and ``scan_en``
free. The read-back of that slow view failed at ``rst_n``:

::

   differs: rst_n slack_max_rise: 2.2761 ns on the netlist, 2.2568 ns on the view (-19.34 ps)
   differs: rst_n slack_max_fall: 2.1426 ns on the netlist, 2.1239 ns on the view (-18.69 ps)

The netlist's own timing of ``rst_n`` in that mode equals shift mode's
(2.2761 ns, with the 40 ns period taken off), and the writer's session timed
the same paths, so the 19 ps arise in the writer alone. A view written with
``scan_en`` held at 1 as well still carried them, and one with ``scan_mode``
held at 1 gave shift's arcs. The view mode therefore holds ``scan_mode`` at 1 and
leaves ``scan_en`` free. ``make handoff-view-arcs`` compares each view with
the hand-off's ``func`` and ``shift`` views of the same corner:

::

   rst_n clk setup_rising rise_constraint: +2328.1 to +2333.8 ps; +0.0 to +0.0 ps   (slow)
   rst_n clk setup_rising rise_constraint: +1423.5 to +1430.6 ps; +0.0 to +0.0 ps   (typical)
   rst_n clk setup_rising rise_constraint: +904.1 to +910.9 ps; +0.0 to +0.0 ps     (fast)
   scan_en clk setup_rising, hold_rising: only in the view
   924 tables within 0.2 ps of every other view                                     (slow)

``rst_n`` thus holds shift's arc, 2.33 ns longer at the slow corner than the
``func`` arc, whose reset path the flat timing check times as it is. At the
typical corner the fall transition of ``cfg_rdata[12]``'s output arc equals
the shift view's and lies up to 369 ps above the ``func`` view's in one
entry. No other table differs by more than 0.2 ps.

The top's slack at the partitions' pins on r20's top sign-off layout and
parasitics, with the flow's views and with the new ones (``make
partition-pin-slack``, both on build/signoff/wola_top_lp of r20), is given in
the following table. ``mbist`` equals ``func``.

==============================  ==============  ===========  ===========
Reading                         Mode            Flow views   New views
==============================  ==============  ===========  ===========
Into the partitions, setup,     ``func``        1.531        1.588
slow, ns                        ``shift``       3.926        1.486
Into, hold, fast, ns            every mode      0.257        0.223
Out of the partitions, setup,   ``func``        1.306        1.241
slow, ns                        ``shift``       26.126       26.060
Out of, hold, fast, ns          every mode      0.305        0.327
==============================  ==============  ===========  ===========

The worst paths into the partitions are ``clk_en_settled[1]`` to
``u_carrier1/in_data[23]`` in ``func`` and the top's ``rst_n`` to
``u_carrier3/rst_n`` in shift. In hold they are the frame scheduler's
``sym_start`` into ``u_carrier2``, and out of the partitions
``u_carrier3/cfg_rdata[12]`` to the register bridge and
``u_carrier3/out_data[17]`` to the combiner. The top's worst paths lie in its
own logic and are the same with both views. In every mode the worst setup is
+0.187 ns (``u_register_bridge.gain[34]`` to ``core_rdata[2]``, ``func`` and
``mbist`` slow; +0.538 ns from ``rst_n`` to ``gain[38]`` in shift), and the
worst hold +0.103 ns (``reg_wdata[2]`` to ``port_wdata[2]``, fast). Only the
shift setup from ``rst_n`` moved at the fast corner, from 4.777 to 4.778 ns.

Port budgets against the top's delivery
---------------------------------------

``make check-port-budgets`` (scripts/timing/port_delivery.tcl and .py) times
the partition's sign-off netlist alone with each mode's constraints, and the
top with all four partitions linked as netlists, with both levels' sign-off
parasitics, at the slow and fast corners. It compares the arrival at each
input's first cells and the required time at each output's driver in the
partition's frame (integration notes, section 10.6). With release 1.2's
constraints (commit 7d71855) on r20's layouts it finds 48 budgets outside
what the top delivers in every mode at the slow corner
(doc/generated/port_budgets_1_2.txt):

::

   func_slow    max     232     6     48  -1.628 (cfg_ack, worst in u_carrier3)
   FAIL port budgets func_slow in_data[30] max: budget 4.000 from u_halfband1.product_i[0][34]$_DFF_PP0_/CLK,
        partition 4.007, top 5.520, margin -1.513 ns (worst in u_carrier1)
   FAIL port budgets func_slow cfg_wdata[2] max: ... partition 4.007, top 4.739, margin -0.733 ns
   FAIL port budgets func_slow bist_fail[1] max: ... partition 3.887, top 3.707, margin -0.181 ns

The misses are the 32 ``in_data`` bits, ``in_first``, four ``cfg_wdata``
bits, ``cfg_write``, ``cfg_ack``, eight ``cfg_rdata`` bits and ``bist_fail[1]``.
The top's routes from the west edge and the register bridge to the far
partitions are longer than the 4.0 ns that the partition's budgets left them.
The flat timing check still passed, since the partition's port paths had
about 3 ns to spare. The sign-off modes of constraints/wola_carrier.sdc now
budget the sample inputs 5.6 ns, the control inputs 4.8 ns, the control
outputs 5.7 ns and ``bist_fail`` 4.2 ns, the top's delivery rounded up to
0.1 ns. The flow mode keeps 4.0 ns, and the release run rebuilt both levels
byte for byte. The partition's slack from and to those ports in ``func`` at
the slow corner, read by an own session on r20's partition sign-off netlist,
is given in the following table.

===========================================  ===========  ===========
Ports                                        4.0 ns       New budget
===========================================  ===========  ===========
Sample inputs (``in_data_q[11]``)            2.988 ns     1.388 ns
Control inputs (``cfg_wdata_q[6]``)          2.706 ns     1.906 ns
Control outputs (``cfg_rdata[0]``)           3.039 ns     1.339 ns
``bist_fail[1]``                             3.204 ns     3.004 ns
===========================================  ===========  ===========

The partition's worst slack stays +0.266 / +0.087 ns, inside its logic.
The r20 check then passes (doc/generated/port_budgets.txt):

::

   func_slow    max     232     6      0  +0.019 (bist_fail[1], worst in u_carrier3)
   func_fast    min     232     6      0  +0.008 (sym_start, worst in u_carrier2)
   shift_slow   max     232     2      0  +0.019 (bist_fail[1], worst in u_carrier3)
   PASS port budgets: 2784 budgets in 6 runs kept by the top

``rst_n`` was within its 4.0 ns in both runs. The top delivers it to the
first cell behind the pin 3.270 ns after the partition's clock in ``func``
and ``mbist``, from the register of its reset synchronizer, and 3.501 ns in
shift mode, from its port through the bypass, at the slow corner. r18's
5.113 ns for the same path counted from the top's clock source and ended
behind the partition's own port buffer. The hold of ``rst_n`` is a false
path in the partition, and in shift mode in the top too, so its hold side is
reported as unchecked by the partition.

The first version of the check failed that hold side of ``rst_n`` in shift
mode as timed by neither level. It now passes a side that the partition does
not check when the pin's other side is timed by both levels, and still fails
a side that neither level times on an otherwise untimed pin.
``make check-port-budgets-fail`` cuts the sign-off sample input budget by
1 ns and fails on 15 ``in_data`` budgets (worst -0.913 ns), as seen here and
in the development build.

Release run
-----------

A clean clone of commit b63d458 beside the locked copy ran ``make -j4
signoff THREADS=8`` on an empty build folder in 63 minutes, with exit 0:

::

   SIGNOFF PASS wola_carrier_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wola_top_lp: 32 passed; not applicable: rebuilt, faults
   PASS flat timing func slow: worst setup 0.187 ns, worst hold 0.298 ns
   PASS flat timing shift slow: worst setup 0.483 ns, worst hold 0.298 ns
   PASS idle standard-cell power 9.7% of full load (limit 15%)
   PASS flat grid: current density 38.8% of the LEF limit (limit 70%) at 1.25 x power
   PASS port budgets: 2784 budgets in 6 runs kept by the top

The top's report lists build/wola_carrier_lp/signoff_views/wola_carrier_{slow,
typ,fast}.lib among its inputs. Every figure of the README's results table
equals r19's, the record check passed against runs/signoff.csv, and the file
did not change. The DEFs of the run are given in the following table.

=======================  ==========  ====================
Layout                   sha256      Equal to
=======================  ==========  ====================
Release 1.0 partition    45d234be    r19, r12
Release 1.0 top          e7a0c06b    r19, r12
Release 1.1 ECO top      5ba04a2b    r19, r12
Release 1.2 partition    5319642c    r19
Release 1.2 top          5ba04a2b    r19, release 1.1
=======================  ==========  ====================

Releases 1.0 and 1.1 on the new budgets
---------------------------------------

Release 1.0's partition is signed off with the same mode files, so the new
budgets move its sign-off too. ``make signoff-release-1.1 THREADS=8`` ran in
the same clone after the release run (88 minutes, exit 0), on the layouts
that the release run had rebuilt byte for byte:

::

   SIGNOFF PASS wola_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wola_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS wola_top_eco: 32 passed; not applicable: rebuilt, faults
   PASS flat timing func slow: worst setup 0.187 ns, worst hold 0.321 ns
   PASS idle standard-cell power 7.6% of full load (limit 15%)

Every own check of ``make own-checks-eco`` passed. The main figures equal
r12's (release 1.0 partition +0.678 / +0.087 ns, frozen top +0.233 /
+0.103 ns, ECO top +0.187 / +0.103 ns), and the record checks passed against
runs/signoff.csv. Releases 1.0 and 1.1 keep their top configurations as
released, with the flow's views of the partition.

The budget check also ran by hand on release 1.1's top with release 1.0's
partition in the same clone (doc/generated/port_budgets_1_1.txt). Its first
run stopped, since release 1.0's clock pin reaches three cells (the first
clock buffer, the enable's retiming flop and the root gate) where release
1.2's reaches one root delay cell. The check now takes the top's clock shift
at each of them and uses the earliest for the early arrival and the latest
for the late one (a spread of 2.3 ps here). Release 1.2's figures did not
change. On release 1.1 it finds one budget that the top does not keep:

::

   FAIL port budgets func_slow cfg_rdata[12] max: budget 5.700 from u_halfband1.outer_product_q[18]$_DFFE_PP0P_/CLK,
        partition 2.187, top 2.116, margin -0.071 ns (worst in u_carrier3)

The same miss stands in shift and ``mbist``. Release 1.1's top requires
``cfg_rdata[12]`` of release 1.0's partition 71 ps earlier than the new
5.7 ns budget allows, where release 1.2's partition keeps it by 125 ps. The
flat timing of release 1.1 passes (+0.187 / +0.087 ns), and release 1.1 keeps
its sign-off. A control output budget of 5.8 ns would cover both releases,
but would move the constraints of the signed-off release 1.2.1, and was left
open.

Hand-off
--------

``make -j4 handoff THREADS=4`` in the same clone took 11 minutes and passed.
The partition's per-mode views read back within -1.23 to +0.39 ps, the views
for the top's sign-off within the figures of the integration notes, section
10.5, and the top's per-mode views within -7.90 to +2.11 ps, all against the
limits of -10 and +5 ps:

::

   READ wola_carrier_slow.lib: 232 ports, 922 slacks compared, view against netlist -1.23 ps
        (scan_out[1] slack_max_fall) to +0.39 ps (rst_n slack_max_fall), limits -10 and +5 ps
   PASS manifest build/handoff/wola_carrier: 21 files
   PASS manifest build/handoff/wola_top: 18 files
   PASS scan chains: 21 chains, 10141 flops, every scan flop on one chain

The top's manifest reads ``signoff build/signoff/wola_top_lp (wola_top, PASS,
release true)`` at commit b63d458, and it checks the partition's three views
in the hand-off against the files of build/wola_carrier_lp/signoff_views that
the top's sign-off judged. ``make handoff-liberty-signoff-views-fail`` and
``make check-port-budgets-fail`` failed on their bad inputs in the clone.

Not run here: the strict antenna deck (the GDS of both levels are r19's
layouts, and the deck found no marker on r19's top), ``make drc-top-extra``
and ``compare-fail``.
