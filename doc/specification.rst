===========================
Umbrette-WOLA specification
===========================

Umbrette-WOLA is the transmit shaper and up-converter of a four-carrier LTE/NR
small cell. For each carrier it windows the IFFT's extended OFDM symbols by
overlap-add, interpolates them by four to the core rate and mixes them to the
carrier offset. The four carriers are then scaled, added and saturated into one
32-bit I/Q stream of one sample per core cycle, which leaves on the east edge
towards the DAC serializer. The block is built in IHP SG13G2 at 122.88 MHz as
two levels: the carrier partition ``wola_carrier``, placed four times, and the
top ``wola_top``. Ports, registers and protocols are specified in the interface
description. Integration rules for the chip are given in the integration notes.


1 Design overview
=================

1.1 Function
------------

Each carrier partition receives one carrier's symbols from the IFFT on a
valid/credit port and holds them in a 256-entry input buffer. The window stage
multiplies the first W samples of each symbol (its head) by a rising ramp and
adds the previous symbol's tail. The tail is the first W body samples of the
previous symbol (its cyclic suffix), stored while that symbol ran and multiplied
by the falling ramp. Two halfband filters then raise the rate from 30.72 MHz to
61.44 MHz and 122.88 MHz, and an NCO with a complex mixer shifts the carrier to
its offset.

The top holds the frame scheduler, which times every carrier's symbols against
the frame strobe, and the combiner, which applies each carrier's gain and adds
the four carriers. It also holds the register port, the memory BIST controller
for the 12 SRAMs, the IFFT input stages, the reset synchronizers and the clock
gates of the combiner and the BIST controller. From release 1.1 on it also
holds the clip status register CLIP beside the combiner (section 3.8), which
release 1.0 lacks.

The main figures are listed in the following table.

===================  ================================================
Item                 Value
===================  ================================================
Core clock ``clk``   122.88 MHz (8.138 ns)
Carrier sample rate  30.72 MHz, one sample every 4 core cycles
Carriers             4, each 15 kHz or 30 kHz subcarrier spacing
Output               32-bit I/Q, one sample every core cycle
Register port clock  20 MHz (50 ns), asynchronous to ``clk``
SRAMs                12, three in each partition
Estimated size       78,000 placed cells, 4 x 16,000 in the
                     partitions and 14,000 of the top's own
Latency limit        60 core cycles, 43 budgeted at ``HB1_TAPS`` = 19
Static drop limit    2% of 1.2 V per rail at 1.25 x peak power
Idle limit           15% of full-load standard-cell power
===================  ================================================

1.2 Size and the halfband 1 length
----------------------------------

The length of halfband 1, ``HB1_TAPS``, is the sizing parameter of
``wola_carrier``. It may be 19, 23, 27 or 31 and changes neither throughput nor
interfaces. After the first synthesis of the partition the value whose cell
count comes nearest 16,000 is chosen. The first synthesis (slow corner, layout
estimate, before scan and repair) gave the following counts.

=========  ======  =====================
T          Cells   Cells without buffers
=========  ======  =====================
19         17,878  17,562
23         19,185  18,784
27         20,059  19,568
31         20,556  20,091
=========  ======  =====================

``HB1_TAPS`` is therefore 19. The partition stays about 12% above the planned
16,000 cells at the shortest allowed filter. Halfband 1 (7,040 cells at T = 23),
the mixer (4,654) and the window (3,527) are the largest units. The top's own
logic synthesized to 18,691 cells, 33% above its estimate of 14,000, mostly in
the combiner's eight gain multipliers (10,223 cells). No logic is added to reach
a size and no function is cut to stay under it. Counts after placement are given
in the README's results table and in runs/.

The cell ceilings of the sign-off limits are 32,000 for ``wola_carrier`` and
28,000 for the top's own logic, twice the estimated counts.

The RTL is frozen at this size and with the partition outline of section 9.1.
Any later change of the RTL needs a reason from a report, a review finding or
a failing test, and is recorded in runs/.

Release 1.1 adds CLIP to the top as a functional change on the routed top of
release 1.0, whose placement, pins and outline are kept. The partitions do not
change. Figures in this specification that come from a layout run belong to
release 1.0. The cell counts, timing and power of the release 1.1 top are
given in the run record of that change in runs/.

Release 1.3 adds groups of spare cells to the routed partition and top of
release 1.2 (section 13). It changes no function and no pin.


2 Numerologies and frame timing
===============================

2.1 Numerologies
----------------

Each carrier uses one of two numerologies, chosen by the NUMEROLOGY bit of its
CTRL register. A symbol consists of P prefix samples (window extension, then
cyclic prefix) followed by an N-sample body. The parameters are given in the
following table.

==  =======  ====  ===============  ========  ===========  =====
mu  Spacing  N     P, first symbol  P, other  Symbols per  W max
                   of each half     symbols   half
==  =======  ====  ===============  ========  ===========  =====
0   15 kHz   2048  160              144       7            128
1   30 kHz   1024  88               72        14           72
==  =======  ====  ===============  ========  ===========  =====

Both numerologies fill a half exactly (2,208 + 6 x 2,192 and 1,112 + 13 x 1,096
samples). A 15 kHz slot is 14 symbols and spans one subframe. A 30 kHz slot is
14 symbols and spans one half. W max never exceeds the shortest prefix of its
numerology, so a head never reaches the body of its own symbol and a tail never
reaches beyond the prefix of the next.

2.2 Frame timing
----------------

Frame time is counted in carrier samples. The time units are given in the
following table.

========  ===============  ===========
Unit      Carrier samples  Core cycles
========  ===============  ===========
Sample    1                4
Half      15,360           61,440
Subframe  30,720           122,880
Frame     307,200          1,228,800
========  ===============  ===========

The frame position of a sample is p = half x 15,360 + sample, with half in 0 to
19, and it wraps at 307,200. A half boundary is a position with p mod 15,360 = 0
and a subframe start is a position with p mod 30,720 = 0.

The TIMING register holds the start position p0 (START_HALF and
START_SAMPLE). A frame strobe is a one-cycle pulse on ``frame_strobe``. When it
is sampled at edge Es, position p0 is given the read slot Es + 32 and the timing
runs (TIMING.RUNNING = 1). From then on the read slot of position
p is

::

    R(p) = Es + 32 + 4 (p - p0)

counted across halves and frames. The read slot is the edge at which the carrier
input reads a sample from its input buffer, and every carrier uses the same
slots.

The carriers' symbol timing starts at the first half boundary at or after p0
(p0 itself when START_SAMPLE is 0). Until then every carrier is muted and has no
tail. From that boundary on, every carrier has a symbol boundary at every symbol
of its current numerology, whether it is muted or not. Before the first strobe
after a core reset nothing is scheduled and ``dac_valid`` is 0.

A strobe that arrives while the timing runs is handled as follows. A strobe
sampled at edge Es + 1,228,800 k (k = 1, 2, ...), exactly a whole number of
frames after the strobe that started the timing, while TIMING holds the same
start position as then, is the expected strobe and changes nothing. Any other
strobe restarts the timing as described above, from its own edge. Every carrier
is then muted until the next half boundary, its tail is dropped and its phase
reference is reset. After a restarting strobe sampled at Es, ``dac_valid`` is 0
from edge Es + 2 to Es + 47, and at Es + 1 it still follows the timing that the
strobe ends. Output samples that still carry data from before a restart are not
specified. A restarting strobe may come only while every carrier is muted and
flushed and its input buffer is empty, with all 256 credits at the IFFT.
Otherwise the host pulses ``rst_n`` before the strobe. The top's testbench runs
use one strobe, or strobes exactly 10 ms apart, and the partition testbench's
``restart`` run moves the timing by a restart (section 14.3).

2.3 Symbol settings and when they apply
---------------------------------------

The scheduler gives each symbol k of carrier c the settings in the following
table.

==========  ===================================================================
Setting     Value
==========  ===================================================================
mute        not CTRL.ENABLE
mu          CTRL.NUMEROLOGY
P           long or short prefix of mu, by the symbol's position in its half
N           2048 (mu = 0) or 1024 (mu = 1)
W           CTRL.WINDOW, clamped to W max of mu
W_next      W of symbol k + 1, clamped to W max of that symbol's numerology
tail_valid  1 if symbol k - 1 was unmuted, 0 for the first symbol of the timing
phi         phase at the start of the symbol (section 3.6)
fcw         NCO_FCW
==========  ===================================================================

The settings of symbol k + 1 are fixed while symbol k starts. They are taken
from the CTRL and NCO_FCW registers within the 32 core cycles that end at edge
R_k - 5 (the latching interval), where R_k is the read slot of the first sample
of symbol k. A write carried out in the core before that interval applies to
symbol k + 1. A write carried out after it applies to symbol k + 2 at the
earliest. For a write carried out inside the interval either outcome is
allowed. The first symbol of the timing takes its settings in the same way, in
the 32 cycles that end at its own edge R - 5.

A numerology may change only at a subframe start. If the pending NUMEROLOGY
differs from that of symbol k and symbol k + 1 does not begin at a subframe
start, the whole pending CTRL is deferred. Symbol k + 1 then keeps the CTRL
settings of symbol k and the decision is taken again at the next symbol.
A NUMEROLOGY change must be carried out before or after the latching interval
of the symbol that precedes a subframe start, never inside it, because the
IFFT cannot serve both symbol lengths. NCO_FCW is never deferred. The first
symbol of the timing uses the NUMEROLOGY in the register even if its half
boundary is not a subframe start.

GAIN is not latched per symbol. It applies in the combiner from the cycle in
which the write is carried out.


3 Signal processing
===================

3.1 Conventions
---------------

A sample is 32 bits, with I in bits [31:16] and Q in [15:0], each a 16-bit two's
complement number. I and Q pass through the window and the halfbands separately
and by the same rule. Two operators are used throughout:

* round_s(a) = (a + 2^(s-1)) >> s with an arithmetic shift, that is, rounding
  half up.
* sat16(a) clamps a to -32,768 to 32,767.

Every sum ahead of a rounding is computed exactly. Every stage that can grow
ends in round and sat16, so a full-scale sample saturates and never wraps.

3.2 Window
----------

For symbol k with input samples s[0] to s[P+N-1], the window output is

