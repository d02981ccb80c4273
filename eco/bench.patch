diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-21 03:22:57.000000000 +0000
+++ b/model/gen_cases.py	2026-12-21 03:31:04.549896342 +0000
@@ -12,9 +12,10 @@
 import numpy
 
 from gen_rtl_tables import hb1_pairs
-from wola_model import (ACCESS_MAX, ACK_EARLIEST, ADDRESS_BIST, ADDRESS_ID, ADDRESS_TIMING, CARRIERS,
-                        CLOCKS_PER_SAMPLE, EVENT_CORE_RESET, EVENT_END, EVENT_MBIST,
-                        EVENT_MBIST_EXPECT, EVENT_READ, EVENT_REG_RESET, EVENT_STROBE, EVENT_WRITE,
+from wola_model import (ACCESS_MAX, ACK_EARLIEST, ADDRESS_BIST, ADDRESS_CLIP, ADDRESS_ID, ADDRESS_TIMING, CARRIERS,
+                        CLIP_CLEAR_COUNT, CLIP_IN_PHASE, CLIP_QUADRATURE, CLOCKS_PER_SAMPLE, EVENT_CORE_RESET,
+                        EVENT_END, EVENT_MBIST, EVENT_MBIST_EXPECT, EVENT_READ, EVENT_READ_RANGE, EVENT_REG_RESET,
+                        EVENT_STROBE, EVENT_WRITE,
                         FRAME_CYCLES, HALF_SAMPLES, IFFT_FLAG_FIRST, IFFT_FLAG_RESYNC, OFFSET_CTRL, OFFSET_FCW,
                         OFFSET_GAIN, OFFSET_RAMP, OFFSET_STATUS, RAMP_UNITY, REG_CYCLE, SETTLE_MARGIN, Event,
                         IfftEntry, ModelError, TransmitModel, carrier_base, ctrl_value, merge_ranges,
@@ -36,6 +37,26 @@
 BURST = 16
 FULL_SCALE = 32767
 
+# CLIP writes
+CLIP_ALL = CLIP_CLEAR_COUNT | CLIP_QUADRATURE | CLIP_IN_PHASE
+
+# Symbols of the fullscale run's clip checks
+BOUNDARY_GAIN = 0x8002
+BOUNDARY_SYMBOLS = [10, 11]
+HOLD_FIRST = 12
+HOLD_PAUSE = 20
+STOPPED_SYMBOL = 30
+
+# A partition's gate closes 160 cycles after its last nonzero window output
+# and the combiner's 16 cycles after the last partition gate. Every partition
+# gate opens again for a few cycles around each symbol boundary.
+FLUSH_CYCLES = 400
+BOUNDARY_GUARD = 100
+
+# Core reset D of the core_reset run, whose last edge decides where the
+# first access after it starts
+RESET_D_CYCLES = 40
+
 
 # -----------------------------------------------------------------------------
 # Signal helpers
@@ -69,6 +90,16 @@
             numpy.full(symbol.length, quadrature, numpy.int64))
 
 
+def burst_symbol(symbol, bursts=()):
+    """Zeros but for bursts (start, length, I, Q), each I and Q a value or an array."""
+    in_phase = numpy.zeros(symbol.length, numpy.int64)
+    quadrature = numpy.zeros(symbol.length, numpy.int64)
+    for start, length, burst_in_phase, burst_quadrature in bursts:
+        in_phase[start:start + length] = burst_in_phase
+        quadrature[start:start + length] = burst_quadrature
+    return in_phase, quadrature
+
+
 # -----------------------------------------------------------------------------
 # Case builder
 # -----------------------------------------------------------------------------
@@ -85,6 +116,7 @@
         self.notes = []
         self.sent = [{} for _ in range(CARRIERS)]
         self.skipped = []
+        self.clip_spans = []
 
     # register port
     def access(self, kind, address, data=0, mask=0, at=None):
@@ -99,6 +131,10 @@
     def read(self, address, mask=0xFFFFFFFF, at=None):
         return self.access(EVENT_READ, address, 0, mask, at)
 
+    def read_range(self, address, mask=0xFFFF, at=None):
+        """Read whose bits 31:16 may lie anywhere in the range that the model gives."""
+        return self.access(EVENT_READ_RANGE, address, 0, mask, at)
+
     def write_before(self, address, data, at, deadline):
         cycle = self.write(address, data, at)
         if cycle + HOST_STEP + SETTLE_MARGIN >= deadline:
@@ -264,12 +300,52 @@
     builder.setup_carrier(3, False, 1, 16, 0, 0xFFFF)
     strobe = builder.start_timing(11)
     first = strobe + 32 + CLOCKS_PER_SAMPLE * BOUNDARY_DELAY
-    builder.finish(first + 5 * 1096 * CLOCKS_PER_SAMPLE + 1000)
+    builder.finish(first + (STOPPED_SYMBOL + 1) * 1096 * CLOCKS_PER_SAMPLE + 2000)
     symbols = builder.schedule(builder.end)[0].symbols
     builder.ctrl(3, True, 1, 16, at=symbols[3][1].latch_cycle + SETTLE_MARGIN + 8,
                  deadline=symbols[3][2].latch_cycle)
+    fast = symbols[3]
+
+    # CLIP before carrier 3 joins, and a clear in the middle of its clip
+    builder.read(ADDRESS_CLIP)
+    clearing = builder.write(ADDRESS_CLIP, CLIP_ALL, at=fast[4].first_slot + 2000)
+    for carrier, window in ((0, 72), (1, 0)):
+        builder.ctrl(carrier, False, 1, window, deadline=fast[5].latch_cycle)
+    builder.read_range(ADDRESS_CLIP, at=fast[6].first_slot + 400)
+    builder.write(carrier_base(2) + OFFSET_GAIN, BOUNDARY_GAIN)
+    builder.write(ADDRESS_CLIP, CLIP_ALL)
+    builder.read(ADDRESS_CLIP)
+
+    # one burst each in s7 to s9, each read, then cleared in part and read again
+    for index, clear in ((7, CLIP_IN_PHASE), (8, CLIP_CLEAR_COUNT), (9, CLIP_QUADRATURE)):
+        builder.read(ADDRESS_CLIP, at=fast[index].first_slot + 1500)
+        builder.write(ADDRESS_CLIP, clear)
+        builder.read(ADDRESS_CLIP)
+
+    # carrier 2 at the rails' limits (s10) and one step beyond (s11)
+    for index in BOUNDARY_SYMBOLS:
+        builder.read(ADDRESS_CLIP, at=fast[index].first_slot + 2400)
+
+    # COUNT beyond its hold, read once on the way
+    builder.read(ADDRESS_CLIP, at=fast[HOLD_PAUSE].first_slot + 500)
+    for carrier, window in ((2, 0), (3, 16)):
+        builder.ctrl(carrier, False, 1, window, at=fast[STOPPED_SYMBOL - 2].first_slot + 1000,
+                     deadline=fast[STOPPED_SYMBOL - 1].latch_cycle)
+    builder.read(ADDRESS_CLIP, at=fast[STOPPED_SYMBOL - 1].first_slot + 500)
+
+    # every carrier muted and flushed, so the combiner's clock is stopped
+    stopped = builder.read(ADDRESS_CLIP, at=fast[STOPPED_SYMBOL].first_slot + 1000)
+    builder.write(ADDRESS_CLIP, CLIP_ALL)
+    builder.read(ADDRESS_CLIP)
+    builder.finish(builder.after_accesses() + 500)
+
     segment = builder.schedule(builder.end)[0]
     assert not segment.symbols[3][3].mute and segment.symbols[3][2].mute
+    for carrier, muted in ((0, 6), (1, 6), (2, STOPPED_SYMBOL), (3, STOPPED_SYMBOL)):
+        assert [symbol.mute for symbol in segment.symbols[carrier][muted - 1:muted + 1]] == [False, True]
+    assert segment.symbols[3][STOPPED_SYMBOL + 1].first_slot > builder.end
+    windows = [access.edges for access in builder.model().port.accesses if access.event.cycle >= stopped]
+    check_combiner_stopped(segment, windows[0][0], windows[-1][1])
 
     # halfband worst case: pairs at full scale with the sign of their coefficient
     pairs = hb1_pairs(taps)
@@ -287,17 +363,71 @@
             quadrature[start:start + outer + 1] = numpy.where(pattern > 0, -32768, 32767)
         return in_phase, quadrature
 
+    def limits(symbol):
+        if symbol.index < 6:
+            return stress(symbol)
+        if symbol.index not in BOUNDARY_SYMBOLS:
+            return burst_symbol(symbol)
+        step = BOUNDARY_SYMBOLS.index(symbol.index)
+        return burst_symbol(symbol, [(128, 128, 32766 + step, 0), (320, 128, 0, -32767 - step)])
+
+    def bursts(symbol):
+        if symbol.index < 6 or (HOLD_FIRST <= symbol.index < STOPPED_SYMBOL - 1 and symbol.index != HOLD_PAUSE):
+            return constant_symbol(symbol, 30000, 30000)
+        if symbol.index == 7:
+            return burst_symbol(symbol, [(128, 128, 20000, 0)])
+        if symbol.index == 8:
+            return burst_symbol(symbol, [(128, 128, 0, -20000)])
+        if symbol.index == 9:
+            mixed = builder.random.integers(-20000, 20001, (2, 128))
+            return burst_symbol(symbol, [(128, 64, -20000, 20000), (192, 128, mixed[0], mixed[1])])
+        return burst_symbol(symbol)
+
     sources = [lambda symbol: constant_symbol(symbol, 30000, 30000),
                lambda symbol: constant_symbol(symbol, -30000, -30000),
-               stress,
-               lambda symbol: constant_symbol(symbol, 30000, 30000)]
+               limits,
+               bursts]
     for carrier in range(CARRIERS):
         send_traffic(builder, carrier, segment.symbols[carrier], builder.end, strobe + 1, sources[carrier])
     builder.notes.append("Carrier 0 turns by 45 degrees per cycle, so I' or Q' of its 30000 + j30000 input "
                          "saturates every other output, which contributes 16384 at the east port through GAIN 0x4000.")
     builder.notes.append(f"Carrier 3 (GAIN 0xFFFF) joins from edge {segment.symbols[3][3].first_slot} "
                          "and drives the combiner into saturation.")
