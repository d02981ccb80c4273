=========================
Umbrette-WOLA interface
=========================

The chip sees Umbrette-WOLA through four IFFT sample ports on the west edge,
the DAC output on the east edge and the clock, reset, frame strobe, register
and test pins on the north edge. Inside the block, the top ``wola_top`` sees
each carrier partition ``wola_carrier`` through its sample, symbol control,
configuration, BIST and scan buses. This document specifies every port and
register of both levels, the protocols on them, the effect of each reset, and
the outcome wherever two requests can meet on one address or resource.
Arithmetic, frame timing and cycle offsets are given in the specification.

Budgets are in ns of external delay against the mean clock arrival at the port
registers. An input budget is the delay from the launching clock edge to the
pin, an output budget the delay from the pin to the capturing clock edge, and
the minimum external delay is 0 for hold. Every input is sampled by a register
at the pin and every output is driven by a register.


1 Ports of wola_top
===================

The top's ports are listed in the following table, where K is 0 to 3. The
``shift`` column applies in scan shift, and the other budgets apply in ``func``
and ``mbist``.

.. list-table::
   :header-rows: 1
   :widths: 19 6 6 10 7 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ns)
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     -
     - core clock, 8.138 ns (40 ns in ``shift``), at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     - max delay 8.138
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     -
     - register port clock, 50 ns (40 ns in ``shift``)
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - max delay 8.138
     - register-port reset, active low
   * - ``ifftK_valid``
     - in
     - 1
     - ``clk``
     - west
     - 3.3 in
     - a sample is offered this cycle
   * - ``ifftK_first``
     - in
     - 1
     - ``clk``
     - west
     - 3.3 in
     - the sample is the first of a symbol
   * - ``ifftK_data``
     - in
     - 32
     - ``clk``
     - west
     - 3.3 in
     - I in [31:16], Q in [15:0]
   * - ``ifftK_credit``
     - out
     - 1
     - ``clk``
     - west
     - 3.3 out
     - one credit per cycle at most
   * - ``ifft_ready``
     - out
     - 1
     - ``clk``
     - west
     - 3.3 out
     - core ready, 0 while the core is in reset
   * - ``dac_valid``
     - out
     - 1
     - ``clk``
     - east
     - 3.7 out
     - ``dac_data`` holds a sample
   * - ``dac_data``
     - out
     - 32
     - ``clk``
     - east
     - 3.7 out
     - D_I in [31:16], D_Q in [15:0]
   * - ``frame_strobe``
     - in
     - 1
     - ``clk``
     - north
     - 4.1 in
     - frame start, one-cycle pulse
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - 25 in
     - access request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - north
     - 25 in
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - north
     - 25 in
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - 25 in
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - 25 out
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - 25 out
     - read data
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - case analysis
     - 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - case analysis
     - 1 selects the scan inputs and opens the clock gates
   * - ``scan_in``
     - in
     - 21
     - ``clk``, ``reg_clk``
     - north
     - 10 in (``shift``)
     - chain inputs, numbered as in the specification, section 11
   * - ``scan_out``
     - out
     - 21
     - ``clk``, ``reg_clk``
     - north
     - 10 out (``shift``)
     - chain outputs, same numbering
   * - ``mbist_en``
     - in
     - 1
     - static
     - north
     - case analysis
     - starts memory BIST, synchronized in the top
   * - ``mbist_done``
     - out
     - 1
     - asynchronous
     - north
     - max delay 8.138
     - BIST finished, a level
   * - ``mbist_fail``
     - out
     - 1
     - asynchronous
     - north
     - max delay 8.138
     - OR of the 12 fail bits, a level

The electrical assumptions at the top's ports are given in the following
table.