::

    y[n] = sat16(round_15(s[n] r[n] + t[n] (32768 - r[n])))   for n < W

    y[n] = s[n]                                               for n >= W

with r[n] = RAMP[128 mu + n] of the partition's ramp table. The tail is
t[n] = s_(k-1)[P_(k-1) + n], the first W body samples of symbol k - 1, when
tail_valid is 1, and 0 otherwise. Symbol k - 1 stored exactly these W samples
because its W_next equals W of symbol k. The input s is 0 in a muted symbol and
wherever the carrier input substitutes zero after an underflow or a
misalignment.

A ramp entry is a 16-bit unsigned number in which 32,768 stands for 1.0. With
entries in 0 to 32,768, y is a weighted mean of s and t and sat16 never acts.
A larger entry is used as written, 32,768 - r[n] is then negative, the sum is
still exact and sat16 limits the result. The table
holds 128 entries for each numerology and the block uses whatever is loaded. A
raised cosine, r[n] = round(32768 x 0.5 x (1 - cos(pi (n + 0.5) / W))), is the
usual content.

A muted symbol still receives the tail of the unmuted symbol before it, so a
burst ends on the falling ramp. The symbol after a muted symbol has
tail_valid = 0.

3.3 Halfband 1
--------------

Halfband 1 interpolates by two from 30.72 MHz to 61.44 MHz. It has
T = ``HB1_TAPS`` = 4M + 3 taps g[0] to g[T-1], symmetric about the centre tap
g[(T-1)/2] = 1. Odd taps other than the centre are 0. The even taps are designed
as h[k] = sinc((k - (T-1)/2) / 2) x kaiser(T, 6.0)[k], scaled so that the even
taps add up to 1, and quantized to G[k] = round(g[k] 2^17) as 18-bit signed
numbers. The generator model/gen_rtl_tables.py writes them for every allowed T
into rtl/wola_coefficients_pkg.sv. The values at T = 19 are given in the
following table, where taps k and 18 - k are equal.

======  ================
Tap k   G[k]
======  ================
0, 18   138
2, 16   -1,647
4, 14   6,699
6, 12   -20,371
8, 10   80,717
9       131,072 (centre)
======  ================

The input x is the window output stream of the carrier, one sample every 4
cycles, continuous across symbols and muted periods, and 0 before any sample.
The output is

::

    z[m] = x[(m - 2M - 1) / 2]                                   for odd m

    z[m] = sat16(round_17(sum over even k of G[k] x[(m - k) / 2]))   for even m

The odd outputs are copies, because (T - 1) / 2 = 2M + 1 is odd. For the even
outputs the two samples of each symmetric pair are added first (17 bits) and
then multiplied. The group delay is (T - 1) / 2 outputs, that is T - 1 core
cycles.

3.4 Halfband 2
--------------

Halfband 2 interpolates by two from 61.44 MHz to 122.88 MHz with the fixed taps
[-1, 0, 9, 16, 9, 0, -1] / 16. The output is

::

    w[j] = z[(j - 3) / 2]                                                  for odd j

    w[j] = sat16(round_4(-z[j/2] + 9 z[j/2 - 1] + 9 z[j/2 - 2] - z[j/2 - 3]))   for even j

Its group delay is 3 core cycles. Across both halfbands, input sample x[n] is
aligned with output w[4n + T + 2].

3.5 Aligned regions
-------------------

Let n_k be the index in the carrier's x stream of the first sample of symbol k.
The aligned region of symbol k is the range of output indices
4 n_k + T + 2 <= j < 4 n_(k+1) + T + 2. Phase and frequency of the NCO change at
region boundaries, so the filters' ringing from symbol k - 1 is mixed with the
settings of symbol k.

3.6 NCO
-------

Within the aligned region of symbol k the phase of output j is

::

    theta[j] = phi_k + fcw_k (j - 4 n_k - T - 2)   mod 2^32

where fcw is the phase step per core cycle (2^32 is one turn). The start phase
is phi = 0 at the first symbol boundary after the strobe that started the
timing, and

::

    phi_(k+1) = phi_k + 4 fcw_k (P_k + N_k)   mod 2^32

for every symbol, muted or not. The top keeps one free-running 32-bit phase
accumulator per carrier, which adds the current symbol's fcw every cycle and is
sent with each symbol. The phase after a mute is therefore fixed by frame time,
however long the partition's clock was stopped.

The sine table holds S[i] = round(32767 sin(2 pi (i + 0.5) / 1024)) for i = 0 to
255. It is written by model/gen_rtl_tables.py into rtl/wola_sine_rom.sv. With
p = theta >> 22 (10 bits), quadrant q = p[9:8] and index i = p[7:0], sine and
cosine are taken as given in the following table.

==========  ===========  ===========
Quadrant q  sin          cos
==========  ===========  ===========
0           S[i]         S[255 - i]
1           S[255 - i]   -S[i]
2           -S[i]        -S[255 - i]
3           -S[255 - i]  S[i]
==========  ===========  ===========

3.7 Mixer
---------

The mixer rotates each halfband 2 output by theta:

::

    I' = sat16(round_15(I cos - Q sin))

    Q' = sat16(round_15(I sin + Q cos))

As an example, I = Q = 30,000 at p = 128 (45 degrees, sin = 23,241,
cos = 23,099) gives I' = -130 and an exact Q' of 42,426, which saturates to
32,767.

3.8 Combiner
------------

The combiner adds the four carriers' mixer outputs with their GAIN registers
(unsigned, 0x8000 = 1.0):