-    return builder, "I = Q = 30000 at FCW = 2^29 (45 degree steps), I = Q = -30000 at 135 degree steps, halfband worst-case patterns, then combiner saturation."
+    builder.notes.append(f"CLIP is cleared by a write issued at edge {clearing}, in the middle of that clip, and "
+                         "the read after the clip accepts every COUNT that an edge of the write's window gives. "
+                         "Carriers 0 and 1 are muted from s6.")
+    spans = [("Carriers 0 to 2 before carrier 3 joins", first, fast[3].first_slot - 1),
+             ("Carrier 3 from s3 to s5", fast[3].first_slot, fast[6].first_slot + 399),
+             ("Carrier 3 in s7, I = 20000", fast[7].first_slot, fast[8].first_slot - 1),
+             ("Carrier 3 in s8, Q = -20000", fast[8].first_slot, fast[9].first_slot - 1),
+             ("Carrier 3 in s9, I = -20000 and Q = 20000, then random", fast[9].first_slot, fast[10].first_slot - 1),
+             (f"Carrier 2 in s10 at GAIN 0x{BOUNDARY_GAIN:04x}, I = 32766 then Q = -32767, so that D_I reaches "
+              "32,767 and D_Q -32,768", fast[10].first_slot, fast[11].first_slot - 1),
+             ("Carrier 2 in s11, I = 32767 then Q = -32768, one step beyond", fast[11].first_slot,
+              fast[12].first_slot - 1),
+             (f"Carrier 3 from s{HOLD_FIRST} to s{HOLD_PAUSE - 1}", fast[HOLD_FIRST].first_slot,
+              fast[HOLD_PAUSE].first_slot + 499),
+             (f"Carrier 3 from s{HOLD_PAUSE + 1} to s{STOPPED_SYMBOL - 2}", fast[HOLD_PAUSE + 1].first_slot,
+              fast[STOPPED_SYMBOL - 1].first_slot + 499),
+             (f"Every carrier muted from s{STOPPED_SYMBOL}", fast[STOPPED_SYMBOL].first_slot, builder.end)]
+    builder.clip_spans += spans
+    builder.notes.append(f"Every carrier is muted from edge {fast[STOPPED_SYMBOL].first_slot}, and CLIP is read, "
+                         f"cleared and read again from edge {stopped}, while the combiner's clock is stopped.")
+    return builder, ("I = Q = 30000 at FCW = 2^29 (45 degree steps), I = Q = -30000 at 135 degree steps, halfband "
+                     "worst-case patterns, then combiner saturation: CLIP cleared during a clip, D_I and D_Q "
+                     "saturated alone and together, at their limits and one step beyond, COUNT held at 0xFFFF, "
+                     "then cleared while the combiner's clock is stopped.")
+
+
+def check_combiner_stopped(segment, first, last):
+    """Every carrier muted and flushed over first..last, away from the gates' openings at boundaries."""
+    for symbols in segment.symbols:
+        for symbol, following in zip(symbols, symbols[1:]):
+            if following.first_slot <= first or symbol.first_slot > last:
+                continue
+            flushed = symbol.first_slot + CLOCKS_PER_SAMPLE * symbol.window * symbol.tail_valid + FLUSH_CYCLES
+            if not symbol.mute or first < flushed or last > following.first_slot - BOUNDARY_GUARD:
+                raise ModelError(f"the combiner's clock may run between edges {first} and {last}")
 
 
 def run_mute(taps):
