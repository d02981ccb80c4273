r13 CLIP monitor: the clip-wins rule in the ECO testbench
=========================================================

r13 adds a monitor of CLIP's clip-wins rule (design review, finding ECO-2) to
the patched top testbench, plants a clear-wins copy of ``wola_clip_status`` to
see it fail, and repeats the ECO top's function checks with
``make bench-signoff-eco THREADS=4``. The design, the frozen RTL and bench, and
the mutant draw are unchanged.

Cause
-----

When a counted clip and a clearing write meet at one edge, the clip wins
(interface description, section 11). Only the RTL assertion in
``wola_clip_status`` judged that outcome, and the sign-off mutant check runs
without assertions. The port cannot judge it either. A write is carried out at
one edge of a window of about 120 core cycles, and a clear that wins at edge c
leaves the state that a clip-wins design leaves for a clear at c + 1. A scratch
copy of build/eco with the priority inverted, built without assertions, passed
all 12 runs of the patched testbench. Its ranged read in ``fullscale`` gave
COUNT 6,828, inside the accepted 6,710 to 6,831, where the true RTL gives
6,829.

Monitor
-------

The monitor is part of the test patch of the testbench. At every falling edge
of ``clk`` it reads the combiner's ``clip_i`` and ``clip_q`` with
``combiner_enable``, the bridge's ``clip_clear``, ``clip_value`` and the core
reset inside ``dut``. Where a counted clip and a clear meet at the coming edge,
it computes CLIP after that edge from the interface's rule and compares it one
falling edge later. Each meeting is printed and counted for CLIP_I, CLIP_Q and
COUNT. A wrong value fails the run, and ``fullscale`` fails if any of the three
counts is 0. The monitor is idle in reset and from BIST entry to the next core
reset, where CLIP is not specified.

The monitor reads nets inside the design, so it is compiled only where
``WOLA_CLIP_MONITOR`` is defined. ``make sim-verilator-eco`` defines it, and CI
now runs that target beside the sign-off function checks. A first attempt ran
it as a second sign-off bench of the ECO top, defined only there. The design
check accepted it, but the mutant check failed to build it, because the mutant
runs simulate a flat netlist whose internal nets have no names:

::

   ERROR mutants      0 of 1 items passed, 116 s
           error run: the bench does not build: %Error: build/eco/tb/wola_tb.sv:849:15:
           Can't find definition of 'core_rst_n' in dotted variable/method: 'dut.core_rst_n'

The second bench was removed. In the sign-off bench itself the design check
refuses any reference into ``dut`` (``bench/inside``).

The meetings that the monitor checked in ``make sim-verilator-eco`` are given
in the following table. Every run ended with BENCH PASS.

====================================  =====  ======  ======  =====  =====
Run                                   Edges  CLIP_I  CLIP_Q  COUNT  Wrong
====================================  =====  ======  ======  =====  =====
``fullscale``                         1      1       1       1      0
the other 11 runs                     0      0       0       0      0
====================================  =====  ======  ======  =====  =====

The one meeting is the clear of 0x7 issued at edge 35,743 during carrier 3's
continuous clip. It is carried out at edge 35,753, where both rails saturate:

::

   CLIP at cycle 35753: clip I 1 Q 1 meets clear 111, CLIP 18bb0003, expected 00010003 next
   CLIP clip against clear: 1 edges checked, CLIP_I 1, CLIP_Q 1, COUNT 1, 0 wrong

The check for a run without meetings was seen to fail on a scratch copy of the
``fullscale`` case in which the write at 35,743 holds 0 and the ranged read
after it accepts any value:

::

   CLIP clip against clear: 0 edges checked, CLIP_I 0, CLIP_Q 0, COUNT 0, 0 wrong
   BENCH FAIL fullscale: no counted clip met a clear of CLIP_I

Planted mutant
--------------

In a scratch copy of build/eco, never committed, ``wola_clip_status`` was
changed so that the clear wins: ``count_next`` is 0 under CLEAR_COUNT, and each
flag is ``((counted & clip) | flag) & ~clear``. Built without assertions
(``--no-assert``), the testbench with the monitor failed ``fullscale`` in
Verilator and passed the other 11 runs:

::

   CLIP at cycle 35753: clip I 1 Q 1 meets clear 111, CLIP 18bb0003, expected 00010003 next
   CLIP at cycle 35753 after a clip met a clear: expected 00010003, got 00000000
   register read at cycle 42938: address 003 bits 31:16 6828, accepted 6710 to 6831
   CLIP clip against clear: 1 edges checked, CLIP_I 1, CLIP_Q 1, COUNT 1, 1 wrong
   BENCH FAIL 1 CLIP values wrong where a clip met a clear

The simulator of ``make sim`` gave the same testbench lines on ``fullscale``,
with the RTL assertion left out by defining ``SYNTHESIS``, and again with it
in, where the assertion also fired (Tools, section 4.5). With assertions,
Verilator printed the monitor's two lines and then stopped on the RTL
assertion. The true RTL passed ``fullscale`` with the monitor in both
simulators, with and without assertions.

Function checks
---------------

``make bench-signoff-eco THREADS=4`` (build/signoff/wola_top_eco.bench, 11
minutes) ended as follows:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 673 s
   SIGNOFF PARTIAL wola_top_eco (not signed off): 5 passed

The mutant figures before (r12) and after are given in the following table.

==========================  ========================  ========================
Figure                      r12                       r13
==========================  ========================  ========================
All modules                 28 of 30 (93.3%)          28 of 30 (93.3%)
Control logic               19 of 20 (95.0%)          19 of 20 (95.0%)
Survivors, all              17, 33                    17, 33
Survivors, control          102                       102
Coverage, lines / branches  99.0 / 98.2%              99.0 / 98.2%
==========================  ========================  ========================

The survivors are those of r12: 17 (``combiner_enable`` held at 1, which
changes power but no output), 33 (bit 12 of the discard count of
``u_carrier0``, which ``symbol_last + 1`` never reaches) and 102
(``tail_read_enable`` of ``u_carrier2`` held at 1 in slot 2). The draw holds
three mutants of the change: 0 (a constant bit of the combiner's ``under_q``
compare, caught by ``reg_reset``), 10 (``|clear`` held at 1 in the CLIP gate
enable, proved equivalent) and 105 (a constant bit of ``count + 1``, caught by
``reg_reset``). No mutant of the priority was drawn. The figures could not
change, since the mutant runs build the testbench without the monitor.

Not run or left open
--------------------

* A mutant that inverts the priority would still survive the sign-off mutant
  check, which runs neither the RTL assertion nor the monitor. The monitor
  guards the rule only in ``make sim-verilator-eco``.
* The single meeting clears all three fields while both rails clip. A clear of
  one flag while only the other rail clips, and CLEAR_COUNT alone against a
  clip, are not exercised, although the monitor would check the whole CLIP
  value there. The meeting depends on the phase of ``reg_clk``, and the
  monitor's count is what shows that it still occurs.
* The other runs were not repeated in the simulator of ``make sim``, and the
  netlist simulations, the whole sign-off and the own checks of the ECO top
  were not run.
