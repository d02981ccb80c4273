r14 Flow timer against sign-off, and the proof of the change list
=================================================================

Trial 8 of r11 found the ECO stage's own setup slack about 0.5 ns above
sign-off's on the same layout. r14 finds the cause, adds a timing reading of
every flow stage that agrees with sign-off (``make stage-slack``), and proves
the ECO's change list with the equivalence checker (``make prove-change``).

Both levels and the ECO top were rebuilt from the release 1.1 sources. The
final DEFs are those of r11 and r12 byte for byte (frozen top sha256
e7a0c06b..., ECO top 5ba04a2b...), and the change list is the same.
``signoff run --only slack`` ran on the ECO top and on the partition, each
with its own output folder and ``-j 4``.

Cause
-----

Sign-off times each corner in a session of its own, on wires extracted by
OpenROAD's extractor, and scales their capacitance by the corner: the unit
line of its slow parasitics reads ``*C_UNIT 1.12 PF``, and that of the fast
ones ``0.88 PF``. Every reading of the flow takes nominal capacitance at both
corners. The ECO stage reads placement estimates (``estimate_parasitics
-placement`` ahead of its repair), the frozen slack that chooses its taps
comes from the flow's own nominal extraction (``eco_start.spef``), and the
flow's final report reads that extraction too.

The worst paths of the top are the register bridge's read and register-file
paths, which cross the north band on long nets driven by small repeaters
with about 1 ns of slew. They feel the capacitance most. On the path from
``gain[34]`` back to its own D input, the load of ``rebuffer1338`` is
0.316 pF nominal and 0.354 pF at the slow corner, and the stage behind it
takes 1.500 ns instead of 1.372 ns:

::

   nominal   0.3163  0.9607  0.8383  4.6001 ^ rebuffer1338/X (sg13g2_buf_2)
             0.2916  0.9118  1.3717  5.9718 ^ rebuffer1337/X (sg13g2_buf_2)
             0.8111   slack (MET)
   slow      0.3539  1.0739  0.9163  4.8467 ^ rebuffer1338/X (sg13g2_buf_2)
             0.3259  1.0176  1.5001  6.3468 ^ rebuffer1337/X (sg13g2_buf_2)
             0.1794   slack (MET)

The other candidates were tested on the same database and changed nothing
(table below). Both sessions read the partition's views from the same
final_views folder. The flow's written SDC keeps the 5% derates
(``set_timing_derate -early 0.9500`` and ``-late 1.0500``) and propagates
both clocks. Taking the derates out would have moved the slow setup slack by
+0.336 ns, to +0.516 ns, so they were a candidate of the right size, but
both sides have them. Loading both corners in one session left the
top's and the partition's slack unchanged, since neither has a generated or
divided clock.

Evidence
--------

The following table gives the worst setup slack at the slow corner and hold
slack at the fast corner of the ECO top's final database, one factor
changed in each row from the row above. The timer is the router's, except on
the sign-off row.

===  ============================================  ==========  ==========  ==============================
No.  Timer setup                                   Setup, ns   Hold, ns    Worst setup endpoint
===  ============================================  ==========  ==========  ==============================
1    as the ECO stage: both corners, the flow's    +0.739      +0.104      ``product_q[2][29]``
     SDC, placement estimates
2    the flow's final extraction, nominal          +0.596      +0.103      ``core_rdata[2]``
3    one corner to a session                       +0.596      \-          ``core_rdata[2]``
4    the committed ``func`` SDC                    +0.596      +0.103      ``core_rdata[2]``
5    OpenROAD's extraction, nominal                +0.761      +0.103      ``core_rdata[2]``
6    capacitance x1.12 (slow), x0.88 (fast)        +0.179      +0.103      ``gain[34]``
\-   sign-off (``--only slack``)                   +0.187      +0.103      ``core_rdata[2]``
===  ============================================  ==========  ==========  ==============================

Of the 0.552 ns between row 1 and sign-off, the corner's capacitance
accounts for 0.582 ns and the placement estimates for 0.143 ns. The router's
own extraction takes back 0.165 ns, and its timer 8 ps.

Row 1 gives the stage's own figure (``worst slack max 0.74`` in its log,
at the same endpoint). Row 3 has no hold figure because the flow's written
SDC names the slow library in ``set_driving_cell`` and stops a session that
holds only the fast one. Row 6 is 8 ps under sign-off. That is
the router's timer against OpenROAD's: OpenROAD's timer read +0.187 ns on the
same DEF, parasitics and constraints. Endpoint by endpoint over the 8,494
setup endpoints that both report, row 6 differs from sign-off by -8 to
+30 ps (two in three within 2 ps, the +30 ps on IFFT port registers), row 2
by -0.080 to +0.535 ns (``gain[54]``) and row 1 by -1.44 to +2.21 ns
(``gain[34]``). At hold, row 6 differs by -27 to +11 ps over 8,479
endpoints.