@@ -661,6 +791,19 @@
     builder.read(carrier_base(1) + OFFSET_GAIN)
     builder.read(carrier_base(2) + OFFSET_CTRL)
     builder.read(ADDRESS_TIMING)
+
+    # reset D while carrier 2 saturates both rails, and CLIP read in the first
+    # reg_clk cycle after its release
+    builder.host = builder.after_accesses()
+    builder.setup_carrier(2, True, 1, 0, 0, 0xFFFF)
+    strobe_d = builder.start_timing(6)
+    first_d = strobe_d + 32 + CLOCKS_PER_SAMPLE * BOUNDARY_DELAY
+    clipping = builder.schedule(first_d + 20000)[2].symbols[2]
+    reset_d = clipping[1].first_slot + 1203
+    counting = builder.read_range(ADDRESS_CLIP, at=reset_d - 400)
+    builder.core_reset(reset_d, RESET_D_CYCLES)
+    after_d = builder.read(ADDRESS_CLIP, at=reset_d + RESET_D_CYCLES - 1)
+    builder.read(ADDRESS_CLIP)
     builder.finish(builder.after_accesses() + 500)
     in_flight = {access.event.cycle: access.redone for access in builder.model().port.accesses}
     assert in_flight[read_b] and in_flight[write_c]
@@ -678,6 +821,16 @@
             builder.send(carrier, symbol, cyclic_symbol(builder.random, symbol),
                          previous_of(symbols, symbol), lead=lead, floor=strobe_b + 1)
         builder.marker(carrier)
+    for _ in range(3):
+        builder.marker(2)
+    send_traffic(builder, 2, segments[2].symbols[2], reset_d + 1000, strobe_d + 1,
+                 lambda symbol: constant_symbol(symbol, 20000, 20000))
+    builder.marker(2)
+    builder.clip_spans.append(("Carrier 2 at GAIN 0xFFFF after reset C", first_d, reset_d - 1))
+    builder.notes.append(f"Core reset D at edge {reset_d} for {RESET_D_CYCLES} cycles, while carrier 2 (I = Q = "
+                         f"20000, GAIN 0xFFFF) saturates both rails. CLIP is read with COUNT still rising from "
+                         f"edge {counting}, and again from edge {after_d}, the last edge of the reset, so that "
+                         "the request rises in the first reg_clk cycle after the release.")
     builder.notes.append(f"Core reset A at edge {reset_a} for 64 cycles, with a GAIN write issued at edge "
                          f"{reset_a + 10} while the core is in reset. Core reset B at edge {reset_b} for 40 cycles, "
                          f"with a read of carrier 1's GAIN issued at edge {read_b}, in flight as it asserts, "
@@ -686,7 +839,9 @@
                          "after the reset and read back.")
     builder.notes.append(f"The IFFT offers the whole first symbol after reset A at once (from edge {strobe_b + 1}), "
                          "so it runs on exactly the 256 credits that the block returns.")
-    return builder, "Core reset alone, twice in mid-traffic and once idle: an access issued during the reset, a read and a write in flight at assertion, reconfiguration and traffic from 256 fresh credits."
+    return builder, ("Core reset alone, three times in mid-traffic and once idle: an access issued during the "
+                     "reset, a read and a write in flight at assertion, reconfiguration and traffic from 256 fresh "
+                     "credits, CLIP counting at the last reset and read in the first reg_clk cycle after it.")
 
 
 def run_reg_reset(taps):
@@ -695,18 +850,22 @@
         builder.load_ramp(carrier, 1, raised_cosine(16))
     builder.setup_carrier(0, True, 1, 16, fcw_for(21e6), 0x4000)
     builder.setup_carrier(1, True, 1, 16, fcw_for(-11e6), 0x4000)
+    builder.setup_carrier(2, True, 1, 0, 0, 0xFFFF)
     strobe = builder.start_timing(17)
     first = strobe + 32 + CLOCKS_PER_SAMPLE * BOUNDARY_DELAY
     builder.finish(first + 4 * 1096 * CLOCKS_PER_SAMPLE + 1500)
     fast = builder.schedule(builder.end)[0].symbols[0]
 
+    # CLIP counts a burst of carrier 2 before the reset and goes on counting one across it
     reset = fast[1].first_slot + 801
+    builder.read(ADDRESS_CLIP, at=reset - 600)
     builder.event(reset, EVENT_REG_RESET, 8)
     builder.write(carrier_base(1) + OFFSET_FCW, fcw_for(17e6), at=reset + 1)
     builder.host = builder.after_accesses()
     builder.read(carrier_base(1) + OFFSET_FCW)
     builder.read(ADDRESS_ID)
     builder.read(carrier_base(0) + OFFSET_GAIN)
+    builder.read(ADDRESS_CLIP)
 
     # read-only registers, unused bits and unused addresses, while traffic runs
     builder.write(ADDRESS_ID, 0x12345678)
@@ -717,7 +876,11 @@
     builder.read(ADDRESS_TIMING)
     builder.write(carrier_base(2) + OFFSET_CTRL, 0xFFFF00FC)
     builder.read(carrier_base(2) + OFFSET_CTRL)
-    for address in (0x003, 0x1FF, carrier_base(3) + 0x004, carrier_base(3) + 0x0FF, 0xA00, 0xFFF):
+    builder.write(ADDRESS_CLIP, ~CLIP_ALL & 0xFFFFFFFF)
+    builder.read(ADDRESS_CLIP)
+    builder.write(ADDRESS_CLIP, 0xFFFFFFFF)
+    builder.read(ADDRESS_CLIP)
+    for address in (0x004, 0x1FF, carrier_base(3) + 0x004, carrier_base(3) + 0x0FF, 0xA00, 0xFFF):
         builder.write(address, 0xFFFFFFFF)
         builder.read(address)
 
@@ -726,10 +889,17 @@
     for carrier in (0, 1):
         send_traffic(builder, carrier, segment.symbols[carrier], builder.end, strobe + 1,
                      lambda symbol: cyclic_symbol(builder.random, symbol))
+    clipping = {0: [(200, 100, 20000, 20000)], 1: [(180, 50, 20000, 20000)]}
+    send_traffic(builder, 2, segment.symbols[2], builder.end, strobe + 1,
+                 lambda symbol: burst_symbol(symbol, clipping.get(symbol.index, [])))
+    builder.clip_spans.append(("Carrier 2 at GAIN 0xFFFF in s0", first, fast[1].first_slot - 1))
+    builder.clip_spans.append(("Carrier 2 in s1, across the register-port reset", fast[1].first_slot,
+                               fast[2].first_slot - 1))
     builder.notes.append(f"reg_rst_n is asserted at edge {reset} for 8 reg_clk cycles. The FCW write issued "
                          "during it is carried out after release and takes effect at carrier 1 symbol 3.")
     builder.notes.append("Writes to ID, BIST, the RUNNING bit, unused bits and unused addresses follow during "
-                         "traffic and change nothing that is read back or sent.")
+                         "traffic and change nothing that is read back or sent. A write of the bits of CLIP that "
+                         "do not clear is ignored, and a write of all ones clears it.")
     return builder, ("Register-port reset alone in mid-traffic, a write issued during it and carried out in the first "
                      "reg_clk cycle after release, then writes that the register map ignores.")
 