::

    D_I = sat16(round_15(sum over c of GAIN_c I'_c))

and D_Q likewise. The east output is ``dac_data`` = {D_I, D_Q}. A carrier whose
partition clock is stopped contributes 0, because its ``out_data`` register
holds 0 before the gate closes (section 8.2).

From release 1.1 on, the register CLIP (interface description, section 3)
counts the output samples that saturate. Release 1.0 has no CLIP. A rail
saturates when its rounded sum lies outside -32,768 to 32,767, so a sum of
exactly 32,767 or -32,768 does not count. The RTL takes this from the same
compare by which sat16 selects its limit. A sample counts once, at the edge
where ``dac_data`` takes it, whether one rail or both saturate. At that edge
COUNT rises by 1, unless it holds at 0xFFFF, and CLIP_I or CLIP_Q is set for
each rail that saturates. Nothing counts at an edge where the combiner's clock
is stopped (section 8.3), although its saturation stage still holds the last
sample, so a held sample is never counted twice. A sample counts whether or
not ``dac_valid`` is 1, so samples still in flight after a restarting strobe
count. CLIP has a clock gate of its
own on the free-running clock, enabled by a counted sample or a clearing write.
A read returns the flags and COUNT of the same edge.

3.9 Output timing
-----------------

Let x_c[n] be the window output of carrier c for frame position p0 + n, with
x_c[n] = 0 for n < 0. Each carrier's w, I' and Q' follow from sections 3.3 to
3.7 with this indexing. The east output at edge Es + 48 + j is then D[j] for
every j >= 0, so the aligned output of the sample at position p appears at
edge R(p) + T + 18. The NCO phase ahead of the first symbol after a strobe is
not specified. The first (T + 5) / 4 samples of that symbol reach outputs ahead
of its aligned region, where that phase applies, so those outputs are 0 only
when these samples are 0. The generated cases send them as zeros.
``dac_valid`` is 1 at every edge from Es + 48 on while the
timing runs, and 0 before. A core reset clears it. While every carrier is muted
and its filters have been flushed, ``dac_data`` is 0.


4 Hierarchy and names
=====================

The names in the following table are fixed and are used by the sign-off limits.

===============================  =============================================
Item                             Name
===============================  =============================================
Top level and its configuration  ``wola_top``
Partition and its configuration  ``wola_carrier``
Partition instances              ``u_carrier0`` to ``u_carrier3``, written out
Core clock                       ``clk``
Register port clock              ``reg_clk``
Core reset                       ``rst_n``
Register port reset              ``reg_rst_n``
Modes                            ``func``, ``shift``, ``mbist``
Sizing parameter                 ``HB1_TAPS`` of ``wola_carrier``
===============================  =============================================

The RTL holds one module per file. The modules of each level are listed in the
following table.

=========================  =========  =======================================
Module                     Level      Function
=========================  =========  =======================================
``wola_top``               top        top level, the four partition instances
``wola_carrier``           partition  partition level
``wola_carrier_input``     partition  input buffer pointers, credits,
                                      first-sample check, discard
``wola_window``            partition  suffix capture, ramp and tail reads,
                                      overlap-add
``wola_halfband1``         partition  halfband 1
``wola_halfband2``         partition  halfband 2
``wola_nco``               partition  phase accumulator, sine and cosine
``wola_mixer``             partition  complex multiply
``wola_carrier_regs``      partition  STATUS and ramp access, cfg bus
``wola_bist_collar``       partition  BIST port drive and compare
``wola_frame_scheduler``   top        frame position, strobe, phases
``wola_symbol_scheduler``  top        one carrier's symbol settings
``wola_combiner``          top        gain, sum, saturation, east register
``wola_clip_status``       top        CLIP flags and count, from release 1.1
``wola_register_bridge``   top        register port, crossing, registers
``wola_mbist_controller``  top        March C- sequence
``wola_input_stage``       top        IFFT port registers and FIFO
``wola_reset_sync``        both       reset synchronizer
``wola_sync``              top        two-flop level synchronizer
``wola_clock_gate``        both       wrapper of ``sg13g2_slgcp_1``
``wola_sram_2p_256x32``    partition  input buffer wrapper
``wola_sram_1p_256x32``    partition  tail buffer wrapper
``wola_sram_1p_256x16``    partition  ramp table wrapper
``wola_coefficients_pkg``  partition  halfband 1 taps (generated)
``wola_sine_rom``          partition  sine table (generated)
=========================  =========  =======================================


5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are given in the following table. Uncertainty is 250 ps for setup
and 50 ps for hold in every mode. Timing must hold at the slow corner (1.08 V,
125 C) with 5% OCV, and hold also at the fast corner.

===========  =======================  ===================  =========
Clock        Function                 ``func``, ``mbist``  ``shift``
===========  =======================  ===================  =========
``clk``      core, north edge centre  8.138 ns             40 ns
``reg_clk``  register port            50 ns, asynchronous  40 ns
===========  =======================  ===================  =========

The sign-off limits state the ``clk`` period rounded to 8.14 ns. The only
crossings between the clocks are in the register bridge (interface
description, section 4.2) and at the reset and ``mbist_en`` synchronizers. Each
is bounded by a maximum delay of one core period (8.138 ns).

5.2 Resets
----------

``rst_n`` resets the core and ``reg_rst_n`` the register port's ``reg_clk``
side. Both are active low, asserted asynchronously and released through a
two-flop synchronizer of their own clock. The partition's ``rst_n`` comes from
the top's core synchronizer and is released once more through the partition's
own synchronizer on the ungated clock, so the partition's flops see a clean
release even while its gate is closed. With ``scan_mode`` = 1 every reset
synchronizer passes its input straight through, so the resets stay under the
tester's control while the chains shift. What a reset of one domain alone does
is specified in the interface description, section 10.

5.3 Modes
---------

The three modes are held by case analysis on the mode pins as the following
table gives.

=====  =============  ===========  ============  =============================
Mode   ``scan_mode``  ``scan_en``  ``mbist_en``  Clocks
=====  =============  ===========  ============  =============================
func   0              0            0             ``clk`` 8.138, ``reg_clk`` 50
shift  1              1            0             both 40 ns (25 MHz)
mbist  0              0            1             ``clk`` 8.138, ``reg_clk`` 50
=====  =============  ===========  ============  =============================

The flow's own constraints leave ``scan_en`` free so that the shift paths get
hold repair. The sign-off constraints of each mode fix it as in the table.


6 Pipeline and cycle offsets
============================

6.1 Cycle offsets
-----------------

Every offset counts rising edges of ``clk``. An input sampled at edge E is the
value present just before E. The offsets of one sample sent at its deadline
are given in the following table, relative to its read slot R. They are exact,
and the reference model and the testbench rely on them.

=========================================================  =================
Event                                                      Edge
=========================================================  =================
Top drives the partition's ``sym_`` inputs (first sample)  R - 5
Partition samples ``sym_start``                            R - 4
Sample sampled at the west port (deadline)                 R - 3
Partition input register (clock running, FIFO empty)       R - 2
Input buffer write                                         R - 1
Input buffer read (read slot)                              R
Following reads of the symbol                              R + 4, R + 8, ...
Aligned output in the partition's ``out_data``             R + T + 13
Aligned output in the top's band register                  R + T + 14
Aligned output in ``dac_data``                             R + T + 18
=========================================================  =================

Between the read and ``out_data`` the sample passes the buffer output register
(1 cycle), the window (3), the group delay of halfband 1 (T - 1) and of halfband
2 (3), the halfbands' arithmetic registers (3), the NCO and mixer (3) and the
output register (1). Between ``out_data`` and ``dac_data`` it passes the band
register (1) and the combiner with the east register (4).

6.2 Latency budget
------------------

Latency is counted from the edge E0 at which a symbol's first prefix sample is
sampled at the west port to the edge at which its aligned output is in
``dac_data``, with an empty input buffer and no contention. A sample sampled at
E0 can be read from E0 + 3 on, and read slots come every 4 cycles, so the worst
phase is E0 = R - 6, one cycle too late for slot R - 4. The budget at that phase
is given in the following table.

==============================================  ======  =========
Stage                                           Cycles  At T = 19
==============================================  ======  =========
West port register to partition input register  1       1
Partition input register to input buffer write  1       1
Write to the earliest read                      1       1
Wait for the read slot, worst phase             3       3
Buffer output register                          1       1
Window (multiply, overlap-add, saturation)      3       3
Halfband 1 group delay                          T - 1   18
Halfband 2 group delay                          3       3
Halfband arithmetic registers                   3       3
NCO and mixer                                   3       3
Partition output register                       1       1
Band register                                   1       1
Combiner and east register                      4       4
Total                                           T + 24  43
==============================================  ======  =========

The limit is 60 cycles, and it holds for every allowed length (43, 47, 51 and 55
cycles at T = 19, 23, 27 and 31). The multipliers get no pipeline stages beyond
this budget. The latency run measures the sample sent at R - 3, R - 4, R - 5 and
R - 6 and reports the largest, which must equal T + 24.


7 SRAM use
==========

7.1 Macros
----------

Each partition holds the three SRAMs in the following table. Sizes are from the
kit's LEF and clock-to-output times from its slow-corner Liberty.

============  ===================================  ===============  ==========
SRAM          Macro                                Size (um)        Clock to Q
============  ===================================  ===============  ==========
Input buffer  ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97  5.31 ns
Tail buffer   ``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78  5.18 ns
Ramp table    ``RM_IHPSG13_1P_256x16_c2_bm_bist``  236.80 x 118.78  5.00 ns
============  ===================================  ===============  ==========

Every SRAM output is captured by a register at the macro's pins with no logic in
between, because the clock-to-output time leaves no room for more. ``A_DLY`` and
``B_DLY`` are tied to 1, and ``A_BIST_CLK`` and ``B_BIST_CLK`` are on the
clock net of ``A_CLK``. Each SRAM stands behind a wrapper module.

The input buffer's port A writes arriving samples (up to one per cycle) and its
port B reads one sample per sample period. The tail buffer has two 128-entry
halves, and consecutive symbols alternate between them, so the suffix that a
symbol stores never overwrites the tail that its own head reads. The ramp table
holds 128 entries for each numerology at address 128 mu + n.

7.2 Access slots
----------------

Within each 4-cycle sample period every SRAM access has a fixed slot. The slots
are counted from the read slot R of the period, and the partition reloads its
sample-period counter at every ``sym_start``, so a stopped clock never shifts
them. The slots are given in the following table.

============  ==================================  =========
SRAM          Access                              Slot
============  ==================================  =========
Input buffer  port B read of the head entry       R
Input buffer  port A write of an arriving sample  any cycle
Ramp table    window read of sample n             R
Tail buffer   tail read of sample n               R
Tail buffer   suffix write of sample n - 1        R + 1
Ramp table    configuration read or write         R + 2
============  ==================================  =========

A configuration access to the ramp table therefore never meets or delays a
window read, and the tail buffer's write and read never meet. The input buffer
has no conflict handling of its own. The read slot reads only an entry written
at edge R - 1 or earlier, so port B never reads the address that port A writes
in the same cycle. The outcome when an entry is not there in time is
specified in the interface description, section 12. During memory BIST no
functional access takes place (section 12).


8 Clock gating and idle
=======================

8.1 Partition root gate
-----------------------

Each partition's clock pin feeds a root clock gate (``wola_clock_gate`` around
``sg13g2_slgcp_1``, GATE from the retimed enable, SCE from ``scan_en``) placed
beside the pin. The enable ``clk_en`` is retimed by one flop on the ungated
clock, which resets to 1. Everything else in the partition except that flop and
the reset synchronizer runs on the gated clock. From release 1.2 on, part of it
runs on the group gates of section 8.5, which take the same retimed enable. If
the retiming flop samples ``clk_en`` = 1 at edge t, the gated clock delivers
edges from t + 1 on. The top treats the partition clock as running from t + 2
on, to keep one cycle of margin. A top register that the partition samples,
such as ``cfg_valid``, is sampled at the edge after the one that loads it, so
the top loads it only at an edge before which ``clk_en`` of that carrier is 1.

The retiming flop is clocked at the root, about one insertion delay ahead of the
port registers (about 1.5 ns at the slow corner and 0.7 ns at the fast corner,
estimated before the clock tree). It is listed as a timing offset with that
reason, and the ``clk_en`` budget counts from the root arrival at both levels.

8.2 Activity and flush
----------------------

The partition's registered output ``out_active`` is 1 while any of the
following holds, and resets to 1:

* the current symbol is unmuted (the top covers the next one)
* a discard or a credit return is pending
* a configuration or BIST access is in progress
* fewer than 160 cycles have passed since the last window output that can be
  nonzero (the last sample of an unmuted symbol, or the last tail sample of a
  muted symbol with tail_valid = 1)

In cycles, with R the first read slot of a symbol and L = R + 4 the edge at
which the window output of the last sample read at slot R appears, ``out_active``
rises at R - 2 for an unmuted symbol, one edge after ``cfg_valid`` or
``bist_enable`` is sampled, and falls at L + 162 after the last window output
that can be nonzero, five edges after ``bist_enable`` falls, and one edge after
the last credit or ``cfg_ack``.

The flush covers the filters' full response. The last sample that a nonzero
window output x[n] affects is w[4n + 2T + 4], which reaches ``out_data``
2T + 11 cycles after x[n] leaves the window, 49 cycles at T = 19 and 73 at
T = 31. After 160 cycles halfband 1, halfband 2, the mixer and ``out_data`` all
hold 0, also with W = 0. The combiner keeps adding the carrier's ``out_data``,
which is 0 from then on.

8.3 Enables from the top
------------------------

The top raises ``clk_en`` of carrier c while any of the following holds:

* ``out_active`` of the partition is 1
* the scheduler has carrier c unmuted in the current symbol or in the latched
  next symbol
* the timing runs and carrier c has not yet started its first symbol
* the carrier is in the last four sample periods before a symbol boundary or
  in the three after it
* the input stage's FIFO for c holds a sample, or its port register does
* a configuration access to c is pending
* memory BIST runs
* the core left reset less than 8 cycles ago

The window around each boundary lets the partition sample every
``sym_start``, muted or not, at the cost of about 30 cycles per symbol. A
partition whose gate is closed therefore still finds a symbol that the IFFT
began before a mute, and discards it. The window is also needed because the
halfbands' leading samples of an unmuted symbol reach the mixer while the
preceding muted symbol's phase applies, so the partition must have taken that
symbol's ``sym_start`` and phase.

The combiner has its own gate, enabled while any carrier's ``clk_en`` is 1 and
for 16 cycles after the last, which covers its 5-cycle depth. The BIST
controller's gate is enabled while ``mbist_en`` is 1 or BIST is busy.

8.4 Local gates in the top
--------------------------

Four groups of the top's registers load seldom and run on gates of their own
(``wola_clock_gate``, SCE from ``scan_en``), whose enable is the group's load
condition in the same cycle, not retimed. The groups are given in the
following table.

==========================  =================================  =====  ========
Group                       Enable                             Gates  Bits
==========================  =================================  =====  ========
Input FIFO entries          a push into the FIFO               4      4 x 132
Symbol settings registers   a restart or a symbol start        4      4 x 126
Carrier register file       a write to a carrier register      1      232
CLIP flags and COUNT        a counted clip or a CLIP clear     1      18
==========================  =================================  =====  ========

Each register of a group changes only when its group's enable is 1, so the
gates change no function. The input stages' port registers, the FIFO
pointers, ``sym_start``, the symbol length counts and the phase accumulators
stay on the free clock. The first three groups were gated after the idle
measurement on the final netlists of run r06, which gave 15.4% of full load
(over the limit of section 8.6), with the top's ungated registers taking 10.6
of the 16.4 mW in idle.

The CLIP group exists from release 1.1 on. Its gate ``u_clip_gate`` sits on
the free-running clock, not behind the combiner's gate, so that a clearing
write acts while the combiner's clock is stopped. A clip counts only at an
edge that the combiner's gate passes (section 3.8), and at idle that gate is
closed, so CLIP's flops take no clock at idle unless the host writes a clear
to CLIP.

8.5 Partition group gates
-------------------------

From release 1.2 on, the partition's registers that load in one slot of the
sample period, or once a symbol, run on clock gates of their own beside the
root gate. Releases 1.0 and 1.1 have one partition gate, the root gate of
section 8.1. The groups are given in the following table, where the slot is
the value of ``slot`` in the cycle before the edge. The flop counts are those
of the synthesized release 1.2 partition at ``HB1_TAPS`` = 19.

============================  ===================================  =====  ==========================
Gate instance                 Registers                            Flops  Load condition
============================  ===================================  =====  ==========================
``u_window_stage1_gate``      window difference stage              115    slot 1
``u_window_stage2_gate``      window product stage                 42     slot 2
``u_halfband1_delay_gate``    halfband 1 delay line                256    slot 3
``u_halfband2_history_gate``  halfband 2 history                   96     slot 1 or 3
``u_sample_control_gate``     input sample controls                31     slot 1
``u_symbol_settings_gate``    input symbol settings                40     ``sym_start``
``u_nco_symbol_gate``         NCO ``phase_hold``, ``step_hold``    64     ``sym_start``
``u_nco_step_gate``           NCO ``step``                         32     ``countdown`` = 1
============================  ===================================  =====  ==========================

The window product stage keeps 21 of the 35 bits of each product, as in
release 1.0, because the 14 lowest bits never reach the rounded window output
of section 3.2. The delay line has 32 flops for each of its
(``HB1_TAPS`` - 3) / 2 positions. The input symbol settings are the registers
that ``wola_carrier_input`` loads only at ``sym_start``, which leaves out
``symbol_active`` and ``sample_index``. The NCO's step loads 29 edges after
the phase and step hold registers at ``HB1_TAPS`` = 19 and can meet a later
symbol start, so it has a gate of its own. The group gates hold 676 of the
partition's 1,881 flops and the root gate 1,202. The retiming flop and the two
flops of the reset synchronizer stay on ``clk``.

Each gate's GATE input is the retimed enable of section 8.1 ANDed with the
group's load condition in the same cycle, and its SCE is ``scan_en``. While
the partition is in reset the load condition is taken as true, so every gate
is open under reset, as the root gate is, and the gated registers take clock
edges while their reset is asserted, as in release 1.0. Note that a
simulation which starts with the reset already asserted sees no reset edge
and clears such a register only at a clock edge. The
gated registers have no hold multiplexer, and the latch of the gate passes
exactly the edges at which release 1.0's multiplexer took new data. The
partition's pins are therefore those of release 1.0 in every cycle while
``scan_en`` = 0, through resets, mutes, numerology changes, memory BIST and
stops of ``clk_en``. While ``scan_en`` = 1 every gate passes every edge, as the
root gate does, so every flop takes every shift edge. Note that the RTL, which
has no scan path, then differs from release 1.0's, since a gated group loads
at every edge instead of holding.

Every gate sits on ``clk`` beside the root gate, not behind it, so every sink
is one gate stage from the pin as in release 1.0, and a group stops whenever
the root gate closes. Registers that load on most edges stay on the root gate.
These are the window's 38 SRAM port registers, whose enables clear on the edge
after they are set and whose addresses load in slots 2 and 0 (ramp table) or
2 and 3 (tail buffer), and the NCO's accumulator and sine stage, the mixer,
the halfband 1 accumulators and the halfband 2 output, which load at every
edge.

A gate of the window product stage or of the sample controls that passed
every edge would change no pin, because an extra load there rewrites the
value that the register holds whenever that value is read. The product is
read only at slot 3 edges, and its inputs change only at slot 1 edges. The
sample controls' inputs change only at slot 0 edges and symbol starts, and
each of these edges is followed by a slot 1 edge. For the other groups an
extra edge changes the function.

The mean clock arrival at each group gate's registers must lie within 50 ps
of the mean arrival at the root gate's registers, at the slow and the fast
corner. It is read on the built clock tree before repair. The budget is set by
two figures of 50 ps. The first is the window in which the clock arrival at
the port registers, which stay on the root gate, must stay around release
1.0's arrival at each corner (1.232, 0.773 and 0.508 ns at the slow, typical
and fast corners in sign-off's clock check of r12), so that the top's tree
balance and port budgets hold. The tree therefore cannot balance a slower
group branch by delaying the root branch. The second is the hold uncertainty
of section 5.1. Paths between root and group sinks, such as ``window_data``
into the delay line and the scan links between groups, see the skew on top of
that uncertainty.

The power targets of release 1.2 are given in the following table. Each is
taken by the sign-off power check over the workload window at the typical
corner, the window of release 1.0.

=====================================  ===================  ===========================
Figure                                 Target               Releases 1.0 and 1.1
=====================================  ===================  ===========================
Partition, own workload                at most 22.5 mW      25.04 mW (r10, r12)
Top with four partitions               at most 110.0 mW     119.76 mW (r10), 119.81 mW
                                                            (r12, ECO top)
Idle against full-load cell power      at most 15%          7.6% (r10, r12)
=====================================  ===================  ===========================

The partition target is 10% below release 1.0's figure. The idle ratio is
measured as section 8.6 states.

8.6 Idle
--------

The block is idle when every carrier is muted and flushed. The frame scheduler,
the register bridge, the phase accumulators and the clock tree up to the gates
keep running, but for the local gates of section 8.4. Every partition gate, the
combiner gate, the BIST gate and, from release 1.1 on, the CLIP gate are
closed, except that each partition gate opens for about 30 cycles around every
symbol boundary, under 1% of the time. Idle standard-cell power must be at
most 15% of full-load standard-cell power, where full load is the workload run
(four carriers, full-scale random QAM, widest windows, NCOs at extreme
offsets).

By the cell estimates about 6,400 of the 78,000 cells stay clocked in idle (the
frame scheduler, the register bridge and part of the ports and resets), about
8%, which leaves the clock trunk to the four partition gates within the limit.
This is an estimate. The measured ratio of release 1.0, from the idle and
workload runs on the final netlists of run r10, is given in the README's
results table and runs/. That of release 1.1 is given in the run record of
its change.

The group gates of section 8.5 sit on the free clock, so the buffers that
carry ``clk`` from the partition's pin to them keep running in idle, as the
tree up to the root gate does. Release 1.2 therefore reads 7.89 mW in idle
against release 1.1's 7.43 mW. The buffers ahead of the gates add 0.54 mW
over the four partitions and the gates' clock pins 0.06 mW, less 0.14 mW
that the gated flops, the smaller tree behind the root gate and the logic
save (split by instance in run r19).


9 Floorplan
===========

9.1 Partition outline
---------------------

The partition is a landscape rectangle of aspect ratio 1.5:1 at 52% utilization
(standard cells and macros over the core area). The outline was first derived
from the estimates and then recomputed from the first placed area at
``HB1_TAPS`` = 19, as the following table shows. It is fixed at RTL freeze.

=====================================================  ===========  ===========
Quantity                                               Estimate     Placed
=====================================================  ===========  ===========
Standard cells after scan and repair                   288,000 um2  285,837 um2
SRAMs (96,267 + 49,488 + 28,127 um2)                   173,882 um2  173,882 um2
Total placed area                                      461,882 um2  459,719 um2
Core area at 52%                                       888,235 um2  884,075 um2
Height, whole 3.78 um rows (204)                       771.12 um    771.12 um
Width, 1.5 x height on the 0.48 um site grid           1,156.80 um  1,156.80 um
Core area of the outline                               892,032 um2  892,032 um2
Utilization of the outline                             51.8%        51.5%
=====================================================  ===========  ===========

The die adds one row at the south and north and six sites at the west and east
edges, 1,162.56 x 778.68 um, so that the rails and the TopMetal1 supply straps
end inside the die. The partition has no ring of its own.

9.2 Partition SRAM rows and pins
--------------------------------

The three SRAMs are 1,356 um wide together, so they need two rows. The input
buffer stands at the west end of the south edge. The tail buffer joins it at the
east end of that row only if the partition is at least 1,160 um wide. At
1,156.80 um the ramp table takes the east end of the south row, and the tail
buffer stands in a second row above the east end of the first, with a channel of
at least 40 um between the rows. The north (pin) edge of the input buffer stays
open to the logic above it. Every SRAM is placed MX, so its pin edge faces the
logic, and none is rotated, because their upright Metal4 supply bars must cross
the horizontal Metal5 straps.

All signal pins of the partition are on its north edge (in R0). The ``in_``
group is at the west end, the ``out_`` group at the east end, and the clock,
``clk_en``, ``sym_``, ``cfg_``, ``bist_`` and ``scan_`` pins lie between them.
Every input is registered within 50 um of its pin and every output is driven by
a register within 50 um of its pin. Data flows from the north-west corner down
to the SRAMs and back east to the mixer at the north-east corner.

9.3 Top outline
---------------

The four partitions form a two-by-two array with 30 um channels. ``u_carrier0``
(north-west) and ``u_carrier1`` (north-east) are placed R0, ``u_carrier2``
(south-west) and ``u_carrier3`` (south-east) MX, so every partition's pin edge
faces outward. The top adds three bands around the array, as the following table
gives.

=====  ======  =======================================================
Band   Depth   Contents
=====  ======  =======================================================
North  260 um  register bridge, frame scheduler of carriers 0 and 1,
               BIST controller, clock root, resets, IFFT ports and band
               registers of carriers 0 and 1
South  200 um  scheduler of carriers 2 and 3, IFFT ports and band
               registers of carriers 2 and 3, routes of the south row
East   160 um  combiner and DAC output registers, CLIP from
               release 1.1 on
=====  ======  =======================================================

The outline follows from these figures, the partition die of section 9.1 and a
30 um strip along the west edge that holds only the supply spines, as the
following table gives.

=========================================  =======================
Quantity                                   Value
=========================================  =======================
Array (two dies and a 30 um channel each)  2,355.12 x 1,587.36 um
Top width (west strip, array, east band)   2,545.12 um
Top height (south band, array, north)      2,047.36 um
Aspect ratio                               1.24:1
=========================================  =======================

The partition origins (lower-left corners of their outlines) are given in the
following table.

==============  ===========  ========  ========
Instance        Orientation  x (um)    y (um)
==============  ===========  ========  ========
``u_carrier2``  MX           30.00     200.00
``u_carrier3``  MX           1,222.56  200.00
``u_carrier0``  R0           30.00     1,008.68
``u_carrier1``  R0           1,222.56  1,008.68
==============  ===========  ========  ========

The IFFT ports of carriers 0 and 1 enter at the west end of the north band and
those of carriers 2 and 3 at the west end of the south band. Each partition's
outputs run east along its band to the combiner, so the channels carry only the
clock trunk, the north supply trunk and a few control signals.

9.4 Pin sides and routing layers
--------------------------------

The pin sides are given in the following table.

============================================  ================  ==========
Pins                                          Level             Edge
============================================  ================  ==========
``ifftK_*``, ``ifft_ready``                   ``wola_top``      west
``dac_valid``, ``dac_data``                   ``wola_top``      east
clocks, resets, strobe, ``reg_*``, test pins  ``wola_top``      north
every signal pin                              ``wola_carrier``  north (R0)
============================================  ================  ==========

The partition routes signals on Metal1 to Metal5. The top routes signals up to
TopMetal1, and TopMetal2 carries only power.


10 Power grid
=============

10.1 Layers
-----------

The grid of each level uses the layers in the following table.

================  ====================================================================
Level             Grid
================  ====================================================================
``wola_carrier``  Metal1 rails, horizontal Metal5 straps over the SRAMs (whose
                  supply pins are upright Metal4 bars), vertical TopMetal1 straps over
                  the whole partition, denser over the mixer and halfband 2. The
                  TopMetal1 straps are the partition's supply pins.
``wola_top``      Horizontal TopMetal2 straps across the whole top, joined by TopVia2
                  to every partition's TopMetal1 straps, densest along both rows'
                  outer edges. In the bands, the top's cells have Metal1 rails tied
                  up through Metal5 and TopMetal1 straps to TopMetal2.
================  ====================================================================

10.2 Supply taps
----------------

VDD and VSS each enter at five TopMetal2 taps from the chip's core ring, which
are the top's only supply pins. Two are on the west edge and two on the east
edge, one at the height of each row's outer (pin) edge, and one is on the north
edge at the vertical channel. The mixers sit at the rows' outer edges, those of
carriers 0 and 2 at the two ends of the vertical channel and those of carriers 1
and 3 at the array's north-east and south-east corners. Carrier 2's mixer is the
load farthest from every tap, so the straps are densest along the outer edges,
fed from the west and east taps at those heights. The north tap feeds the north
band's straps near the mixers of carriers 0 and 1. A trunk in a 30 um channel
cannot feed a mixer, since a 12.5 um TopMetal1 bar over 1,066 um has about
1.8 ohm.

10.3 Static drop
----------------

The static drop must be at most 2% of 1.2 V (24 mV) per rail at 1.25 times the
peak workload's power. Sign-off measures each level at 1.0 times that power,
where the drop is 1/1.25 of its value at 1.25 times. The drop is divided between
the levels as the following table gives.

============================================  ==============  =============
Level and path                                At 1.0 x        At 1.25 x
============================================  ==============  =============
``wola_carrier``, from its TopMetal1 pins     0.6% (7.2 mV)   0.75% (9 mV)
``wola_top``, taps to partition pins and top  1.0% (12 mV)    1.25% (15 mV)
Total                                         1.6% (19.2 mV)  2.0% (24 mV)
============================================  ==============  =============

The partitions' TopMetal1 straps also carry current through to neighbouring
straps and cells, which neither level counts, since the partition's analysis
starts at those straps and the top's ends there. A flat analysis of one grid,
from the taps through the partitions' TopMetal1 to every cell, is therefore also
held to 2% (24 mV) per rail at 1.25 times peak power, and to the current-density
limits of section 10.4.

10.4 Current density
--------------------

At 1.25 times peak power the current in every strap and via must stay under 70%
of the technology LEF's DC limit. The limits are given in the following table.

================  ==============  ===============
Layer             LEF limit       70%
================  ==============  ===============
Metal1            1 mA/um         0.7 mA/um
Metal2 to Metal5  2 mA/um         1.4 mA/um
Via1 to Via4      0.4 mA per cut  0.28 mA per cut
TopVia1           1.4 mA per cut  0.98 mA per cut
TopMetal1         15 mA/um        10.5 mA/um
TopVia2           10 mA per cut   7.0 mA per cut
TopMetal2         16 mA/um        11.2 mA/um
================  ==============  ===============

The drop and current-density figures of each analysis are given in the README's
results table and runs/ once measured.


11 Scan
=======

Scan uses ``sg13g2_sdfrbpq_1``. The flops are swapped after the floorplan and
stitched by location after global placement. Each chain holds flops of one
clock only, so no chain needs a lockup latch, and no chain ends on the first
stage of a synchronizer. ``scan_en`` gets a buffer tree at both levels. SRAMs
are not in the chains, since memory BIST tests them. The chains and their
numbering at the top's ports are given in the following table.

=========================  ===========  =====  =======================================
Chains                     Clock        Count  Top port bits
=========================  ===========  =====  =======================================
Chain j of ``u_carrierC``  ``clk``      4 x 4  ``scan_in[4C+j]``, ``scan_out[4C+j]``
Top, core                  ``clk``      4      ``scan_in[19:16]``, ``scan_out[19:16]``
Top, register port         ``reg_clk``  1      ``scan_in[20]``, ``scan_out[20]``
=========================  ===========  =====  =======================================

Each partition has ``scan_in[3:0]`` and ``scan_out[3:0]``, and the top passes
them to its own ports. In the RTL, before stitching, the partitions'
``scan_out`` and the top's ``scan_out[20:16]`` are 0. The chains shift at 25
MHz (both clocks at 40 ns) with ``scan_mode`` = 1 and ``scan_en`` = 1. The
clock gates pass the clock while ``scan_en`` = 1.

In release 1.1 the 18 flops of CLIP are stitched into the top's ``clk`` chain
that runs through the combiner in the east band, beside the combiner's
registers. The number of chains and their port bits do not change. Which of
chains 16 to 19 takes the flops, and its length, are given in the run record
of the release 1.1 change.


12 Memory BIST
==============

12.1 Algorithm
--------------

Raising ``mbist_en`` (synchronized in the top) starts March C- over all 12 SRAMs
in parallel, on addresses 0 to 255 with all-zero and all-one data:

::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

This is 10 operations per address, 2,560 per pass. The march runs twice. In
pass 0 the input buffer is written through port A and read through port B, and
in pass 1 it is written through port B and read through port A. The
single-port SRAMs run both passes in the same way.

12.2 Broadcast and compare
--------------------------

The controller broadcasts each operation to the four BIST collars over one
registered stage (``bist_enable``, ``bist_valid``, ``bist_write``,
``bist_pass``, ``bist_addr``, ``bist_data``). Each collar drives its three
SRAMs' BIST ports, compares the read data, registered at the macro pins, one
cycle later, and keeps a sticky fail bit per SRAM. The fail bits are cleared
when ``bist_enable`` rises.

12.3 Entry and exit
-------------------

On entry the collar first blocks every functional SRAM access, lets one cycle
pass with no access, then sets ``A_BIST_EN`` and ``B_BIST_EN``, and allows no
access in the cycle after. The controller sends its first operation 8 cycles
after ``bist_enable`` rises. Exit mirrors entry when ``bist_enable`` falls. The
SRAM datasheet forbids any access in the cycle before and after a change of
``A_BIST_EN``, and an RTL assertion checks this.

12.4 Results
------------

``mbist_done`` is 1 from the end of pass 1 until ``mbist_en`` falls. It rises
within 5,200 core cycles of the edge that samples ``mbist_en`` = 1.
``mbist_fail`` is the OR of all fail bits. The BIST register holds the fail bit
of each SRAM and the done flag (interface description, section 3). After a
complete BIST every SRAM holds zeros, and the partitions' functional state is
not specified, so the host must pulse ``rst_n`` before traffic and reload the
ramp tables.


13 Spare cells
==============

From release 1.3 on, both levels carry groups of spare cells, so that a later
functional change can be made on the metal and via layers alone. The groups
are added to the routed partition and top of release 1.2 on sites that held
fill, and no cell of release 1.2 is moved, removed or resized. Every data
input of a spare is tied low and every output is left open, so the spares
change neither the function nor the pins of either level. The spare cells are
marked do-not-touch, so no later resizing, buffering or removal step of the
flow changes them. How a change uses them is described in the integration
notes, section 12.

13.1 Group
----------

Each group holds the cells in the following table, placed together in one
box, so that a change finds every function within one short wire. The mix
serves the usual changes after tape-out: one or two register bits with their
decode and read-back, an extra term in an enable or a condition, a change of
polarity or select, and drive for one slow net.

====================  =====  =========  ==========================================
Cell                  Count  Width, um  Use
====================  =====  =========  ==========================================
``sg13g2_sdfrbpq_1``  2      16.80      a register bit or a retimed term, in the
                                        design's own scan register cell
``sg13g2_nand2_1``    2      1.92       decode and enable terms
``sg13g2_nor2_1``     2      1.92       decode and enable terms
``sg13g2_a21oi_1``    1      2.40       a term added to an existing condition
``sg13g2_o21ai_1``    1      2.40       a term added to an existing condition
``sg13g2_mux2_1``     1      4.80       a select or a hold
``sg13g2_xor2_1``     1      3.84       a polarity or a compare
``sg13g2_inv_2``      2      1.92       polarity
``sg13g2_buf_4``      1      3.84       drive for a long or slow net
``sg13g2_tielo``      4      1.92       the group's ties (section 13.2)
``sg13g2_tiehi``      1      1.92       a constant 1 for a change
====================  =====  =========  ==========================================

A group holds 18 cells on 72.00 um of row (150 sites), which is 272.16 um2 at
the row height of 3.78 um.

13.2 Names and ties
-------------------

The names of the spares are given in the following table, where NN is the
group number from 01 in two digits, CELL the master name without
``sg13g2_``, and K the index of the cell within its group from 0.

=========  ======================  ================================================
Item       Name                    Example
=========  ======================  ================================================
Cell       ``spare_gNN_CELL_K``    ``spare_g01_sdfrbpq_1_1``, ``spare_g07_nand2_1_1``,
                                   ``spare_g12_tiehi_0``
Tie net    ``spare_gNN_tie0_K``,   ``spare_g12_tie0_3``, driven by
           K from 0 to 3           ``spare_g12_tielo_3/L_LO``
New fill   ``SPARE_FILL_*``        fill in the sites that the spares leave free
                                   in a box
=========  ======================  ================================================

Every data input of a spare is on one of the four tie nets of its own group.
The tied pins are given in the following table, 30 a group.

========================================  ====================================  =========
Cells                                     Pins tied low                         Per group
========================================  ====================================  =========
``sg13g2_sdfrbpq_1``                      ``D``, ``SCD``, ``SCE``, ``RESET_B``  8
``sg13g2_nand2_1``, ``sg13g2_nor2_1``     ``A``, ``B``                          8
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``    ``A1``, ``A2``, ``B1``                6
``sg13g2_mux2_1``                         ``A0``, ``A1``, ``S``                 3
``sg13g2_xor2_1``                         ``A``, ``B``                          2
``sg13g2_inv_2``                          ``A``                                 2
``sg13g2_buf_4``                          ``A``                                 1
========================================  ====================================  =========

The kit's tie cells have no fanout limit of their own, so the Liberty's
default of 8 applies, and a tie net drives eight loads at most. A group
therefore needs four tie-low cells (design review, SC-5). Each tie net is a
routed wire and not an abutment, so a change can cut it on metal.

With ``RESET_B`` low each spare flop is held in reset, and its ``Q`` is 0 in
every simulation and on silicon. With ``SCE`` low it never shifts. The
tie-high output ``L_HI`` and every spare output (``Q``, ``Y``, ``X``) are left
open. The spare flops are in no scan chain, so the chains keep the flops,
order and lengths of release 1.2. The scan shift check of section 14.5 leaves
a spare flop out of the registers that the chains must hold only while its
``D``, ``SCD``, ``SCE`` and ``RESET_B`` are on tie-low nets and its ``Q``
drives nothing. A spare flop that a change uses is therefore held to the
chains like every design flop.

13.3 Clocks of the spare flops
------------------------------

A flop whose ``CLK`` is tied is an unclocked register pin to the timer, and a
case analysis on the pin does not clear it, so sign-off's ``constrained``
check would fail on every spare flop (design review, SC-1). Each spare flop's
``CLK`` is therefore on an existing leaf net of the clock tree, a net driven by
a ``clkbuf_leaf_*`` cell whose every sink is a register's clock pin. The two
flops of a group take the nearest leaf that stays within the fanout limit of
8 with both, measured from the group's first flop to the nearest cell on the
leaf. Only where no leaf has room for two does each flop take its own nearest
leaf with room. In the partition only leaves behind the root gate
``u_clock_gate`` take a spare, so the branches beside the root gate keep
their load and the spares stop with the partition's clock. The spare flops
are the only new sinks of either tree.

A spare flop on a leaf moves the clock arrival at the leaf's other sinks by a
few ps. On release 1.2's top the partition's port budgets are kept by as
little as 19 ps in setup (``bist_fail[1]``) and 8 ps in hold (``sym_start``),
and they are shared with releases 1.0 to 1.2.1 (integration notes, section
10.6). A leaf that clocks a register at either end of a port budget kept by
less than 50 ps therefore takes no spare. These are the budgets of the 53
partition pins in doc/generated/spare_tight_pins.txt, which ``make
spare-tight-pins`` writes from the result of release 1.2.1's port budget check
(r20). In the partition the registers are found from each such pin through
logic cells up to the first registers. In the top they are found from the
same pin of each partition instance, back to the top's launching registers for
an input and forward to its capturing registers for an output.

The clock pin of a spare flop takes about 2.6 uW at the typical corner (design
review, LP-2). This gives an estimate of 0.16 mW for the 60 spare flops of a
partition and 0.22 mW for the 84 of the top. Sign-off measured 21.47 mW for
the partition and 105.86 mW for the top in release run r21, 0.37 and 1.85 mW
above release 1.2.1, since the leaves' added wire toggles as well.

13.4 Sites
----------

Every cell of release 1.2 stays locked, so a group can use only sites that
held fill. A group's box is 30.24 x 30.24 um, 63 sites by 8 rows. The box
must hold the group's 150 sites in fill, among them two unbroken runs of
16.80 um for the flops. Outside the SRAM keep-outs the partition's cells fill
about 41% of the core, so a 20 x 20 um box holds only 150 to 240 um2 of fill
against a group's 272.16 um2 (design review, SC-2). At that density the
914 um2 of a 30.24 um box hold about 540 um2 of fill, twice a group, which
leaves room for the placement rules below.

The cells of a group are placed widest first in the rows of the box nearest
its centre, each where the following holds:

* the cell's Metal1 meets no Metal1 of another net of release 1.2's routing
* every pin that takes a wire (a tied input, ``CLK`` or ``L_LO``) has room
  for a via clear of other nets' Metal2 by 0.46 um in x and 0.2 um in y

Only fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``) that a spare covers
are taken out, chosen by master name. Decap cells are never removed, and a
box that would need one is not used. The sites that the spares leave free in
a box take new fill.