==============================  ================  =====
Ports                           Driver            Load
==============================  ================  =====
``clk``, ``reg_clk``            ``sg13g2_buf_8``
``rst_n``, ``reg_rst_n``        ``sg13g2_buf_4``
``ifft*``                       ``sg13g2_buf_4``  10 fF
``dac_*``                                         30 fF
``frame_strobe``                ``sg13g2_buf_4``
``reg_*``                       ``sg13g2_buf_4``  20 fF
``scan_*``, ``mbist_en``        ``sg13g2_buf_4``  20 fF
``mbist_done``, ``mbist_fail``                    20 fF
==============================  ================  =====


2 Ports of wola_carrier
=======================

2.1 Port list
-------------

The partition's ports are listed in the following table. All signal pins are on
the north edge in R0, with the ``in_`` group at the west end, the ``out_`` group
at the east end and the others between them.

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 10 16 32

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - root clock, feeds the root gate beside the pin
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - max delay 8.0
     - from the top's core synchronizer, synchronized again on the ungated
       clock
   * - ``clk_en``
     - in
     - 1
     - ``clk``
     - 6.0 in, from the root arrival
     - root gate enable, retimed by one flop on the ungated clock
   * - ``in_valid``, ``in_first``
     - in
     - 1
     - ``clk``
     - 4.0 in
     - sample and its first-sample flag
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - 4.0 in
     - sample, I in [31:16], Q in [15:0]
   * - ``in_credit``
     - out
     - 1
     - ``clk``
     - 4.0 out
     - one pulse per buffer entry freed
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - 4.0 out
     - mixer output {I', Q'}, one sample per cycle
   * - ``out_active``
     - out
     - 1
     - ``clk``
     - 4.0 out
     - the partition needs its clock (specification, section 8.2)
   * - ``sym_start``
     - in
     - 1
     - ``clk``
     - 4.0 in
     - one-cycle pulse, qualifies the other ``sym_`` inputs
   * - ``sym_mute``, ``sym_numerology``, ``sym_tail_valid``
     - in
     - 1
     - ``clk``
     - 4.0 in
     - symbol settings
   * - ``sym_prefix``
     - in
     - 8
     - ``clk``
     - 4.0 in
     - P (72, 88, 144 or 160)
   * - ``sym_window``, ``sym_window_next``
     - in
     - 8
     - ``clk``
     - 4.0 in
     - W and W_next, clamped
   * - ``sym_phase``, ``sym_fcw``
     - in
     - 32
     - ``clk``
     - 4.0 in
     - phi and fcw of the symbol
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - ``clk``
     - 4.0 in
     - configuration access, one-cycle pulse
   * - ``cfg_addr``
     - in
     - 9
     - ``clk``
     - 4.0 in
     - register offset within the carrier
   * - ``cfg_wdata``
     - in
     - 16
     - ``clk``
     - 4.0 in
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk``
     - 4.0 out
     - one-cycle pulse, access done
   * - ``cfg_rdata``
     - out
     - 16
     - ``clk``
     - 4.0 out
     - read data, valid with ``cfg_ack``
   * - ``bist_enable``, ``bist_valid``, ``bist_write``, ``bist_pass``,
       ``bist_data``
     - in
     - 1
     - ``clk``
     - 4.0 in
     - BIST command
   * - ``bist_addr``
     - in
     - 8
     - ``clk``
     - 4.0 in
     - BIST address
   * - ``bist_fail``
     - out
     - 3
     - ``clk``
     - 4.0 out
     - sticky fail bits, input buffer [0], tail buffer [1], ramp table [2]
   * - ``scan_mode``
     - in
     - 1
     - static
     - case analysis
     - 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - case analysis
     - scan enable, also SCE of the root gate
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - 16 in (``shift``)
     - chain inputs 0 to 3
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - 16 out (``shift``)
     - chain outputs 0 to 3, 0 in the RTL before stitching

2.2 Budget derivation
---------------------

Every partition input reaches a register within 50 um of its pin, and every
output leaves a register within 50 um of its pin, so the partition side of a
boundary path needs well under 1 ns. The top side carries the long routes. The
longest are the ``cfg_`` and ``bist_`` buses from the north band down the
vertical channel to the south row, about 2,900 um with repeaters. The ``out_``
buses run up to about 1,200 um along their band to the band register, and the
``in_`` buses about as far from the west edge. Each side is given about half
the period. The top has 4.0 ns for its launch register and route, and the
partition keeps 8.138 - 4.0 - 0.25 = 3.89 ns for its pin-to-register path,
which leaves room for the top's share to grow once its routes are known.