@@ -824,13 +994,17 @@
         builder.load_ramp(carrier, 1, raised_cosine(16))
     builder.setup_carrier(0, True, 1, 16, fcw_for(14e6), 0x4000)
     builder.setup_carrier(1, True, 1, 16, fcw_for(-14e6), 0x4000)
+    builder.setup_carrier(2, True, 1, 0, 0, 0xFFFF)
     strobe = builder.start_timing(2)
     first = strobe + 32 + CLOCKS_PER_SAMPLE * BOUNDARY_DELAY
     fast = builder.schedule(first + 20000)[0].symbols[0]
 
-    # a BIST stopped early must not report done, then a complete one
+    # a BIST stopped early must not report done, then a complete one. CLIP is
+    # not specified from the first BIST on, so the read during it judges nothing.
     abort = fast[1].first_slot + 1501
+    builder.read(ADDRESS_CLIP, at=fast[1].first_slot)
     builder.event(abort, EVENT_MBIST, 1)
+    builder.read(ADDRESS_CLIP, mask=0, at=abort + 500)
     builder.event(abort + 3000, EVENT_MBIST, 0)
     builder.event(abort + 3200, EVENT_MBIST_EXPECT)
     start = abort + 3400
@@ -845,6 +1019,7 @@
     reset = stop + 200
     builder.core_reset(reset, 32)
     builder.host = max(builder.host, reset + 100)
+    builder.read(ADDRESS_CLIP)
 
     # the complete BIST leaves zeros in every ramp table, which the reset keeps
     for carrier in range(CARRIERS):
@@ -866,12 +1041,19 @@
         builder.marker(carrier)
         send_traffic(builder, carrier, segments[1].symbols[carrier], builder.end, strobe_b + 1,
                      lambda symbol: cyclic_symbol(builder.random, symbol))