A later change needs free tracks beside its spares. Release 1.2's global route
guides are counted per 7.2 um gcell on Metal2 to Metal5 against each layer's
tracks, and a box in the busiest quarter of all candidate boxes is taken only
where the bound of section 13.5 needs it. Neither level needed one.

The keep-outs of each level are given in the following table.

================  ================================================================
Level             Keep-out
================  ================================================================
``wola_carrier``  each SRAM with a halo of 10 um
``wola_top``      the partition array, with a halo of 4 um around each instance
                  and the 30 um channels between the instances
================  ================================================================

The top's groups therefore lie in its north, south and east bands. The west
strip is narrower than a box.

13.5 Count and distance bound
-----------------------------

Every logic cell of a level must lie within its bound of a complete group,
measured as the Manhattan distance from the cell's centre to the centre of
the group's box. Logic cells are all standard cells except fill, decap and
antenna diodes, and neither the spares nor the SRAMs and partitions count. The
bound is 150 um in the partition and 200 um in the top.

Groups are placed one at a time. Each new group serves the logic cell that
lies farthest from every group so far, relative to its bound. Of the usable
boxes within that cell's bound, the group takes the one that brings the most
uncovered cells within their bounds, and a box outside the busiest quarter
before one inside it. Placing stops once every logic cell is covered and the
least count is reached, 30 groups in the partition and 36 in the top. The
stage fails when 40 groups in the partition, or 70 in the top, leave a cell
uncovered. A group that no cell needs, because every cell near it also lies
within its bound of another group, is then dropped, one at a time down to the
least count.