The routed top took more than 4.0 ns on some of these paths. The partition's
sign-off modes therefore give the sample inputs 5.6 ns, the control inputs
4.8 ns, ``cfg_ack`` and ``cfg_rdata`` 5.7 ns and ``bist_fail`` 4.2 ns, as the
top delivers them (integration notes, section 10.6). The layout flow keeps
4.0 ns on every port, on which both levels were built.

``clk_en`` is captured by the retiming flop at the root, which is clocked about
one insertion delay (an estimate of 1.5 ns at the slow corner) before the top's
registers. Its budget is counted from the root arrival. A budget of 6.0 ns from
the root gives the top about 4.5 ns and leaves the partition
8.138 - 6.0 - 0.25 = 1.89 ns from the pin to the flop beside it.

In ``shift`` the top's scan pins have 10 ns each way and the top's routes to a
partition take a few ns more, so the partition's scan pins have 16 ns of a
40 ns period. ``scan_en`` and ``scan_mode`` are held by case analysis in every
sign-off mode. The functional ports capture nothing in ``shift``, because
``scan_en`` = 1 selects the scan inputs. The partition's inputs are modelled as
driven by ``sg13g2_buf_4`` and its outputs as loaded with 10 fF.


3 Registers
===========

3.1 Register map
----------------

Registers are 32-bit words at 12-bit word addresses on the register port. The
carrier registers of carrier k sit at base B = 0x200 (k + 1), that is 0x200,
0x400, 0x600 and 0x800. The map is given in the following table.

================  =======  ======  ==========  =========
Address           Name     Access  Reset       Held in
================  =======  ======  ==========  =========
0x000             ID       R       0x574F4C41  top
0x001             TIMING   RW      0x00000000  top
0x002             BIST     R       0x00000000  top
0x003             CLIP     R/W1C   0x00000000  top
B + 0x000         CTRL     RW      0x00000000  top
B + 0x001         NCO_FCW  RW      0x00000000  top
B + 0x002         GAIN     RW      0x00008000  top
B + 0x003         STATUS   R/W1C   0x00000000  partition
B + 0x100 to 1FF  RAMP     RW      not reset   partition
================  =======  ======  ==========  =========

Every other address reads 0 and ignores writes, and every access is
acknowledged. Bits not listed below read 0 and ignore writes. Reads of CTRL,
NCO_FCW and GAIN return the value last written, which may not yet be in use.
A write to a read-only register or field is ignored. CLIP is present from
release 1.1 on. In release 1.0 address 0x003 reads 0 and ignores writes.

3.2 Fields
----------

The fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - Register
     - Bits
     - Field
     - Meaning
   * - ID
     - [31:0]
     - ID
     - 0x574F4C41 (ASCII "WOLA")
   * - TIMING
     - [31]
     - RUNNING
     - read only, 1 while the frame timing runs (specification, section 2.2)
   * - TIMING
     - [20:16]
     - START_HALF
     - half of the start position, 0 to 19
   * - TIMING
     - [13:0]
     - START_SAMPLE
     - sample of the start position, 0 to 15,359
   * - BIST
     - [16]
     - DONE
     - equals ``mbist_done``
   * - BIST
     - [11:0]
     - FAIL
     - sticky fail bit per SRAM, bit 3k input buffer, 3k + 1 tail buffer and
       3k + 2 ramp table of carrier k, cleared when BIST starts and by a core
       reset
   * - CLIP
     - [31:16]
     - COUNT
     - samples in which ``D_I`` or ``D_Q`` saturates, one for each such sample
       that ``dac_data`` takes at an edge where the combiner's clock runs,
       whether or not ``dac_valid`` is 1 (specification, section 3.8), holds
       at 0xFFFF
   * - CLIP
     - [2]
     - CLEAR_COUNT
     - write only, a write of 1 sets COUNT to 0, reads 0
   * - CLIP
     - [1]
     - CLIP_Q
     - sticky, set by a counted sample in which ``D_Q`` saturates, write 1 to
       clear
   * - CLIP
     - [0]
     - CLIP_I
     - sticky, set by a counted sample in which ``D_I`` saturates, write 1 to
       clear
   * - CTRL
     - [15:8]
     - WINDOW
     - W as written, 0 to 255, clamped to W max of the symbol's numerology when
       used
   * - CTRL
     - [1]
     - NUMEROLOGY
     - 0 for 15 kHz, 1 for 30 kHz
   * - CTRL
     - [0]
     - ENABLE
     - 1 transmit, 0 muted
   * - NCO_FCW
     - [31:0]
     - FCW
     - phase step per core cycle, 2^32 is one turn
   * - GAIN
     - [15:0]
     - GAIN
     - unsigned, 0x8000 is 1.0
   * - STATUS
     - [1]
     - MISALIGN
     - sticky, set by a misalignment, write 1 to clear
   * - STATUS
     - [0]
     - UNDERFLOW
     - sticky, set by an underflow, write 1 to clear
   * - RAMP
     - [15:0]
     - ENTRY
     - ramp entry i = address - B - 0x100, which is entry n of numerology mu at
       i = 128 mu + n (32,768 stands for 1.0, larger values are used as
       written)

START values outside their ranges give a timing that is not specified. The ramp
tables are SRAM and keep their contents through a core reset, except an entry
written in the cycle in which the reset asserts. After memory BIST they hold
zeros. CTRL and NCO_FCW take effect by the latching rule of the specification,
section 2.3, GAIN as soon as the write is carried out, and TIMING at the next
frame strobe.

The samples that COUNT counts include those still in flight after a
restarting strobe, which ``dac_data`` takes while ``dac_valid`` is 0
(section 6). A write to CLIP acts only on the bits written as 1, so 0x4 clears
COUNT alone and 0x3 clears both flags alone. The write acts in the cycle in
which it is carried out, also while the combiner's clock is stopped. A read
returns the flags and COUNT of one edge. The flops of CLIP are in the top's
core scan chains, so in ``shift`` they hold scan data.


4 Register port
===============

4.1 Handshake
-------------

The register port uses a four-phase handshake on ``reg_clk``. The host drives
its outputs shortly after a rising edge of ``reg_clk``, and the block samples
them at the next one. The steps of one access are given in the following table.

====  ======================================================================
Step  Action
====  ======================================================================
1     The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
      ``reg_wdata``, which stay stable while ``reg_req`` is 1.
2     The block carries out the access and raises ``reg_ack``. After a read,
      ``reg_rdata`` is valid while ``reg_ack`` is 1.
3     The host lowers ``reg_req``.
4     The block lowers ``reg_ack``.
5     The host waits for ``reg_ack`` = 0 before it raises ``reg_req`` again.
====  ======================================================================

``reg_rdata`` is 0 after a write and is not specified while ``reg_ack`` is 0. With
neither domain in reset, every access is acknowledged within 1 us of the
``reg_clk`` edge that samples ``reg_req`` = 1, in every mode, also while memory
BIST runs. ``reg_ack`` falls within 1 us of the ``reg_clk`` edge that samples
``reg_req`` = 0. An access that meets a reset follows section 10.

4.2 Crossing
------------