+    send_traffic(builder, 2, segments[0].symbols[2], abort + 1000, strobe + 1,
+                 lambda symbol: burst_symbol(symbol, [(200, 100, 20000, 20000)] if symbol.index == 0 else []))
+    builder.marker(2)
+    builder.clip_spans.append(("Carrier 2 at GAIN 0xFFFF in s0", first, fast[1].first_slot - 1))
     builder.notes.append(f"mbist_en rises at edge {abort} in mid-traffic and falls at edge {abort + 3000}, before the "
                          f"first pass ends, and mbist_done stays low. It rises again at edge {start} and falls at edge "
                          f"{stop}. mbist_done is expected low at edge {start + 4000}, high without mbist_fail at edge "
                          f"{done}, and low again at edge {stop + 100}. rst_n is pulsed at edge {reset}, and ramp entries of "
-                         "every carrier, some loaded before, read zero after it.")
-    return builder, "Memory BIST entered in mid-traffic and stopped early, then both passes, mbist_done without mbist_fail, BIST register read, then rst_n, ramp tables read as zeros and traffic again."
+                         "every carrier, some loaded before, read zero after it. CLIP is read once during the "
+                         "first BIST without a check, since it is not specified there, and reads 0 after rst_n.")
+    return builder, ("Memory BIST entered in mid-traffic and stopped early, then both passes, mbist_done without "
+                     "mbist_fail, BIST register read, then rst_n, ramp tables and CLIP read as zeros and traffic "
+                     "again.")
 
 
 RUNS = [
@@ -917,6 +1099,30 @@
     return [word for _, word in sorted(items)]
 
 
+def clip_note(label, result, first, last):
+    counted = [(cycle, flags) for cycle, flags in result.clips if first <= cycle <= last]
+    clipped = {cycle for cycle, _ in counted}
+    limits = sum(1 for cycle, data in result.words if first <= cycle <= last and cycle not in clipped and
+                 ((data >> 16) in (0x7FFF, 0x8000) or (data & 0xFFFF) in (0x7FFF, 0x8000)))
+    exact = f" {limits} more reach a limit without saturating." if limits else ""
+    if not counted:
+        return f"{label}: no output saturates from edge {first} to {last}.{exact}"
+    alone_in_phase = sum(1 for _, flags in counted if flags == CLIP_IN_PHASE)
+    alone_quadrature = sum(1 for _, flags in counted if flags == CLIP_QUADRATURE)
+    both = len(counted) - alone_in_phase - alone_quadrature
+    return (f"{label}: {len(counted)} outputs from edge {counted[0][0]} to {counted[-1][0]} saturate, "
+            f"D_I alone in {alone_in_phase}, D_Q alone in {alone_quadrature} and both in {both}.{exact}")
+
+
+def clip_read_text(event):
+    if event.kind == EVENT_READ_RANGE:
+        return (f"{event.cycle} (flags {event.arg1 & event.arg2 & 0xFFFF:x}, COUNT "
+                f"{event.arg2 >> 16} to {event.arg1 >> 16})")
+    if not event.arg2:
+        return f"{event.cycle} (not judged)"
+    return f"{event.cycle} ({event.arg1:08x})"
+
+
 def longest_zero_stretch(result):
     best = (0, -1)
     start = None
@@ -988,7 +1194,22 @@
         builder.notes.append(f"dac_data is zero at every edge from {first} to {last}.")
     events = model.events
     for index, expected in result.reads.items():
-        events[index].arg1 = expected & events[index].arg2
+        event = events[index]
+        if event.kind == EVENT_READ_RANGE:
+            lowest, highest = expected
+            mask = event.arg2 & 0xFFFF
+            if (lowest ^ highest) & mask:
+                raise ModelError(f"{name}: range read at {event.cycle} with unsettled bits 15:0")
+            event.arg1 = (highest & 0xFFFF0000) | (lowest & mask)
+            event.arg2 = (lowest & 0xFFFF0000) | mask
+        else:
+            event.arg1 = expected & event.arg2
+    for label, first, last in builder.clip_spans:
+        builder.notes.append(clip_note(label, result, first, last))
+    clip_reads = [clip_read_text(event) for event in events
+                  if event.kind in (EVENT_READ, EVENT_READ_RANGE) and event.arg0 == ADDRESS_CLIP]
+    if clip_reads:
+        builder.notes.append("CLIP is read at edges " + ", ".join(clip_reads) + ".")
     for index, done in result.mbist_checks.items():
         events[index].arg1 = done
     folder = out / name
@@ -1042,6 +1263,12 @@
         "- Every register access is taken to finish within 20 reg_clk cycles (123 core cycles), and memory "
         "BIST within 24,000 cycles of ``mbist_en``. Every write whose effect depends on a symbol boundary acts "
         "at least 200 core cycles away from the latch point of that boundary.",
+        "- An access to CLIP acts at one edge from 8 core cycles after the earliest edge at which the host can "
+        "raise its request to 122 after the latest, from the register port's handshake and its 1 us bound. A read "
+        "of CLIP is exact where no counted sample and no clear can fall between the edges that decide it. Where "
+        "they can, the read is of event kind 09, whose arg1 holds the highest COUNT in bits 31:16 and the expected "
+        "flags in bits 15:0, and whose arg2 holds the lowest COUNT in bits 31:16 and the mask of bits 15:0.",
+        "- CLIP is not read with a mask other than 0 from the start of memory BIST to the next core reset.",
         "",
         "Settled points",
         "--------------",
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 03:22:57.000000000 +0000
+++ b/model/test_model.py	2026-12-21 03:30:28.192517938 +0000
@@ -356,18 +356,99 @@
         cycles = [word >> 96 for word in events]
         assert cycles == sorted(cycles) and (events[-1] >> 88) & 0xFF == model.EVENT_END
         assert cycles[-1] == summary["cycles"]
-        assert all(1 <= (word >> 88) & 0xFF <= model.EVENT_END for word in events)
+        assert all(1 <= (word >> 88) & 0xFF <= model.EVENT_READ_RANGE for word in events)
         expect = read_hex(case / "expect.hex")
         checked = [word >> 32 for word in expect if not word >> 63]
         ranges = [((word >> 32) & 0x7FFFFFFF, word & 0xFFFFFFFF) for word in expect if word >> 63]
-        assert len(checked) == summary["words"] and len(ranges) == 2
+        assert len(checked) == summary["words"] and len(ranges) == 3
         assert checked == sorted(checked) and checked[-1] < summary["cycles"]
         for first, last in ranges:
             assert not any(first <= cycle <= last for cycle in checked)
         for carrier in range(model.CARRIERS):
             stream = read_hex(case / f"ifft{carrier}.hex")
             markers = [index for index, word in enumerate(stream) if (word >> 56) & model.IFFT_FLAG_RESYNC]
-            assert len(markers) == (2 if carrier < 2 else 0)
+            assert len(markers) == [2, 2, 4, 0][carrier]
+
+
+# -----------------------------------------------------------------------------
+# Clip status
+# -----------------------------------------------------------------------------
+
+def literal_clips(total):
+    rounded = literal_round(total, 15)
+    return rounded > 32767 or rounded < -32768
+
+
+def test_clip_flags_match_literal():
+    generator = numpy.random.default_rng(21)
+    count = 2000
+    gains = [generator.integers(0, 1 << 16, count) for _ in range(model.CARRIERS)]
+    in_phases = [generator.integers(-32768, 32768, count) for _ in range(model.CARRIERS)]
+    quadratures = [generator.integers(-32768, 32768, count) for _ in range(model.CARRIERS)]
+
+    # two carriers at unity whose sum lies on each limit and one step beyond
+    for index, (first, second) in enumerate([(16384, 16383), (16384, 16384), (-16384, -16384), (-16384, -16385)]):
+        for carrier in range(model.CARRIERS):
+            gains[carrier][index] = 0x8000 if carrier < 2 else 0
+        for parts in (in_phases, quadratures):
+            parts[0][index] = first
+            parts[1][index] = second
+    flags = model.clip_flags(gains, in_phases, quadratures)
+    assert list(flags[:4]) == [0, 3, 0, 3], list(flags[:4])
+    for index in range(count):
+        expected = 0
+        for bit, parts in ((model.CLIP_IN_PHASE, in_phases), (model.CLIP_QUADRATURE, quadratures)):
+            total = sum(int(gains[carrier][index]) * int(parts[carrier][index]) for carrier in range(model.CARRIERS))
+            if literal_clips(total):
+                expected |= bit
+        assert flags[index] == expected, (index, flags[index], expected)
+
+
+def clip_reads(builder):
+    transmit = builder.model()
+    result = transmit.run()
+    return {index: value for index, value in result.reads.items()
+            if transmit.events[index].arg0 == model.ADDRESS_CLIP}
+
+
+def counts_at_limits(gains, in_phases, quadratures):
+    flags = numpy.zeros(len(in_phases[0]), numpy.int64)
+    for bit, parts in ((model.CLIP_IN_PHASE, in_phases), (model.CLIP_QUADRATURE, quadratures)):
+        rounded = model.round_shift(sum(gain * part for gain, part in zip(gains, parts)), 15)
+        flags |= numpy.where((rounded >= 32767) | (rounded <= -32768), bit, 0)
+    return flags
+
+
+def test_clip_reads_catch_faults():
+    builder, _ = gen_cases.run_fullscale(gen_cases.DEFAULT_TAPS)
+    good = clip_reads(builder)
+    saved = (model.clip_flags, model.CLIP_COUNT_LIMIT)
+    try:
+        model.clip_flags = counts_at_limits
+        at_limits = clip_reads(builder)
+        model.clip_flags = saved[0]
+
+        # without the hold COUNT wraps in its 16 bits
+        model.CLIP_COUNT_LIMIT = 1 << 20
+        wrapping = {index: value & 0xFFFFFFFF for index, value in clip_reads(builder).items()
+                    if not isinstance(value, tuple)}
+    finally:
+        model.clip_flags, model.CLIP_COUNT_LIMIT = saved
+    assert sum(1 for index in good if good[index] != at_limits[index]) >= 3
+    assert any(good[index] >> 16 == 0xFFFF and wrapping[index] >> 16 != 0xFFFF for index in wrapping)
+
+
+def test_stopped_check_refuses_a_running_clock():
+    builder, _ = gen_cases.run_fullscale(gen_cases.DEFAULT_TAPS)
+    segment = builder.schedule(builder.end)[0]
+    symbol = segment.symbols[3][gen_cases.STOPPED_SYMBOL]
+    gen_cases.check_combiner_stopped(segment, symbol.first_slot + 1000, symbol.first_slot + 1500)
+    for first in (symbol.first_slot + 100, symbol.first_slot - 3000):
+        try:
+            gen_cases.check_combiner_stopped(segment, first, first + 500)
+        except model.ModelError:
+            continue
+        raise AssertionError(f"a running combiner clock at {first} passed the check")
 
 
 TESTS = [
@@ -388,6 +469,9 @@
     test_lead_in_covers_first_phase,
     test_latency_edges,
     test_case_files,
+    test_clip_flags_match_literal,
+    test_clip_reads_catch_faults,
+    test_stopped_check_refuses_a_running_clock,
 ]
 
 
diff -ruN a/model/wola_model.py b/model/wola_model.py
--- a/model/wola_model.py	2026-12-21 03:22:57.000000000 +0000
+++ b/model/wola_model.py	2026-12-21 03:33:14.793700144 +0000
@@ -4,6 +4,7 @@
 # Bit-exact reference model of the transmit path
 # -----------------------------------------------------------------------------
 
+from bisect import bisect_left, bisect_right
 from dataclasses import dataclass, field
 
 import numpy
@@ -43,6 +44,7 @@
 ADDRESS_ID = 0x000
 ADDRESS_TIMING = 0x001
 ADDRESS_BIST = 0x002
+ADDRESS_CLIP = 0x003
 ID_VALUE = 0x574F4C41
 
 OFFSET_CTRL = 0x000
@@ -59,6 +61,11 @@
 STATUS_UNDERFLOW = 0x1
 STATUS_MISALIGN = 0x2
 
+CLIP_IN_PHASE = 0x1
+CLIP_QUADRATURE = 0x2
+CLIP_CLEAR_COUNT = 0x4
+CLIP_COUNT_LIMIT = 0xFFFF
+
 CARRIERS = 4
 
 
@@ -82,6 +89,8 @@
         return ("timing",)
     if address == ADDRESS_BIST:
         return ("bist",)
+    if address == ADDRESS_CLIP:
+        return ("clip",)
     carrier = address // 0x200 - 1
     offset = address % 0x200
     if 0 <= carrier < CARRIERS:
@@ -105,6 +114,7 @@
 EVENT_MBIST = 0x06
 EVENT_MBIST_EXPECT = 0x07
 EVENT_END = 0x08
+EVENT_READ_RANGE = 0x09
 
 IFFT_FLAG_FIRST = 0x01
 IFFT_FLAG_RESYNC = 0x02
@@ -184,6 +194,16 @@
 CORE_RESET_RELEASE = 4
 REG_RESET_RELEASE = 4 * REG_CYCLE
 
+# Edges at which the core can carry out an access, from the handshake alone.
+# The bridge's port register takes reg_req one reg_clk period (6.14 core
+# cycles) after the host raises it, and its two-flop synchronizer passes it to
+# the core at the second clk edge after that at the earliest. reg_ack rises
+# within 1 us of the port register's edge and two reg_clk flops after the
+# core's acknowledge, so the core acts less than 1 us (122.88 core cycles)
+# after the reg_clk edge at which the host raised reg_req.
+CARRY_EARLIEST = 8
+CARRY_LATEST = 122
+
 
 @dataclass
 class Access:
@@ -204,6 +224,13 @@
     def effect(self):
         return (self.effect_min + self.effect_max) // 2
 
+    @property
+    def edges(self):
+        """First and last edge at which the core can carry out the access."""
+        if self.effect_min != self.start_min or self.effect_max != self.start_max + ACCESS_MAX:
+            return self.effect_min, self.effect_max
+        return self.start_min + CARRY_EARLIEST, self.start_max + CARRY_LATEST
+
 
 class RegisterPort:
     """Windows in which each register access can act, from the host's serial order."""
@@ -222,7 +249,7 @@
         end_min = 0
         end_max = 0
         for index, event in enumerate(events):
-            if event.kind not in (EVENT_WRITE, EVENT_READ):
+            if event.kind not in (EVENT_WRITE, EVENT_READ, EVENT_READ_RANGE):
                 continue
             access = Access(index, event, decode_address(event.arg0), event.kind == EVENT_WRITE)
             start_min = max(event.cycle, end_min)
@@ -783,6 +810,18 @@
     return saturate16(round_shift(total_in_phase, 15)), saturate16(round_shift(total_quadrature, 15))
 
 
+def clip_flags(gains, in_phases, quadratures):
+    """Bit 0 where D_I saturates and bit 1 where D_Q does, for every output."""
+    flags = numpy.zeros(len(in_phases[0]), numpy.int64)
+    for bit, parts in ((CLIP_IN_PHASE, in_phases), (CLIP_QUADRATURE, quadratures)):
+        total = numpy.zeros_like(parts[0])
+        for gain, part in zip(gains, parts):
+            total += gain * part
+        rounded = round_shift(total, 15)
+        flags |= numpy.where((rounded > 32767) | (rounded < -32768), bit, 0)
+    return flags
+
+
 # -----------------------------------------------------------------------------
 # Whole transmit path
 # -----------------------------------------------------------------------------
@@ -827,6 +866,7 @@
     segments: list
     traces: list
     status_events: dict
+    clips: list = field(default_factory=list)
 
 
 def split_streams(stream):
@@ -866,6 +906,9 @@
         self.strobes = [event.cycle for event in events if event.kind == EVENT_STROBE]
         self.status_events = {carrier: [] for carrier in range(CARRIERS)}
         self._segments = None
+        self.clip_cycles = []
+        self.clip_rails = {CLIP_IN_PHASE: [], CLIP_QUADRATURE: []}
+        self.clip_unknown = []
 
     # ---------------------------------------------------------------------
     # Segments between strobes, core resets and memory BIST
@@ -1019,8 +1062,15 @@
         words = []
         dont_care = []
         traces = []
+        clips = []
+        epochs = set()
         for segment in self.segments():
             timing = segment.timing
+
+            # output of a restarted timing is not specified until its own strobe + 48
+            if segment.epoch in epochs:
+                self.clip_unknown.append((timing.strobe_cycle, timing.output_cycle(0) - 1))
+            epochs.add(segment.epoch)
             outputs = segment.expect_end - timing.output_cycle(0)
             if outputs <= 0:
                 continue
@@ -1056,6 +1106,19 @@
             for offset in range(outputs):
                 words.append((first_cycle + offset, pack_sample(dac_in_phase[offset], dac_quadrature[offset])))
 
+            # The combiner's gate closes only 16 cycles after every partition has
+            # flushed to zero, and a held zero never saturates, so every output of
+            # the model falls on an edge at which the gate passes the clock.
+            flags = clip_flags(gains, mixed_in_phase, mixed_quadrature)
+            clips += [(first_cycle + int(offset), int(flags[offset])) for offset in numpy.flatnonzero(flags)]
+
+        # clips that the unchecked outputs ahead of a symbol region or a core reset may hold
+        self.clip_unknown += dont_care
+        self.clip_unknown += [(asserted - RESET_UNCHECKED, asserted - 1) for asserted, _, _ in self.port.core_resets]
+        self.clip_cycles = [cycle for cycle, _ in clips]
+        for bit, cycles in self.clip_rails.items():
+            cycles[:] = [cycle for cycle, flags in clips if flags & bit]
+
         dont_care = merge_ranges(dont_care + self._reset_gaps())
         checked = []
         gap = 0
@@ -1067,7 +1130,7 @@
             checked.append((cycle, data))
         reads = self._reads()
         checks = self._mbist_checks()
-        return Result(checked, dont_care, reads, checks, self.segments(), traces, self.status_events)
+        return Result(checked, dont_care, reads, checks, self.segments(), traces, self.status_events, clips)
 
     def _gain_track(self, segment, carrier, outputs, in_phase, quadrature):
         key = ("gain", carrier)
@@ -1139,6 +1202,8 @@
             return value & 0xFFFF
         if name == "status":
             return self._status_value(access, epoch)
+        if name == "clip":
+            return self._clip_value(access, epoch)
         if name == "bist":
             done = {self._bist_done(cycle) for cycle in (access.effect_min, access.effect_max)}
             if len(done) != 1:
@@ -1172,6 +1237,61 @@
                 value |= bit
         return value
 
+    def _clips_in(self, first, last, bit=None):
+        """Counted samples at edges first to last, of one rail where bit is given."""
+        cycles = self.clip_cycles if bit is None else self.clip_rails[bit]
+        return max(0, bisect_right(cycles, last) - bisect_left(cycles, first))
+
+    def _clip_range(self, access, epoch):
+        """Flags and the lowest and highest COUNT that a read of CLIP can return.
+
+        A write acts at one edge of its window, and a sample that counts at that
+        edge wins over the clear. None where memory BIST has left CLIP unspecified.
+        """
+        read_first, read_last = access.edges
+        if any(level and self.port.epoch(change) == epoch and change <= read_last
+               for change, level in self.mbist_changes):
+            return None
+        start = self.port.release(epoch)
+        clears = [write for write in self.registers.writes.get(("clip",), [])
+                  if write.event_index < access.event_index and self.port.epoch(write.effect) == epoch]
+
+        def since(bit):
+            windows = [write.edges for write in clears if write.event.arg1 & bit]
+            return windows[-1] if windows else (start, start)
+
+        bits = (CLIP_CLEAR_COUNT, CLIP_IN_PHASE, CLIP_QUADRATURE)
+        first = min(since(bit)[0] for bit in bits)
+        for low, high in self.clip_unknown:
+            if low <= read_last and first <= high:
+                raise ModelError(f"CLIP read at {access.event.cycle} counts over the unchecked outputs {low}..{high}")
+
+        count_first, count_last = since(CLIP_CLEAR_COUNT)
+        lowest = min(self._clips_in(count_last, read_first), CLIP_COUNT_LIMIT)
+        highest = min(self._clips_in(count_first, read_last), CLIP_COUNT_LIMIT)
+        flags = 0
+        for bit in (CLIP_IN_PHASE, CLIP_QUADRATURE):
+            clear_first, clear_last = since(bit)
+            surely = self._clips_in(clear_last, read_first, bit) > 0
+            if surely != (self._clips_in(clear_first, read_last, bit) > 0):
+                raise ModelError(f"CLIP flag {bit} read at {access.event.cycle} may or may not be set")
+            if surely:
+                flags |= bit
+        return flags, lowest, highest
+
+    def _clip_value(self, access, epoch):
+        status = self._clip_range(access, epoch)
+        if status is None:
+            if access.event.arg2 == 0:
+                return 0
+            raise ModelError(f"CLIP read at {access.event.cycle} after memory BIST started, where it is not specified")
+        flags, lowest, highest = status
+        if access.event.kind == EVENT_READ_RANGE:
+            return (lowest << 16) | flags, (highest << 16) | flags
+        if lowest != highest:
+            raise ModelError(f"CLIP read at {access.event.cycle} while COUNT moves ({lowest} to {highest})")
+        return (lowest << 16) | flags
+
     def _bist_level(self, cycle):
         level = 0
         since = None
@@ -1198,7 +1318,10 @@
         reads = {}
         for access in self.port.accesses:
             if not access.write:
-                reads[access.event_index] = self._read_value(access)
+                value = self._read_value(access)
+                if access.event.kind == EVENT_READ_RANGE and not isinstance(value, tuple):
+                    value = (value, value)
+                reads[access.event_index] = value
         return reads
 
     def _mbist_checks(self):
diff -ruN a/tb/wola_tb.sv b/tb/wola_tb.sv
--- a/tb/wola_tb.sv
+++ b/tb/wola_tb.sv
@@ -52,6 +52,7 @@
   localparam logic [7:0] KIND_MBIST       = 8'h06;
   localparam logic [7:0] KIND_MBIST_CHECK = 8'h07;
   localparam logic [7:0] KIND_END         = 8'h08;
+  localparam logic [7:0] KIND_READ_RANGE  = 8'h09;
 
   // ===========================================================================
   // Ports of the design
@@ -180,6 +181,7 @@
   int  check_pointer         = 1;
   int  expect_pointer        = 1;
   int  core_release_cycle    = -1;
+  real core_release_ns       = -1.0;
   int  reg_reset_cycles_left = 0;
   bit  reg_reset_seen        = 1'b0;
 
@@ -218,6 +220,7 @@
   int  access_count         = 0;
   int  longest_access       = 0;
   int  abandoned_count      = 0;
+  int  first_after_reset    = 0;
   int  unknown_count        = 0;
   int  credit_error_count   = 0;
   int  protocol_error_count = 0;
@@ -397,7 +400,7 @@
       if (cycle < previous_cycle)
         bench_fail($sformatf("events not sorted by cycle at entry %0d", index));
       previous_cycle = cycle;
-      if (kind < KIND_STROBE || kind > KIND_END)
+      if (kind < KIND_STROBE || kind > KIND_READ_RANGE)
         bench_fail($sformatf("unknown event kind %02h at entry %0d", kind, index));
       if (kind == KIND_END && end_cycle < 0)
         end_cycle = cycle;
@@ -694,6 +697,7 @@
 
     if (core_release_cycle == cycle) begin
       rst_n = 1'b1;
+      core_release_ns = $realtime;
       core_release_cycle = -1;
       open_release(cycle);
     end
@@ -815,6 +819,83 @@
   endtask
 
   // ===========================================================================
+  // CLIP clip against clear
+  // ===========================================================================
+
+  // The monitor reads nets inside dut, which a netlist does not keep, so it is
+  // built only into the RTL runs that define WOLA_CLIP_MONITOR.
+`ifdef WOLA_CLIP_MONITOR
+
+  // The port places a clear only within a window of edges, so the clip-wins
+  // rule is judged here on CLIP's own nets. They are sampled at the falling
+  // edge, after the bench's drives and the combiner's compare have settled.
+  int          clip_meet_count [3] = '{default: 0};
+  int          clip_meet_edges     = 0;
+  int          clip_rule_errors    = 0;
+  bit          clip_meet_pending   = 1'b0;
+  bit          clip_unspecified    = 1'b0;
+  logic [31:0] clip_meet_expected;
+
+  always @(negedge clk) begin
+    logic        clip_i;
+    logic        clip_q;
+    logic [2:0]  clear;
+    logic [31:0] value;
+    logic [15:0] count;
+
+    // CLIP after the edge of the last meeting
+    if (clip_meet_pending) begin
+      clip_meet_pending = 1'b0;
+      if (dut.core_rst_n === 1'b1 && dut.clip_value !== clip_meet_expected) begin
+        if (clip_rule_errors < REPORT_LIMIT)
+          $display("CLIP at cycle %0d after a clip met a clear: expected %08h, got %08h",
+                   edge_count, clip_meet_expected, dut.clip_value);
+        clip_rule_errors++;
+      end
+    end
+
+    // Not specified from BIST entry to the next core reset
+    if (mbist_en === 1'b1)
+      clip_unspecified = 1'b1;
+    else if (rst_n === 1'b0)
+      clip_unspecified = 1'b0;
+
+    // A counted clip and a clear at the coming edge
+    clip_i = dut.combiner_enable & dut.clip_i;
+    clip_q = dut.combiner_enable & dut.clip_q;
+    clear  = dut.clip_clear;
+    value  = dut.clip_value;
+    count  = value[31:16];
+    if (started && !clip_unspecified && dut.core_rst_n === 1'b1 &&
+        (clip_i === 1'b1 || clip_q === 1'b1) && clear !== 3'd0) begin
+      if ($isunknown({clip_i, clip_q, clear, value})) begin
+        if (clip_rule_errors < REPORT_LIMIT)
+          $display("CLIP at cycle %0d: unknown clip %b%b, clear %b or value %08h", edge_count,
+                   clip_q, clip_i, clear, value);
+        clip_rule_errors++;
+      end
+      else begin
+        clip_meet_expected[31:16] = clear[2] ? 16'd1 : (count == 16'hFFFF ? count : count + 16'd1);
+        clip_meet_expected[15:2]  = '0;
+        clip_meet_expected[1]     = clip_q | (value[1] & ~clear[1]);
+        clip_meet_expected[0]     = clip_i | (value[0] & ~clear[0]);
+        clip_meet_pending = 1'b1;
+        clip_meet_edges++;
+        if (clip_i && clear[0])
+          clip_meet_count[0]++;
+        if (clip_q && clear[1])
+          clip_meet_count[1]++;
+        if (clear[2])
+          clip_meet_count[2]++;
+        $display("CLIP at cycle %0d: clip I %b Q %b meets clear %03b, CLIP %08h, expected %08h next",
+                 edge_count + 1, clip_i, clip_q, clear, value, clip_meet_expected);
+      end
+    end
+  end
+
+`endif
+
+  // ===========================================================================
   // IFFT models
   // ===========================================================================
 
@@ -1009,7 +1090,8 @@
   function automatic void next_register_event();
     while (register_pointer <= event_count &&
            event_words[register_pointer][95:88] != KIND_WRITE &&
-           event_words[register_pointer][95:88] != KIND_READ)
+           event_words[register_pointer][95:88] != KIND_READ &&
+           event_words[register_pointer][95:88] != KIND_READ_RANGE)
       register_pointer++;
   endfunction
 