The ramp table's capture registers at the east end of the channel between the
SRAM rows lie at least 193 um from any site outside the SRAMs, their halos and
the channel (design review, SC-3). One group therefore sits in the channel
between the ramp table's halo and the tail buffer's, in the box from
(1,008.96, 139.86) to (1,039.20, 170.10) um, and the bound is 150 um
everywhere. The spare check accepts a bound of 200 um for the cells east of
x = 1,050 um where the plan writes it with its reason, for a layout whose
channel rows have no room. The partition's plan holds no such rule.

13.6 Insertion and routing
--------------------------

A stage of its own for each level (scripts/spares) works on release 1.2's
final routed database. It chooses the sites from that layout's DEF, fill and
global route guides and writes them with the keep-outs and the removed fill
into spare_plan.json beside the level's final.def. It then takes out the fill
cells in the boxes, creates the spares at their planned places with every
start cell locked, connects the ties and the flops' clocks, and puts fill back.
The stage stops if legalization moves a spare.

The router's incremental mode also moves untouched neighbours and clock
trunks, whatever their wire type (release 1.1's ECO routed 649 nets again). The
new nets are therefore routed in a session of their own, which reads the
layout from DEF and holds every other signal net as special wiring, and their
wiring is spliced into the placed DEF. Every other net keeps release 1.2's
wiring. The partition keeps release 1.2's LEF abstract byte for byte, since
its size, pins, pin shapes and obstructions do not change. The top's layout
reads that abstract, merges release 1.3's partition GDS and adds the top's own
groups.

The stage gave the figures in the following table in release run r21.

====================================  =============================  ==============================
Figure                                ``wola_carrier``               ``wola_top``
====================================  =============================  ==============================
Groups                                30                             42
Spare cells                           540                            756
Spare cell area                       8,165 um2                      11,431 um2
Fill cells taken out                  2,318                          3,279
New fill cells                        119                            228
Logic cells measured                  19,295                         24,501
Worst distance                        149.7 um, ``hold4563`` at      199.8 um, ``feed_near_12110022``
                                      (532.3, 636.9) um              at (1,559.3, 179.5) um
Bound                                 150 um                         200 um
Leaves held for the port budgets      14                             89
Leaves that took spare flops          30, two flops each             40
Nets routed                           150 (120 tie nets, 30 leaves)  208 (168 tie nets, 40 leaves)
Nets held as special wiring           19,552                         24,904
Routing violations                    0                              0
====================================  =============================  ==============================

13.7 Checks
-----------

The spare check (``make check-spares``) reads each level's final DEF and
netlist, its spare_plan.json and release 1.2's final DEF of that level, and
holds the items in the following table. It also writes the level's spare
list (integration notes, section 12.1).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Item
     - Holds
   * - groups
     - 30 groups in the partition and 42 in the top, numbered from 01 without
       a gap, each complete in cells and counts, named as in section 13.2,
       inside its box and at the places of the plan
   * - netlist
     - the same spares with the same connections in the netlist as in the DEF
   * - masters
     - the tied inputs and clock pins of section 13.2 for each master, as the
       kit's Liberty gives them
   * - ties
     - every tied input on a tie net of its own group, each tie net driven by
       its own tie-low cell alone, with eight loads at most
   * - clocks
     - each spare flop's ``CLK`` on a leaf net of release 1.2 driven by a
       ``clkbuf_leaf_*`` cell, which reaches registers' clock pins only, gains
       only spare flops and has eight sinks at most, and in the partition lies
       behind a clock gate
   * - outputs
     - no spare output connected except the tie-low outputs on their own tie
       nets
   * - keepouts
     - no spare over a keep-out of section 13.4 or over another cell
   * - distance
     - every logic cell within its bound of a complete group (section 13.5)
   * - start
     - every component of release 1.2 in its place, fill taken out only where
       the plan takes it and inside its group's box, no new cell other than
       spares and fill, and the decap count of release 1.2

``make check-spares-fail`` takes ``spare_g01_sdfrbpq_1_1`` out of a copy of
the partition's DEF and passes only when the check fails on group 01.

Sign-off's frozen check compares each level with release 1.2's final layout
of that level. It keeps placement, clock tree, logic, pins, pin order and
outline, and the spare flops stand under its exceptions by name as the trees'
only new sinks. Its goals are given in the following table.

========================================  ================  ============
Figure                                    ``wola_carrier``  ``wola_top``
========================================  ================  ============
``cells_added``                           510               714
``cells_moved``, ``cells_removed``,       0                 0
``cells_resized``
``nets_rerouted``                         at most 150       at most 208
========================================  ================  ============

The check counts only cells with a signal connection, so the open tie-high
cell of each group is not counted (17 cells a group), and neither is fill. It
counts the new tie nets as rerouted nets, with the leaves that took a spare
flop.

``make compare-sp-carrier`` simulates release 1.2's routed partition netlist
beside release 1.3's on every partition test and compares every output at
every edge, ``scan_out`` included. ``make compare-sp-carrier-top`` runs the
same two netlists under the top's testbench, which also stops the partition
clocks. ``make compare-sp-carrier-fail`` wires one spare's output onto a
datapath net and one datapath pin onto a spare tie, in copies of release 1.3's
netlist, and passes only when both runs end on a difference.


14 Verification
===============

14.1 Testbench
--------------

A self-checking testbench drives ``wola_top`` with four IFFT models and a
register-port host, and compares every ``dac_data`` word with the bit-exact
reference model in model/. It runs in Verilator, which sign-off uses, and in
the four-state simulator. The model writes each run's cases into
tests/cases/<run>/, and the files say that they are generated. All files are
hex, one value per line, for ``$readmemh``. The first line after the comment
gives the number of entries. The files are listed in the following table.

===========  ====================================================================
File         Words
===========  ====================================================================
events.hex   128 bits: {cycle[31:0], kind[7:0], arg0[23:0], arg1[31:0],
             arg2[31:0]}, sorted by cycle
ifft<c>.hex  64 bits: {flags[7:0], earliest_cycle[23:0], data[31:0]}, flags bit 0
             first sample, bit 1 resynchronization marker after a core reset
expect.hex   64 bits: {cycle[31:0], data[31:0]}, ``dac_data`` right after edge
             ``cycle`` with ``dac_valid`` = 1, bit 31 of cycle set for a skipped
             range
===========  ====================================================================

Cycles count rising edges of ``clk`` from the first edge after the testbench
releases both resets (edge 1). The event kinds are given in the following table.
Register accesses are performed in order, each after the previous one has
finished.

====  ==================================================================
Kind  Event
====  ==================================================================
01    frame strobe sampled at edge ``cycle``
02    register write, arg0 address, arg1 data, started at the first
      ``reg_clk`` edge at or after ``cycle``
03    register read, arg1 expected value, arg2 mask
04    core reset, ``rst_n`` low for arg1 cycles
05    register-port reset, ``reg_rst_n`` low for arg1 ``reg_clk`` cycles
06    ``mbist_en`` = arg1
07    expected ``mbist_done`` and ``mbist_fail``, arg1 = {fail, done}
08    end of run
09    ranged register read, bits 31:16 of the data from arg2[31:16] to
      arg1[31:16], bits 15:0 equal to arg1[15:0] under the mask arg2[15:0]
====  ==================================================================

An IFFT model offers each sample, in order, at the first edge at or after its
earliest cycle at which it holds a credit and ``ifft_ready`` is 1.

The model takes an access to CLIP to be carried out at one edge between 8 core
cycles after the earliest edge at which the host can raise its request and 122
core cycles after the latest. A read of CLIP whose COUNT can differ between
those edges is of kind 09, with the range of COUNT that they give, and its
flags must be the same at all of them. Kind 09 and the CLIP content of the runs
in section 14.2 belong to the testbench of release 1.1. The testbench of
release 1.0 (tb/wola_tb.sv) has neither. ``make eco-sources`` applies the test
patch in eco/, which adds them to a copy of the testbench and the model, and
copies the regenerated cases of ``fullscale``, ``core_reset``, ``reg_reset``
and ``mbist`` over the copy's cases.

14.2 Runs
---------

The testbench has the runs in the following table, selected with
``+test=NAME``. Together they must take less than 40 s in Verilator, and each
has a watchdog.

===================  ================================================================  ==============
Run                  Content                                                           Covers
===================  ================================================================  ==============
``workload``         four carriers, two at 30 kHz (W = 72) and two at 15 kHz           throughput,
                     (W = 128), full-scale random QAM, NCOs near -45, -15, +15 and     activity for
                     +45 MHz, several symbols each. Prints ``FIGURE                    power, DR-6
                     output_samples_per_cycle``, which must be at least 1.0
``latency``          one carrier, W = 0, FCW = 0, an impulse as each symbol's first    DR-1
                     sample, sent at R - 3, R - 4, R - 5 and R - 6 in four symbols.
                     Prints ``FIGURE latency_cycles`` (the largest), at most 60
``idle``             all carriers muted for a long stretch, register writes and        DR-5, R2-3,
                     reads to every partition (ramp and status), IFFT samples of the   idle power
                     next unmuted symbol sent while the gate is closed, nothing lost.
                     Prints ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``
``mute``             mute and unmute in mid-traffic with W = 0, 72 and 128, a symbol   DR-4, R2-1,
                     already begun when the mute applies, ``dac_data`` zero while all  R2-3, R2-6
                     are muted, a carrier with nonzero FCW muted for eight symbols
                     and unmuted, then every carrier muted for most of a frame and
                     unmuted across the expected strobe one frame after the first
``numerology``       30 to 15 kHz and 15 to 30 kHz at a subframe start with the        DR-2, R2-4
                     widest windows, a numerology write late in the last symbol
                     before a boundary (deferred), WINDOW = 200 clamped
``fullscale``        I = Q = 30,000 (DC) with FCW = 2^29, so outputs fall on           DR-6, ECO-1,
                     45-degree steps and saturate, the negative case at 135 degrees,   ECO-2, ECO-4
                     halfband worst-case patterns and combiner saturation. CLIP
                     (release 1.1): a clear during carrier 3's continuous clip with a
                     kind 09 read after it, D_I and D_Q saturated alone and
                     together, each read and then cleared in part, outputs at
                     exactly 32,767 and -32,768, which do not count, and one step
                     beyond, COUNT held at 0xFFFF, and a clear while every carrier
                     is muted and the combiner's clock is stopped
``underflow``        late samples (two of them sample 0), a missing and an early       DR-7
                     first flag on every carrier, discards ended by a first flag,
                     realignment at the next symbol, STATUS read and cleared
``core_reset``       ``rst_n`` alone, twice in mid-traffic and once idle, with a read   DR-10, R2-2,
                     and a write in flight at assertion (both carried out on the        ECO-1
                     reset state), an access issued during the reset, exactly 256
                     credits after it, traffic again after reconfiguration. CLIP
                     (release 1.1): a further core reset in mid-traffic while
                     carrier 2 (GAIN 0xFFFF) saturates both rails, a kind 09 read
                     before it while COUNT rises, and a read raised in the first
                     ``reg_clk`` cycle after its release, which returns 0. The run
                     fails if no access is raised in that cycle
``core_reset_scan``  the ``core_reset`` case with ``scan_mode`` raised (``scan_en`` =  scan reset
                     0) while the first core reset is held. After each release in      bypass
                     scan mode ``ifft_ready`` and every carrier's first credit must
                     come two edges earlier than after the functional release at
                     the start. In release 1.1 it holds the CLIP content of
                     ``core_reset``
``reg_reset``        ``reg_rst_n`` alone in mid-traffic, traffic unchanged, a write    reset of one
                     issued during it and carried out in the first ``reg_clk`` cycle   domain alone,
                     after release, writes that the register map ignores. CLIP         ECO-1
                     (release 1.1): carrier 2 (GAIN 0xFFFF) saturates in a burst
                     before the reset and in one across it, CLIP is read before
                     and after it with COUNT kept and still counting, a write of
                     the bits that do not clear is ignored, and a write of all
                     ones clears it. Release 1.4: after core resets, with every
                     carrier muted and TIMING at reset, seven timings whose
                     strobes lie 689 cycles apart, so that one STATUS read in
                     each, aimed at the end of the first boundary window, meets
                     every core edge of a ``reg_clk`` period, then 20 STATUS
                     reads while a begun muted symbol reaches the stopped
                     partition one sample every 8 cycles
``ramp_load``        reloads of the other numerology's ramp half during traffic, read  ramp port
                     back, then a switch to it at the next subframe                    against window
                                                                                       reads
``mbist``            ``mbist_en`` raised during traffic and dropped early, then both   DR-10, BIST,
                     passes, ``mbist_done`` without ``mbist_fail``, BIST register      ECO-1, ECO-3
                     read, then ``rst_n``, ramp tables read as zeros, traffic again.
                     CLIP (release 1.1): carrier 2 (GAIN 0xFFFF) saturates before
                     BIST, CLIP is read before BIST, read with mask 0 (not
                     checked) during the first BIST, and read as 0 after
                     ``rst_n``. Release 1.4: after a core reset, BIST entered
                     while four carriers transmit at their deadlines, in bursts
                     and early, the IFFT stopping at ``mbist_en``, register
                     accesses during BIST, ``mbist_done`` without
                     ``mbist_fail``, then ``rst_n``
===================  ================================================================  ==============

14.3 Partition testbench
------------------------

The partition's coverage and mutants are counted with a testbench of its own,
which drives ``wola_carrier`` at its pins. The top's enable terms hide
``out_active`` from the top's ports, and most of the partition's other outputs
reach them only through the combiner. The testbench drives the ``sym_``,
``cfg_`` and ``bist_`` buses and an IFFT model as the interface description
gives them, and compares ``out_data`` at every edge with cases of the reference
model. The cases are written by model/gen_carrier_cases.py into
tests/cases/carrier/<run>/. Most of them are one carrier of a run of the top's
cases, taken at the partition's pins. The files are listed in the following
table, in the conventions of section 14.1.

===========  ====================================================================
File         Words
===========  ====================================================================
symbols.hex  128 bits: {read[31:0], flags[7:0], prefix[7:0], window[7:0],
             window_next[7:0], phase[31:0], fcw[31:0]}, flags bit 0 mute,
             bit 1 numerology, bit 2 tail_valid
ifft.hex     64 bits: {flags[7:0], earliest[23:0], data[31:0]}, flags bit 0
             first sample
ramp.hex     16 bits: the 256 ramp entries, loaded before the case starts
expect.hex   64 bits: {edge[31:0], data[31:0]}, ``out_data`` right after every
             edge of one contiguous range
run.hex      32 bits: last edge, read slot of the last window output that can
             be nonzero (ffffffff for none), STATUS at the end, first and last
             edge of the workload window
===========  ====================================================================

Edges count from the case's zero, which stands for the strobe of the top's run
and is placed after the reset, the credit return and the ramp load. The
``sym_`` fields of a symbol are driven after edge read - 5. An IFFT entry is
offered at the first edge after its earliest edge at which the IFFT holds a
credit, one edge later than at the top's west port, because the top's port
register adds that edge. Output j of the model is expected in ``out_data`` at
edge 43 + j, five edges ahead of ``dac_data`` (section 6.1). A case that ends
after some symbol sends no ``sym_start`` after it, and the model's window
output is zero from there on.

A model run checks the items in the following table in addition to the checks
that every run makes.

=====================  ======================================================
Output                 Check
=====================  ======================================================
``out_data``           equal to the model at every edge from the case's zero
                       to the end of the run, and 0 outside the case's outputs
``out_active``         1 from R - 2 of every unmuted symbol to L + 160 after its
                       last read, first 0 between L + 161 and L + 164 after the
                       last window output that can be nonzero, then 0
``in_credit``          256 pulses after reset, every credit back at the end
``cfg_ack``,           within 12 edges, the ramp table written through the bus,
``cfg_rdata``          STATUS read at the end against the model's flags
``bist_fail``          0
=====================  ======================================================

The runs are given in the following table, selected with ``+test=NAME``.
Together they must take less than 40 s in Verilator.

==============  ==============================================================
Run             Content
==============  ==============================================================
``workload``    carrier 3 of the top's workload (15 kHz, W = 128, full-scale
                QAM, NCO at +45 MHz). Prints ``FIGURE workload_start_ns`` and
                ``FIGURE workload_end_ns`` at its first and last aligned
                output, the window of the partition's power
