r27 release 1.4 with its load muxes beside their registers
==========================================================

r27 is the release run of release 1.4's top as laid out by two stages: the
first (flow/wola_top_fx/eco.tcl) places, repairs and routes the change list
on release 1.3's routed top as in r25, and the second
(flow/wola_top_fx/beside.tcl) moves each port register's load mux beside the
register and routes again only the nets on the moved cells' pins. It also
holds the development of the second stage and the hand-off on both release
1.4 layouts.

Hand-off of the r25 layout
--------------------------

On release 1.4's first layout (r25, DEF sha256 08f3e59d...) ``make -j4
handoff THREADS=4`` ended with exit 2: the top's slow-corner Liberty views of
all three modes read back 12.70 ps below the netlist's hold slack at a
falling ``reg_wdata[31]``, and more than 10 ps at 24 ``reg_addr`` and
``reg_wdata`` inputs, so the top's manifest was not written
(runs/r25_release_1_4.rst, section "Hand-off"). That is the failing outcome
of ``make handoff`` as this fault's test.

The first layout was built again in this session's development build at
commit a09a02a and came out byte for byte equal (08f3e59d...). On it, every
new cell that drives a port register's D pin lay 41.6 to 116.6 um from the
register (the inverters of the load muxes; 22 such cells over 40 um). The
change list places each new gate among its inputs, and the load mux's
inputs are the port's buffer, the register's own output and the shared load
enable.

Cause of r26's lost budget
--------------------------

r26's layout (62c443ad...) moved the muxes beside their registers in the
single layout stage, which routes every net of the change anew. The path
that delivers ``cfg_wdata[2]`` to ``u_carrier2`` was timed flat at the slow
corner on both layouts with sign-off's parasitics (``signoff run ... --only
parasitics`` for the first layout, r26's development run for the second):
the whole 12 ps lie in ``rebuffer537`` (``sg13g2_buf_2``), whose net
``net537`` rose from 0.2614 to 0.2658 pF at a slew of 0.83 ns, and in the
``sg13g2_buf_1`` behind it (slew 1.11 ns). ``net537``'s own wiring was equal
on both layouts. The extraction lumps coupling to ground, and a scratch
count of wire on the tracks beside ``net537`` found ``net27`` (the frozen
repeater ``rebuffer23``'s net, which the change reads for the ``cfg_valid``
forward condition across 1,150 um of the north band) running 129 um beside
it on the second layout and nowhere beside it on the first. The single stage
had rerouted ``net27`` along another corridor once the muxes' nets no longer
took the old one. The same stage with only the 90 mux cells moved (the
``cfg_valid`` and ``state`` gates left at their places, which were already
within 9 um of their registers) wrote a DEF equal to r26's, so the moved
gates did not cause it; the rerouting of every net of the change did.

Second stage
------------

beside.tcl therefore starts from the first stage's routed database
(fix_routed.odb) and changes only what the cause needs. A chain is the new
cells that feed a register's D pin alone and the new cells that feed only
those; it moves beside its register when one of its cells reads the
register's own output. It found 118 cells of 45 load muxes (40
``sg13g2_a22oi_1`` and 40 ``sg13g2_inv_1``, 5 ``sg13g2_a21o_1``, 3
``sg13g2_nor2b_1``, 2 ``sg13g2_and2_1`` and 28 buffers of the first
stage's repair, 5 of them delay cells), legalized them with every other cell locked, and routed 221 nets
again. The stage takes seconds at four threads. On the new layout
(a91474db...) every new cell that drives a register's D pin lies within
13.7 um of it (``hold11`` to ``port_addr[7]``), and the only new cells
farther from a register they reach are the tie-high cells on the port
registers' ``RESET_B`` (up to 47.2 um, constant nets).

A development run of the new layout (``signoff run ... --only
parasitics``, then ``make check-port-budgets`` and ``make handoff-top``
against that folder, whose manifest could not be written since the run was
partial) kept all 2,784 budgets with the first layout's worst margins, and
every budget within 1 ps of the first layout's but ``scan_out[2]``'s hold in
shift (0.567 to 0.538 ns). The top's views of all nine modes and corners
read back within the limits. ``signoff run signoff/wola_top_fx.toml
--record`` then passed (31 checks) and wrote the top's rows of
runs/signoff.csv (commit 43ff1a8): hold 0.120708 ns and wire length
2,602,820 um, every other figure equal to r25's. ``make own-checks-fx``
passed on it.

Release run
-----------

A clean clone of commit 43ff1a8 beside the locked copy, with an empty build
folder, ran ``make -j4 signoff THREADS=8`` from 10:45:57 to 11:23:16 UTC
(37 min) and ended with exit 0. Every sign-off run used signoff 1.6d.

======================  ============  ============
Layout                  r25           r27
======================  ============  ============
Release 1.0 partition   45d234be...   45d234be...
Release 1.0 top         e7a0c06b...   e7a0c06b...
Release 1.1 top         5ba04a2b...   5ba04a2b...
Release 1.2 partition   5319642c...   5319642c...
Release 1.2 top         5ba04a2b...   5ba04a2b...
Release 1.3 partition   6dfcb4f0...   6dfcb4f0...
Release 1.3 top         c984be76...   c984be76...
Release 1.4 top         08f3e59d...   a91474db...
======================  ============  ============