@@ -1019,6 +1101,9 @@
     bit           acknowledged;
     bit           abandoned;
     int           waited;
+    real          request_ns;
+    logic [15:0]  lowest;
+    logic [15:0]  highest;
 
     wait (started);
     next_register_event();
@@ -1030,6 +1115,7 @@
       start = 1'b0;
       while (!start) begin
         @(posedge reg_clk);
+        request_ns = $realtime;
         start = edge_count >= int'(word[127:96]) && reg_rst_n === 1'b1;
         #(REG_SETTLE_NS);
         reg_addr  = 12'($urandom);
@@ -1038,6 +1124,14 @@
       register_busy  = 1'b1;
       reg_reset_seen = 1'b0;
 
+      // Request in the first reg_clk cycle after a core reset ends
+      if (core_release_ns >= 0.0 && request_ns > core_release_ns &&
+          request_ns <= core_release_ns + REG_PERIOD_NS) begin
+        $display("register access to %03h raised at cycle %0d, in the first reg_clk cycle after the core reset",
+                 word[75:64], edge_count);
+        first_after_reset++;
+      end
+
       // Request
       reg_write = (word[95:88] == KIND_WRITE);
       reg_addr  = word[75:64];
@@ -1067,6 +1161,23 @@
           read_error_count++;
         end
       end