``fullscale``   30 kHz, ramp entries above 1.0 (W = 72), I and Q at +-30,000 of
                alternating sign at 45 and 135 degree NCO steps, so the window
                and the mixer saturate both ways, and halfband worst-case
                patterns
``numerology``  carrier 1 of the top's numerology run, 30 kHz with WINDOW =
                200 clamped to 72, then 15 kHz with W = 128 from the subframe
                boundary
``mute``        carrier 0 of the top's mute run up to its twelfth symbol,
                bursts at W = 72, muted symbols with the falling ramp, a begun
                symbol discarded
``underflow``   carrier 3 of the top's underflow run, late samples, a missing
                and an early first flag, discards ended by a first flag,
                realignment, STATUS = 3 at the end
``restart``     a timing restart as the partition sees it: three symbols, a
                gap of about 600 edges without ``sym_start``, then three
                symbols on a grid one edge off the first, with phase 0 and no
                tail
``credits``     exactly 256 credit pulses after reset, resets while idle,
                during the credit return and inside an unmuted symbol
``symbols``     muted, unmuted and muted-with-tail symbols (W = 72 and 0), the
                rise of ``out_active`` and its fall after the flush
``discard``     a begun symbol discarded with its credits, an underflow, a
                missing first flag, STATUS read and cleared