The release 1.4 top's DEF equals the development build's.

::

   SIGNOFF PASS wola_carrier_fx: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS wola_top_fx: 32 passed; not applicable: rebuilt, faults
   PASS  goals        10 of 10 items passed
   PASS  record       22 of 22 items passed

The top's figures: setup +0.182 ns, hold +0.121 ns, power 105.86 mW, static
drop 0.17% (2.05 mV), clock slew 148.4 ps, DRC 0 and LVS clean, mutants 28
of 30 and 18 of 20, 221 cells added, 0 moved, 53 removed, 0 resized and 455
nets rerouted (r25: 445). The partition's equal r25's: setup +0.296 ns, hold
+0.087 ns, 21.47 mW, mutants 29 of 30 and 19 of 20.

Own checks
----------

``make own-checks-fx`` in the same run passed every check. An excerpt:

::

   PASS scan shift check: 21 chains intact at the top level, 324 spare flops held outside them, all four planted faults caught
   PASS memory BIST check: all 12 SRAMs pass, and a stuck bit in each is caught at its own fail bit
   PASS summed drop VSS 4.17 mV (0.35% of the supply, limit 2%) at 1.25 x power
   PASS flat drop VSS 4.91 mV (0.41% of the supply, limit 2%) at u_carrier3/in_first_q$_DFF_PP0_
   PASS flat grid: current density 39.1% of the LEF limit (limit 70%) at 1.25 x power, VSS Metal1 (1716.5, 211.3)
   PASS idle standard-cell power 9.6% of full load (limit 15%)
   PASS flat timing func slow: worst setup 0.182 ns, worst hold 0.298 ns
   PASS flat timing func fast: worst setup 2.988 ns, worst hold 0.087 ns
   PASS port budgets: 2784 budgets in 6 runs kept by the top
   PASS spare check wola_carrier: 30 complete groups, 540 spare cells
   PASS spare check wola_top: 42 complete groups, 756 spare cells
   PASS check-spares-fx-fail: the check fails with spare_g01_nand2_1_0 moved

The port budget check keeps +0.009 ns of setup at ``in_data[22]`` of
``u_carrier1`` and +0.008 ns of hold at ``sym_start``, as on r25's layout,
and ``cfg_wdata[2]`` keeps +0.009 ns. Its summary stands in
doc/generated/port_budgets_1_4.txt (``make port-budgets-table`` on this
build; only shift's ``rst_n`` setup margin at the fast corner moved, from
2.315 to 2.319 ns). The pictures doc/images/wola_top_fx_routed.png and
wola_top_fx_change.png are ``make picture-fx`` on this build.

Hand-off
--------

``make -j4 handoff THREADS=4`` in the release clone at commit 43ff1a8 ran
from 11:44:32 to 11:49:48 UTC and ended with exit 0, the passing outcome of
this fault's test:

::

   PASS manifest build/handoff/wola_carrier: 22 files
   READ wola_top_func_slow.lib: 303 ports, 1064 slacks compared, view against netlist
        -7.93 ps (scan_out[13] slack_max_rise) to +1.33 ps (scan_out[9] slack_max_rise), limits -10 and +5 ps
   READ wola_top_func_typ.lib: ... -3.64 ps (reg_wdata[19] slack_min_fall) to +0.74 ps (ifft0_credit slack_min_fall)
   READ wola_top_func_fast.lib: ... -1.73 ps (reg_wdata[13] slack_min_fall) to +0.76 ps (scan_out[11] slack_max_fall)
   READ wola_top_shift_slow.lib: 303 ports, 1191 slacks compared, ... -7.93 ps (scan_out[13]) to +2.10 ps (scan_in[15])
   PASS manifest build/handoff/wola_top: 19 files
   PASS manifest build/handoff/reports: 10 files

``mbist`` reads as ``func``. At the register port inputs the slow views now
lie at most 7.37 ps below the netlist (``reg_addr[1]``, hold of a fall;
r25: 12.70 ps at ``reg_wdata[31]``), the typical 3.64 ps and the fast
1.73 ps. The low end of the slow range is ``scan_out[13]``'s clock-to-output
arc, as in r12 (integration notes, section 10.4).

CI
--

``.ci/run`` on a clean clone of commit 53bebb8 with an empty environment ran
from 12:14:33 to 12:24:05 UTC and ended with exit 0.

Antenna and extra DRC rules
---------------------------

``make check-antenna-strict ANTENNA_GDS=build/wola_top_fx/final.gds
ANTENNA_DIR=build/antenna_fx`` on the development build, whose top GDS is
the release run's layout, ran from 11:44:32 to 11:57:16 UTC:

::

   PASS strict antenna wola_top: no marker

``make drc-top-extra-fx THREADS=6`` (the kit's extra DRC rules, about four
hours at six threads by r23's measure) was started on the same build at
11:44 UTC and had not ended when the release was committed, so the extra
rules were not run to the end on this top.

Not run
-------

The extra DRC rules to their end, as above, and the netlist comparisons'
planted faults.