+
+      // Bits 31:16 of a ranged read may be any value from arg2[31:16] to arg1[31:16]
+      if (acknowledged && word[95:88] == KIND_READ_RANGE) begin
+        read_count++;
+        lowest  = word[31:16];
+        highest = word[63:48];
+        if ((reg_rdata[15:0] & word[15:0]) !== (word[47:32] & word[15:0]) ||
+            $isunknown(reg_rdata[31:16]) || reg_rdata[31:16] < lowest || reg_rdata[31:16] > highest) begin
+          if (read_error_count < REPORT_LIMIT)
+            $display("register read at cycle %0d: address %03h expected %0d to %0d in bits 31:16 and %04h mask %04h, got %08h",
+                     edge_count, word[75:64], lowest, highest, word[47:32], word[15:0], reg_rdata);
+          read_error_count++;
+        end
+        else
+          $display("register read at cycle %0d: address %03h bits 31:16 %0d, accepted %0d to %0d",
+                   edge_count, word[75:64], reg_rdata[31:16], lowest, highest);
+      end
       reg_req = 1'b0;
 
       // Acknowledge low before the next request
@@ -1159,6 +1270,25 @@
       end
     end
 
+    // The core_reset case raises an access right after a release
+    if ((test_name == "core_reset" || test_name == "core_reset_scan") && first_after_reset == 0 &&
+        figure_reason == "")
+      figure_reason = "core_reset: no register access raised in the first reg_clk cycle after a core reset";
+
+`ifdef WOLA_CLIP_MONITOR
+    // The fullscale case clears CLIP during a continuous clip
+    $display("CLIP clip against clear: %0d edges checked, CLIP_I %0d, CLIP_Q %0d, COUNT %0d, %0d wrong",
+             clip_meet_edges, clip_meet_count[0], clip_meet_count[1], clip_meet_count[2],
+             clip_rule_errors);
+    if (clip_rule_errors > 0 && figure_reason == "")
+      figure_reason = $sformatf("%0d CLIP values wrong where a clip met a clear", clip_rule_errors);
+    if (test_name == "fullscale")
+      foreach (clip_meet_count[field])
+        if (clip_meet_count[field] == 0 && figure_reason == "")
+          figure_reason = $sformatf("fullscale: no counted clip met a clear of %s",
+                                    field == 0 ? "CLIP_I" : field == 1 ? "CLIP_Q" : "COUNT");
+`endif
+
     close_credit_count();
     while (expect_pointer <= expect_count && expect_words[expect_pointer][63])
       expect_pointer++;