``config``      every ramp entry written and read back, unused offsets,
                reloads during traffic, ``cfg_ack`` within 12 edges
``bist``        March C- in both passes without a fail, a planted mismatch,
                then reset and ramp entries reading 0
``scan_reset``  reset releases in functional and scan mode, the first credit
                exactly two edges earlier in scan mode
==============  ==============================================================

The restart run joins two timings of the model. The second strobe falls 1,001
edges after the first read slot of the last symbol of the first timing, which
is not a whole number of frames after the first strobe and moves the sample
grid by one edge. Its first half boundary lies after that symbol, and the
model's output in the gap is zero, because the first timing's output has
flushed and the second sends zeros as its first samples.

In every run ``out_data`` must be 0 wherever ``out_active`` is 0. The ``sym_``
fields carry noise in every cycle without ``sym_start``, since only that pulse
qualifies them. The last six runs drive symbols of their own and check
``out_data`` only against ``out_active``.

14.4 Assertions
---------------

The RTL and the testbench hold the assertions in the following table.

============  =========================================================
Where         Assertion
============  =========================================================
input buffer  no port B read address equals the port A write address of
              the same cycle
BIST collar   no SRAM access in the cycle before or after a change of
              ``A_BIST_EN`` or ``B_BIST_EN``
top           every ``cfg_valid`` pulse meets an edge of the partition
              clock