The register bridge holds the only crossing between ``reg_clk`` and ``clk``.
The port registers for ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` and the output registers for ``reg_ack`` and ``reg_rdata`` are on
``reg_clk``. The registered ``reg_req`` crosses into ``clk`` through a two-flop
synchronizer (``wola_sync``). The port registers of ``reg_write``, ``reg_addr``
and ``reg_wdata`` have no reset and are loaded only at an edge that samples
``reg_req`` = 1 while the registered request is 0, so they hold from a new
request until the next, through a register-port reset too. Address and data are
therefore stable while the synchronized request is 1, and the core takes them
as qualified data without synchronizers of their own. The
core's acknowledge level returns through a second two-flop synchronizer, and
``reg_rdata`` is loaded on ``reg_clk`` when the synchronized acknowledge rises.
The core also synchronizes the reset state of the ``reg_clk`` side and ignores
``reg_req`` while that side is in reset.

An access to a top register is carried out in the core a few cycles after the
synchronized request rises. An access to STATUS or RAMP is passed to the
partition over the configuration bus (section 8), and the core's acknowledge
follows ``cfg_ack``.


5 IFFT sample port
==================

5.1 Transfers and credits
-------------------------

Each carrier K has its own sample port ``ifftK_valid``, ``ifftK_first``,
``ifftK_data`` and ``ifftK_credit``, and ``ifft_ready`` is common to all four.
A sample is transferred at every edge that samples ``ifftK_valid`` = 1. The
IFFT counts credits, and the rules of the port are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - Sending
     - The IFFT offers a sample only while it holds a credit and ``ifft_ready``
       is 1, and each sample uses one credit.
   * - Ready
     - While ``ifft_ready`` is 0 the IFFT clears its credits and sends nothing,
       and the block ignores ``ifftK_valid``.
   * - Credits after reset
     - When ``ifft_ready`` rises the IFFT holds no credit. The block then
       returns exactly 256 credit pulses on ``ifftK_credit``, one per cycle.
   * - Credits in traffic
     - The block returns one credit pulse for every buffer entry that leaves the
       input buffer, whether it is read, dropped or discarded. At most one
       pulse is sent per cycle. The pulse is on ``ifftK_credit`` from edge
       R + 1 for an entry read at slot R, and two edges after an entry is
       discarded or dropped, later only behind earlier pulses.
   * - Depth
     - The IFFT can run ahead of the read slots by up to its 256 credits.

5.2 Symbols
-----------

The IFFT sends every unmuted symbol of its carrier in order, as P + N samples
with ``ifftK_first`` = 1 on sample 0 only. For a muted symbol it sends nothing,
except a symbol that it had already begun (sample 0 sent) before it learned of
the mute, which it sends completely. It must not begin a symbol later than that
symbol's deadline for sample 0. It sends no sample of symbol k before the first
read slot of symbol k - 1. A first-flagged entry at the head of the buffer when
a muted symbol starts therefore always belongs to that muted symbol. When a
change of ENABLE may apply at symbol k + 1 or k + 2 (specification, section
2.3), the IFFT sends symbol k + 1, which the carrier discards if it is muted
(section 12.3).

5.3 Deadline
------------

The sample that is read at read slot R must be sampled at the west port at edge
R - 3 or earlier. The top's port register takes it at E0, the partition's input
register at E0 + 1, the input buffer writes it at E0 + 2, and it can be read
from E0 + 3 on. This holds while the partition clock runs. The top keeps the
clock running from the strobe until the first symbol, and from the start of the
symbol before every unmuted symbol, so the deadline holds for every sample that
the IFFT is allowed to send. The read
slots of a symbol follow from its position in frame time (specification,
section 2.2).

5.4 Input stage
---------------

The ``ifftK_*`` inputs are registered at the port. If the partition clock runs
and the input stage's 4-entry FIFO is empty, the sample goes to the partition's
``in_`` port one cycle later. If the partition clock is not running, because
its gate is closed or still opening, the sample waits in the FIFO, which raises
``clk_en``, and the FIFO forwards its samples in order once the clock runs. No
sample is lost to a closed gate.


6 DAC output and frame strobe
=============================

``dac_data`` carries one combined sample per cycle and ``dac_valid`` marks the
cycles in which the frame timing runs. Their timing, from edge Es + 48 after the
strobe, is given in the specification, section 3.9. ``dac_valid`` and
``dac_data`` are 0 while the core is in reset and until the first strobe after
it. A restarting strobe clears ``dac_valid`` as given in the specification,
section 2.2.
``dac_data`` is 0 while every carrier is muted and flushed.

``frame_strobe`` is sampled at every edge of ``clk``. A single cycle at 1 is a
strobe, and the effect of a strobe is given in the specification, section 2.2.
The strobe is ignored while the core is in reset.


7 Symbol control bus
====================

The top's scheduler drives each partition's ``sym_`` inputs from registers. For
every symbol of the carrier, from the first half boundary of the timing on,
muted or not, it loads them at edge R - 5, where R is the read slot of the
symbol's first sample, with ``sym_start`` = 1 for one cycle. The partition's
input register samples them at edge R - 4. The fields hold until the next
``sym_start``, and their values are the symbol settings of the specification,
section 2.3. The partition samples ``sym_start`` only while its clock runs, and
the top keeps the clock running at R - 4 of every symbol that needs it
(specification, section 8.3). At every sampled ``sym_start`` the partition
reloads its sample-period counter, so its access slots stay aligned to frame
time after any stop of its clock.


8 Configuration bus
===================

The register bridge reaches STATUS and RAMP of carrier c over that partition's
configuration bus. The top sends ``cfg_valid`` as a one-cycle pulse with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and only while the partition
clock runs. ``cfg_addr`` is the register offset from B, 0x003 for STATUS or
0x100 to 0x1FF for RAMP. The partition answers with a one-cycle ``cfg_ack`` at
most 12 edges after the edge at which it samples ``cfg_valid``, with
``cfg_rdata`` valid in that cycle. A STATUS read returns the two flags in
[1:0]. Any other offset is acknowledged, reads 0 and changes nothing. At most
one access is outstanding on the bus, since register accesses are done one
after another. A RAMP access uses the partition's configuration slot, one per
sample period, and never delays a window read.


9 BIST bus
==========

The BIST controller in the top broadcasts to all four partitions through one
registered stage. The signals are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Meaning
   * - ``bist_enable``
     - level, 1 from the start of BIST until its last operation has drained
       (15 cycles before ``mbist_done`` rises), enters and leaves BIST mode in
       the collars
   * - ``bist_valid``
     - one operation in this cycle
   * - ``bist_write``
     - 1 write, 0 read and compare
   * - ``bist_pass``
     - 0 for pass 0 (input buffer written through port A, read through port
       B), 1 for pass 1 (the reverse)
   * - ``bist_addr``
     - address, 0 to 255
   * - ``bist_data``
     - data bit, written to every bit, or expected in every bit of a read
   * - ``bist_fail``
     - sticky per SRAM, bit 0 input buffer, 1 tail buffer, 2 ramp table,
       cleared when ``bist_enable`` rises

The collar compares read data one cycle after the read, because the data is
registered at the macro pins. The first operation follows ``bist_enable`` by 8
cycles, and the entry and exit rules are given in the specification, section
12.3.


10 Resets
=========

10.1 Core reset alone
---------------------

Asserting ``rst_n`` while ``reg_rst_n`` stays high has the effects in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Effect
   * - Core logic
     - The top's core logic and all four partitions are reset at once. Every
       register of section 3 except RAMP returns to its reset value, so the
       flags and COUNT of CLIP are 0, and the frame timing stops (RUNNING = 0).
   * - IFFT port
     - ``ifft_ready`` falls and ``ifftK_valid`` is ignored. The input buffers
       and FIFOs are emptied, and samples in flight are lost. ``ifft_ready``
       rises within 4 ``clk`` cycles of the release of ``rst_n``, and every
       carrier's 256 credit pulses start within 4 cycles after it.
   * - DAC port
     - ``dac_valid`` and ``dac_data`` are 0 until edge Es + 48 after the next
       strobe.
   * - Strobe and BIST
     - ``frame_strobe`` and ``mbist_en`` are ignored in reset. A BIST in
       progress is aborted, and it starts again from the beginning if
       ``mbist_en`` is still 1 when the core leaves reset.
   * - Register port
     - The ``reg_clk`` side keeps running. ``reg_ack`` falls, because the core's
       acknowledge is reset. An access whose ``reg_req`` is still 1, or is
       raised during the reset, waits. It is carried out once the core has left
       reset, on the reset state, and then acknowledged.
   * - Ramp tables
     - They keep their contents, except an entry written in the cycle of the
       assertion.

After a core reset the host rewrites the registers and then sends a strobe.
The partition leaves reset a few cycles after the top, through its own
synchronizer.

10.2 Register-port reset alone
------------------------------

Asserting ``reg_rst_n`` while ``rst_n`` stays high resets only the ``reg_clk``
side of the register bridge. ``reg_ack`` and ``reg_rdata`` are 0 and
``reg_req`` is ignored until the side has left reset. The core sees the request
low, completes its side of any handshake and keeps running, so the timing,
traffic and every register are unchanged. CLIP keeps its flags and COUNT and
goes on counting. An access in progress when the reset asserts may or may not
have been carried out, and the host repeats any access that it did not see
acknowledged. An access raised in the first ``reg_clk`` cycle after the release
is held by the host until the side has left reset, and is then carried out
exactly once.

10.3 Ports in reset
-------------------

No port accepts a transfer while the logic behind it is in reset, as the
following table gives.

=================  ===========================  ================================
Port               Core in reset                ``reg_clk`` side in reset
=================  ===========================  ================================
IFFT sample ports  ``ifft_ready`` = 0, ignored  unaffected
Register port      access waits until release   ``reg_ack`` = 0, request ignored
``frame_strobe``   ignored                      unaffected
``mbist_en``       ignored                      unaffected
=================  ===========================  ================================

``rst_n`` must stay low for at least 4 ``clk`` cycles and ``reg_rst_n`` for at
least 2 ``reg_clk`` cycles, with the clocks running.


11 Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is given
in the following table. "Order free" means that either outcome is correct, and
the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ramp access from the register port against window reads
     - The access uses the ramp table's configuration slot (R + 2) and the
       window reads in slot R, so neither waits. A window read of an entry
       that is rewritten in the same sample period may return the old or the
       new value (order free).
   * - Tail buffer write against tail read
     - The suffix write (R + 1) and the tail read (R) have separate slots and
       use different halves, so they never meet.
   * - Input buffer write against read of the same entry
     - The read slot reads only an entry written at R - 1 or earlier, so the
       two ports never address one entry in the same cycle. A later entry is an
       underflow (section 12).
   * - Configuration access to a muted partition
     - The top raises ``clk_en``, the gate opens, and ``cfg_valid`` is sent
       once the clock runs. Nothing is lost, and the access takes a few cycles
       longer.
   * - IFFT sample to a partition with its gate closed
     - The sample waits in the input stage's FIFO and is forwarded in order
       once the clock runs. Nothing is lost.
   * - CTRL or NCO_FCW write against a symbol boundary
     - The latching rule of the specification, section 2.3, applies. A write
       inside the latching interval takes effect at symbol k + 1 or k + 2
       (order free). A numerology change is deferred to the next subframe
       start, and it must not be carried out inside the latching interval
       before one. Of two writes to one register before the same latch, the
       later one counts.
   * - Mute write against a symbol boundary
     - As for CTRL. A symbol that the IFFT had begun before the mute applies is
       discarded (section 12.3).
   * - GAIN write during traffic
     - It takes effect in the cycle in which it is carried out. The first
       output word that uses it is not fixed (order free).
   * - TIMING write while the timing runs
     - The running timing is unchanged. The new start position is used at the
       next strobe, which restarts the timing unless TIMING holds the start
       position of the running timing (specification, section 2.2).
   * - STATUS clear against a new event of the same flag
     - If the event and the write of 1 fall in the same cycle, the flag stays
       set.
   * - CLIP clear against a counted clip
     - If a sample counts at the edge where the clearing write is carried out,
       the clip wins. A flag whose rail saturates at that edge stays 1, and
       COUNT ends at 1, not 0, when CLEAR_COUNT is written as 1. The host
       places a write only within a window of core edges (section 4.2), so
       during continuous clipping a later read may return any COUNT that one
       of those edges gives.
   * - Register access across a core reset
     - The access waits, is carried out on the reset state after the core has
       left reset, and is acknowledged (section 10.1). A read returns the value
       after reset, and a write that the core had already carried out before
       the reset, but that ``reg_ack`` had not yet acknowledged, is carried out
       again. An access that ``reg_ack`` had already acknowledged when the
       reset asserts may or may not be carried out again (order free).
   * - Register access across a register-port reset
     - The access may or may not have been carried out, and ``reg_ack`` stays 0
       for it (section 10.2).
   * - Access in the first cycle after either reset
     - It is carried out exactly once, when the domain has left reset.
   * - BIST entry during traffic
     - The collars stop every functional SRAM access, with one cycle free of
       access before and after the change of ``A_BIST_EN``. From the edge that
       samples ``mbist_en`` = 1 until the next core reset, carrier output,
       STATUS, CLIP and credits are not specified, and IFFT samples may be
       lost. CLIP can still count, because the combiner's clock runs through
       BIST and samples in flight reach it.
       ``dac_valid`` stays 1 while the timing runs. Register accesses are
       carried out. During BIST a RAMP write is ignored and a RAMP read
       returns an unspecified value. BIST ends when ``mbist_done`` rises, and
       a RAMP access after that is carried out. The host pulses ``rst_n``
       after BIST.
   * - ``mbist_en`` lowered before ``mbist_done``
     - BIST stops by the exit rule. SRAM contents are not specified, and the
       host pulses ``rst_n``.
   * - Muted symbol already begun
     - It is discarded (section 12.3).
   * - Underflow and misalignment
     - Section 12.


12 Underflow, misalignment and discard
======================================

12.1 Underflow
--------------

At every read slot of an unmuted symbol the carrier input reads the head entry
of its input buffer if that entry was written at edge R - 1 or earlier. If the
entry for slot n of the symbol is not there, nothing is read, s = 0 for the rest
of the symbol, and STATUS.UNDERFLOW is set. The carrier input then discards the
next P + N - n entries that arrive, which are the rest of the symbol with its
late sample n, at most one a cycle and with a credit for each. An entry with the
first flag among them, other than a late sample 0 itself, ends the discard
early, sets MISALIGN and stays at the head for the next symbol start. If entries are
still owed when the next symbol's first slot underflows as well, that symbol's
P + N is added to the count and first flags are not checked until the count
ends. A conforming IFFT never causes this, and the generated cases do not
exercise it.

A late sample 0 is therefore discarded with its symbol, and the carrier is
aligned again at the next symbol without a reset.

12.2 Misalignment
-----------------

At a symbol's first read slot the head entry must carry the first flag. If it
is there without the flag, STATUS.MISALIGN is set, s = 0 for the whole symbol,
and entries are dropped, with credits, until an entry with the flag reaches the
head, where it waits for the next symbol. If an entry with the flag reaches the
head at any later slot of a symbol, MISALIGN is set and the entry is not read.
It waits for the next symbol, and the rest of the symbol is zeros. Zeros that
replace samples are also what the suffix capture stores.

UNDERFLOW and MISALIGN are set at edge R - 1 of the read slot R at which the
event is found. MISALIGN for a first entry that ends a discard is set at the
edge at which that entry is written, or, if it was already stored, at the edge
after it reaches the head.

12.3 Discard of a begun symbol
------------------------------

At the first read slot R of a muted symbol the carrier input checks the head
entry. If it carries the first flag, the carrier input discards P + N entries,
the muted symbol's own prefix and body, and returns a credit for each. They are
discarded in order, at most one a cycle from edge R on, each at the edge at
which it is written to the buffer, or at once if it is already stored. The
partition keeps ``out_active`` at 1 until the last is discarded. Discarded
entries never reach the window and set no flag.
