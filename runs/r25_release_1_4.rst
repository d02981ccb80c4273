r25 release run of release 1.4
==============================

r25 is the release run of release 1.4. A clean clone of commit 1960e9d beside
the locked copy, with an empty build folder, ran ``make -j4 signoff
THREADS=8`` from 06:17:07 to 07:07:06 UTC (50 min). Every sign-off run used
signoff 1.6d.

Layouts
-------

Every level was built again, and every DEF came out byte for byte equal to
the development build's of r24 and, for releases 1.0 to 1.3, to r21's, as the
following table shows (first eight digits of each sha256).

======================  ============  ============
Layout                  r21 / r24     r25
======================  ============  ============
Release 1.0 partition   45d234be...   45d234be...
Release 1.0 top         e7a0c06b...   e7a0c06b...
Release 1.1 top         5ba04a2b...   5ba04a2b...
Release 1.2 partition   5319642c...   5319642c...
Release 1.2 top         5ba04a2b...   5ba04a2b...
Release 1.3 partition   6dfcb4f0...   6dfcb4f0...
Release 1.3 top         c984be76...   c984be76...
Release 1.4 top         08f3e59d...   08f3e59d...
======================  ============  ============

Sign-off
--------

Both levels passed at the release bars, the top on the partition's views
written from the partition's sign-off run of this build:

::

   SIGNOFF PASS wola_carrier_fx: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wola_top_fx: 32 passed; not applicable: rebuilt, faults
   PASS  goals        10 of 10 items passed
   PASS  record       22 of 22 items passed

The top's figures are those of r24's record run: setup +0.182 ns, hold
+0.121 ns, power 105.86 mW, static drop 0.17% (2.05 mV), clock slew
148.4 ps, DRC 0 and LVS clean, 221 cells added, 0 moved, 53 removed, 0
resized and 445 nets rerouted. The partition's equal release 1.3's (r21):
setup +0.296 ns, hold +0.087 ns, 21.47 mW. The partition's mutants count 29
of 30 and 19 of 20, with ``!access_pending`` stuck at 1 (``wola_carrier_regs``)
and the tail address's ``slot == 2'd3`` stuck at 1 (``wola_window``)
surviving, as in r24's rebuild of release 1.3. The top's four survivors are
release 1.3's.

Own checks
----------

``make own-checks-fx`` in the same run passed every check but the top's
spare check, whose start item judged release 1.4's top against release 1.2's
layout and found the change's cells and the fill laid again. The clone was
then brought to commit 4548116, which changes the spare check and its make
settings alone, and the two spare targets ran there:

::

   PASS start: 756 spare cells of the start layout kept in place, 0 decap cells against 0
   PASS spare check wola_carrier: 30 complete groups, 540 spare cells
   PASS spare check wola_top: 42 complete groups, 756 spare cells
   PASS check-spares-fx-fail: the check fails with spare_g01_nand2_1_0 moved

An excerpt of the other own checks of the run follows.

::

   PASS scan shift check: 21 chains intact at the top level, 324 spare flops held outside them, all four planted faults caught
   PASS four-state reset check: control outputs known after reset on RTL and netlist, both planted faults caught
   PASS memory BIST check: all 12 SRAMs pass, and a stuck bit in each is caught at its own fail bit
   PASS summed drop VSS 4.17 mV (0.35% of the supply, limit 2%) at 1.25 x power
   PASS flat drop VSS 4.91 mV (0.41% of the supply, limit 2%) at u_carrier3/in_first_q$_DFF_PP0_
   PASS flat grid: current density 39.1% of the LEF limit (limit 70%) at 1.25 x power, VSS Metal1 (1716.5, 211.3)
   PASS idle standard-cell power 9.6% of full load (limit 15%)
   PASS flat timing func slow: worst setup 0.182 ns, worst hold 0.298 ns
   PASS flat timing func fast: worst setup 2.988 ns, worst hold 0.087 ns
   PASS flat timing shift slow: worst setup 0.467 ns, worst hold 0.299 ns
   PASS flat timing mbist fast: worst setup 2.988 ns, worst hold 0.087 ns
   PASS port budgets: 2784 budgets in 6 runs kept by the top

Idle reads 8.02 mW against 83.43 mW of full load (r21: 8.04 mW). The port
budget check keeps +0.009 ns of setup at ``in_data[22]`` of ``u_carrier1``
and +0.008 ns of hold at ``sym_start`` (r21: +0.014 ns at ``bist_fail[1]``
and +0.007 ns). Its summary stands in doc/generated/port_budgets_1_4.txt
(``make port-budgets-table`` on this build).

The pictures doc/images/wola_top_fx_routed.png and wola_top_fx_change.png are
``make picture-fx`` on this build.

Hand-off
--------

``make -j4 handoff THREADS=4`` in the release clone at commit 4548116 ended
with exit 2 after 6 min 42 s, and ``make -k -j4 handoff THREADS=4`` again
with exit 2. The partition's folder passed (manifest of 22 files) and its
nine Liberty views read back within -1.23 to +0.39 ps of its netlist, as in
r21. The top's views were written, but those of the slow corner fail the
read-back in all three modes, so the top's manifest was not written:

::

   FAIL wola_top_func_slow.lib: 24 slacks or ports differ from the netlist's, 303 ports, 1064 slacks compared,
        view against netlist -12.70 ps (reg_wdata[31] slack_min_fall) to +1.33 ps (scan_out[9] slack_max_rise), limits -10 and +5 ps
   READ wola_top_func_typ.lib: ... view against netlist -7.71 ps (reg_wdata[31] slack_min_fall) to +0.74 ps ...
   READ wola_top_func_fast.lib: ... view against netlist -4.37 ps (reg_wdata[27] slack_min_fall) to +0.76 ps ...

The 24 slacks are the hold slacks of a falling ``reg_addr`` or ``reg_wdata``
bit (0.47 to 0.66 ns on the netlist at the slow corner), whose path now runs
through the port register's load mux (``sg13g2_a22oi_1`` and
``sg13g2_inv_1``). The view claims less slack than the netlist, so it errs on
the safe side, and the difference grows with the corner's delay (4.4, 7.7 and
12.7 ps). It is not the derates: a session with every ``set_timing_derate``
taken out of the top's SDC read -13.29 ps on the same port. The check's limit
was left as it is. A second layout with the muxes beside their registers read
back within the limits, which shows their long wires to be the cause, but it
missed a port budget and was not kept (runs/r24_fix_1_4.rst, last section,
and runs/r26_release_1_4.rst).

CI
--

``.ci/run`` on a clean clone of commit 4548116 with an empty environment ran
from 06:51:06 to 07:03:43 UTC and ended with exit 0. It ran the function
checks of both release 1.4 levels and ``make check-fx-tests-fail``.

Not run
-------

The kit's extra DRC rules on release 1.4's top, the strict antenna deck and
the netlist comparisons' planted faults were not run in r25.