input buffer  at most two first entries stored at once
discard       an underflow during a discard only at a symbol's first read
              slot, from reset until the collars first block the SRAMs
testbench     exactly 256 credit pulses, one per cycle, after
              ``ifft_ready`` rises
testbench     the IFFT never holds more than 256 credits
testbench     ``ifft_ready`` low and no credit pulse while ``rst_n`` is
              asserted, ``reg_ack`` low while ``reg_rst_n`` is
testbench     every register access acknowledged within 1 us of the
              ``reg_clk`` edge that samples ``reg_req`` = 1, unless it
              meets a core reset
testbench     ``dac_valid`` and ``dac_data`` 0 until strobe + 48, then
              ``dac_valid`` 1 until the next core reset
testbench     ``mbist_done`` only after 5,120 cycles of ``mbist_en``, never
              while it is low, and ``mbist_fail`` 0 on a sound SRAM
CLIP          at every edge where a counted clip and a clearing write
              meet, the flag of each clipping rail is 1 afterwards, and
              COUNT is 1 when CLEAR_COUNT was written as 1
CLIP          at every edge without a count clear, COUNT rises by 1
              exactly at the edge of a counted clip, unless it holds at
              0xFFFF, and keeps its value at every other edge
testbench     at every edge where a counted clip and a clearing write
              meet, CLIP afterwards holds the flags and COUNT of the
              interface's rule, and ``fullscale`` meets such an edge
              for each of CLIP_I, CLIP_Q and COUNT
============  =========================================================

The two CLIP assertions are in ``wola_clip_status`` from release 1.1 on. A
register write lands within a window of core edges, so the testbench cannot
aim a clear at the edge of a given clip, and the first assertion checks that
outcome wherever it occurs. The testbench of release 1.1 checks the same
outcome on its own, from the combiner's clip outputs, the bridge's clear and
CLIP's value inside the top, and counts the edges at which a clip and a clear
meet. It reads nets that a netlist does not keep, so it is compiled only where
``WOLA_CLIP_MONITOR`` is defined, as ``make sim-verilator-eco`` does. The
sign-off bench holds no reference into the design, and the mutant runs
simulate a flat netlist without internal names, so neither runs the monitor.

14.5 Own checks
---------------

Beside the sign-off command, which runs the testbench on RTL and netlists,
coverage, mutants, equivalence, crossings, timing in every mode and corner,
layout checks, the grid and static drop, DRC and LVS, the project's own scripts
run the checks in the following table. Each check must be seen to fail once on
a bad input.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Limit
   * - Flat timing over both levels, every mode, slow and fast corners
     - no setup or hold violation
   * - Scan shift through every chain on the final netlists of both levels,
       ``shift`` at 40 ns
     - pattern out equals pattern in
   * - Four-state simulation after reset
     - no control output unknown
   * - Drop per rail at 1.25 x power, partition and top summed
     - 2% (24 mV)
   * - Flat IR analysis at 1.25 x power, from the taps through the
       partitions' TopMetal1 to the cells
     - 2% (24 mV)
   * - Current density of every strap and via at 1.25 x power
     - 70% of the LEF DC limit
   * - Idle against full-load standard-cell power
     - 15%
   * - Partition utilization
     - 52%
   * - Channel widths and top aspect ratio
     - 30 um, about 1.2:1
   * - Pin sides, macro orientation, keep-outs, chains and routing layers
     - sections 9 and 11
   * - Memory BIST on the final netlists
     - all 12 SRAMs pass, a planted fault fails
   * - Spare groups of both levels against their plan and release 1.2's
       layout, from release 1.3 on
     - every item of section 13.7

The results of every run are given in the README's results table and runs/.