Row 5 reads better than row 2 because the router's extraction gives 2.6% more
capacitance than OpenROAD's with the same rules (447.98 against 436.70 pF
over 24,944 nets), and about 5% on the bridge's long nets. With the
corner's factor on the router's extraction the slow setup slack read
-0.062 ns, so ``stage-slack`` takes OpenROAD's extraction for the final
wires (Tools, section 4.4).

The partition shows the same mechanism with a smaller effect, since its
paths are shorter. Its figures on the final database of release 1.0 are
given in the following table.

============================================  ==========  ==========
Timer setup                                   Setup, ns   Hold, ns
============================================  ==========  ==========
the flow's final report: both corners, the    +0.637      +0.110
flow's SDC, the flow's extraction
one corner to a session, ``func`` SDC         +0.637      +0.110
OpenROAD's extraction, nominal                +0.760      +0.108
capacitance x1.12 (slow), x0.88 (fast)        +0.677      +0.087
sign-off (``--only slack``)                   +0.678      +0.087
============================================  ==========  ==========

Stage readings
--------------

``make stage-slack`` (scripts/timing/) prints the worst setup and hold slack
of a flow results folder at ``3_place``, ``4_cts``, ``5_1_grt`` and
``6_final``, one corner to a session, with that corner's Liberty, the
committed ``func`` SDC and the corner's capacitance factor on the
placement estimates, the global-route estimates and the final extraction.
Before the tree the clocks are ideal. A session stops on a driver without
parasitics (tie cells aside), and the target stops on a missing stage
database. Both were seen to fail, on a results folder without ``3_place.odb``
and on a final parasitics file cut short at its 12,000th net.

The following table gives the release 1.0 partition's readings beside the
flow's own timer setup (both corners in one session, the stage's written SDC
and the platform's wire values) on the same stage databases, and sign-off's
figures on the final DEF. The flow's report after the tree reads +0.43 ns,
since it is written before the repair in the clock tree hook. The whole
target took 23 s.

========  ==============  ==============  ==============  ===============  ==============
Stage     Flow, setup     Flow, hold      stage-slack,    stage-slack,     Sign-off,
                                          setup (slow)    hold (worst)     setup / hold
========  ==============  ==============  ==============  ===============  ==============
3_place   +0.502          -0.495          +0.364          -0.486 (slow)    \-
4_cts     +0.685          +0.151          +0.510          +0.116 (fast)    \-
5_1_grt   +0.700          +0.151          +0.547          +0.123 (fast)    \-
6_final   +0.637          +0.110          +0.677          +0.087 (fast)    +0.678 / +0.087
========  ==============  ==============  ==============  ===============  ==============

On the ECO top's final database the target read +0.179 / +0.103 ns against
sign-off's +0.187 / +0.103 ns. On the frozen top of release 1.0 it read
+0.229 ns of setup and +0.103 ns of hold at ``6_final``, against r12's
sign-off figures of +0.233 and +0.103 ns (sign-off was not run on the
frozen top here). The earlier stages of the frozen top read -0.787, +0.496
and +0.677 ns of setup at ``3_place``, ``4_cts`` and ``5_1_grt``.

Proof of the change list
------------------------

``make prove-change`` applies the change list and the scan stitch to the
frozen routed top, as the layout stage does ahead of placement, and proves
the netlist equal to the patched RTL with the partitions as black boxes.
The first run, on the change list alone, was refused because the new CLIP
flops keep their scan pins open until the stitch. With the stitch the proof
passed in 25 s on four threads, with ``scan_en`` and ``scan_mode`` held at 0
and the four partitions compared at their pins.

``make prove-change-fault`` turns the AND gate added at ``core_rdata[17]``
into an OR gate. The proof ended in 40 s on a difference and named that gate
first among the suspects. Tools, section 4.3, gives the lines of both
runs.

The ECO top's final netlist was proved equal to the patched RTL once by
hand in 23 s. No target runs that proof. The derivation's SAT step stays:
a repeat of the derivation wrote the same list and refuted 39 gates over 12
rounds that random simulation had accepted (Tools, section 4.3).

Not run or left open
--------------------

* The ECO stage still chooses its taps by nominal slack and repairs on
  placement estimates. It was not changed, since the ECO top is signed off
  and released as it stands. The flow's setup margins (0.4 ns in placement,
  0.5 ns in the repair after routing) stand for the same gap and were not
  revisited either.
* The readings before ``6_final`` have no sign-off figure to agree with.
  The estimates are not extractions, and on the ECO top's final database
  the placement estimates differed from sign-off by -1.44 to +2.21 ns.
* ``stage-slack`` times the ``func`` mode only. Sign-off's shift-mode hold
  on the partition was 0.02 ps below the ``func`` figure.
* The proof holds ``scan_en`` and ``scan_mode`` at 0 and runs with the
  checker's rule on clock and reset pulses off, since the top has two
  clocks. The shift path through the new flops and pulses on clocks and
  resets are not judged by it.
* No whole sign-off run and no CI run were made. The release 1.2 partition
  has no layout yet.
