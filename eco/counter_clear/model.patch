--- a/model/camogli_model.py
+++ b/model/camogli_model.py
@@ -502,6 +502,12 @@
 OP_ADD = 1
 OP_LAST = 2
 
+ID_VALUE = 0xCA0E0102
+
+# status counters in register order, BURSTS_IN (0x010) first
+COUNTER_NAMES = ("bursts_in", "bursts_out", "blocks_combined", "cmb_off_bursts",
+                 "invalid_context", "dropped", "overlong", "abrupt_offs")
+
 
 class ScheduleEntry:
     def __init__(self, enable=False, carrier=0, reps=1, shift=0):
@@ -528,15 +534,28 @@
         self.tsc = 0
         self.soft_shift = 2
         self.cmb_on = False
-        self.counters = {
-            "bursts_in": 0, "bursts_out": 0, "blocks_combined": 0, "cmb_off_bursts": 0,
-            "invalid_context": 0, "dropped": 0, "overlong": 0, "abrupt_offs": 0,
-        }
+        self.counters = {name: 0 for name in COUNTER_NAMES}
 
     def write_schedule(self, context, entry):
         self.schedule[context] = entry
         self.valid[context] = False
 
+    def write_counter(self, index, strobes):
+        """A write clears the whole counter when it enables byte 0 or byte 1, whatever its data.
+
+        An event at the clk edge of the clear is counted after it, so events that come later
+        simply add to the cleared value.
+        """
+        if strobes & 0x3:
+            self.counters[COUNTER_NAMES[index]] = 0
+
+    def read_and_clear(self, index, strobes=0xF):
+        """A read and a write of one counter accepted in the same aclk cycle: the read returns the
+        count just before the clear."""
+        value = self.counters[COUNTER_NAMES[index]]
+        self.write_counter(index, strobes)
+        return value
+
     def power_off(self):
         """The partition's reset clears every context's valid bit."""
         self.cmb_on = False
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -26,15 +26,15 @@
     "RANDOM_PHASE": 0x1D, "RESET_CHECK": 0x1E, "XFER_SWEEP": 0x1F, "QUIET": 0x20,
     "CHECK_PWR_EN": 0x22, "LOADSWITCH": 0x23, "WAIT_STATUS": 0x24, "END": 0x25, "ON_OFF": 0x26,
     "AXIL_SLOW": 0x27, "OFF_IN_CMD": 0x28, "TEST_MODE": 0x29, "TIMING_BEGIN": 0x2A, "TIMING_END": 0x2B,
+    "WRITE_READ_AT": 0x2C, "TRAIN_BEGIN": 0x2D, "TRAIN_END": 0x2E, "CLEAR_RESET_SWEEP": 0x2F,
 }
 
 # Register map
 ID, CONTROL, STATUS = 0x000, 0x004, 0x008
 COUNTER_ADDR = (0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028, 0x02C)
-COUNTER_NAMES = ("bursts_in", "bursts_out", "blocks_combined", "cmb_off_bursts",
-                 "invalid_context", "dropped", "overlong", "abrupt_offs")
+COUNTER_NAMES = model.COUNTER_NAMES
 SCHED = 0x100
-ID_VALUE = 0xCA0E0100
+ID_VALUE = model.ID_VALUE
 CONTROL_MASK = 0x00000F73
 CONTROL_RESET = 0x00000200
 SCHED_MASK = 0x000FF1F1
@@ -81,6 +81,8 @@
             context = (addr - SCHED) // 4
             self.sched[context] = (self.sched[context] & ~bytemask | data & bytemask) & SCHED_MASK
             self.dev.write_schedule(context, model.ScheduleEntry.from_word(self.sched[context]))
+        elif addr in COUNTER_ADDR:
+            self.dev.write_counter(COUNTER_ADDR.index(addr), strb)
 
     def write(self, addr, data, strb=0xF, order=0):
         self._apply_write(addr, data, strb)
@@ -1045,9 +1047,9 @@
         case.write(SCHED + 4 * context, rng.getrandbits(32), strb=strb, order=rng.randrange(3))
         case.read(SCHED + 4 * context)
 
-    # read-only and unmapped addresses ignore writes
+    # read-only and unmapped addresses ignore writes, and counters clear
     for addr in (ID, STATUS) + COUNTER_ADDR + (0x00C, 0x030, 0x160, 0xFFC):
-        case.op("WRITE", (0xF << 44) | (addr << 32) | 0xFFFFFFFF)
+        case.write(addr, 0xFFFFFFFF)
     case.read(ID)
     for addr in COUNTER_ADDR + (0x00C, 0x030, 0x160, 0xFFC):
         case.read(addr, 0)
@@ -1089,10 +1091,221 @@
     case.send(single(case, rng, 3, 3, snr_db=15.0))
     case.settle()
     case.power(False)
+    counter_clears(case)
     case.save()
     return case
 
 
+# Counter clears
+
+# The read-and-clear pairs of a train follow each other every six clk cycles (three aclk cycles),
+# so six phases one clk cycle apart put each event that falls on an aclk edge on a clear edge once.
+TRAIN_GAP = 6
+TRAIN_OPS = {OP[name] for name in ("BURST", "EXPECT", "WAIT_SENT", "WAIT_OUT", "WAIT_CLK", "GLITCH",
+                                   "GLITCH_IN_CMD")}
+
+
+class CounterTraffic:
+    """Bursts that raise each counter, with the combining window of a LAST measured once."""
+
+    def __init__(self, case, rng):
+        self.case = case
+        self.context, self.carrier, self.timeslot = 9, 12, 3
+        case.schedule(self.context, self.carrier, 2, 1)
+        self.pair, _, _ = block(case, rng, self.context, self.carrier, self.timeslot, 2, 14.0)
+        self.cut_pair, _, _ = block(case, rng, self.context, self.carrier, self.timeslot, 2, 14.0)
+        self.overlong = single(case, rng, 20, 1, snr_db=15.0, length=180)
+        self.plain = single(case, rng, 21, 1, snr_db=15.0)
+        self.power(True)
+        case.send(self.pair[0])
+        case.op("EXPECT", case.run_model(self.pair[1]))
+        case.op("CALIBRATE", (self.pair[1] << 16) | 2)
+        case.wait_out()
+
+    def power(self, on):
+        if self.case.dev.cmb_on != on:
+            self.case.power(on)
+
+    def combined(self):
+        self.case.send(self.pair[0])
+        self.case.send(self.pair[1])
+
+    def invalid(self):
+        """The second repetition alone, after a LAST or a power change has cleared the context."""
+        self.case.send(self.pair[1])
+
+    def cmb_off(self):
+        self.case.send(self.pair[0])
+
+    def cut(self):
+        """A LAST whose write-back an abrupt off cuts. The domain comes back by itself."""
+        self.case.send(self.cut_pair[0])
+        self.case.op("GLITCH_IN_CMD", (6 << 32) | (self.cut_pair[1] << 16) | (160 << 8) | (2 << 4))
+        cut(self.case, self.cut_pair[1])
+        self.case.op("WAIT_CLK", 3000)
+
+    def glitch(self):
+        self.case.op("GLITCH", 6)
+        self.case.dev.counters["abrupt_offs"] += 1
+        self.case.dev.power_off()
+        self.case.op("WAIT_CLK", 3000)
+
+    def powered_again(self):
+        self.case.op("WAIT_POWER", (20000 << 8) | ON)
+        self.case.dev.power_on()
+
+    def raise_all(self):
+        """Every counter rises by at least one."""
+        case = self.case
+        self.power(True)
+        self.combined()
+        case.op("WAIT_SENT")
+        case.wait_out()
+        self.invalid()
+        case.send(self.overlong)
+        self.cut()
+        self.powered_again()
+        self.power(False)
+        self.cmb_off()
+        case.settle()
+        assert all(case.dev.counters[name] > 0 for name in COUNTER_NAMES)
+
+
+def counter_value(case, index):
+    return case.dev.counters[COUNTER_NAMES[index]]
+
+
+def write_read_at(case, index, data, strb, delay):
+    """A counter write and a read of it, the read accepted delay aclk cycles after the write."""
+    addr = COUNTER_ADDR[index]
+    before = counter_value(case, index)
+    case._apply_write(addr, data, strb)
+    expected = before if delay <= 0 else counter_value(case, index)
+    case.op("WRITE_READ_AT", ((delay & 0xFF) << 48) | (strb << 44) | (addr << 32) | data, [expected])
+    case.read(addr, counter_value(case, index))
+
+
+def train(case, rng, traffic, index, strb, events, power=None, after=None):
+    """Read-and-clear pairs of one counter while events arrive, once in each phase.
+
+    The pairs split the events at points that only the RTL's timing decides, so the bench checks
+    their sum (the reads plus the value left, less the value before) against the model, and a
+    final clear puts the counter back in step with the model.
+    """
+    for phase in range(TRAIN_GAP):
+        if power is not None:
+            traffic.power(power)
+        before = counter_value(case, index)
+        case.op("TRAIN_BEGIN", (TRAIN_GAP << 24) | (phase << 16) | (strb << 8) | index)
+        start = len(case.script)
+        events()
+        case.op("WAIT_SENT")
+        case.wait_out()
+        # the train holds the register port
+        assert all(word >> 56 in TRAIN_OPS for word in case.script[start:])
+        counted = counter_value(case, index) - before
+        case.op("TRAIN_END", (200 << 32) | (counted & 0xFFFF))
+        if after is not None:
+            after()
+    case.write(COUNTER_ADDR[index], rng.getrandbits(32), strb=0x3)
+    case.counters()
+
+
+def reset_sweep(case, rng, which, burst_id):
+    """A reset in each cycle around a counter write, one burst raising the counters before each."""
+    control = case.control
+    scratch = copy.deepcopy(case.dev)
+    before = dict(scratch.counters)
+    expect = case.run_model(burst_id, scratch)
+    deltas = [(scratch.counters[n] - before[n]) & 0xFFFF for n in COUNTER_NAMES]
+    case.op("CLEAR_RESET_SWEEP", (expect << 32) | (burst_id << 16) | which,
+            [control, pack16(deltas[0:4]), pack16(deltas[4:8])])
+    if which & RST_N:
+        rst_n_model(case)
+        case.op("BASE_ZERO")
+    if which & ARESETN:
+        aresetn_model(case)
+        case.control = control
+        case.dev.tsc = (control >> 4) & 7
+        case.dev.soft_shift = (control >> 8) & 15
+
+    # whatever each write did, every counter is cleared before the model takes over again
+    for addr in COUNTER_ADDR:
+        case.write(addr, rng.getrandbits(32))
+    case.counters()
+
+
+def counter_clears(case):
+    rng = source.make_rng(1212)
+    case.op("AXIL_SLOW", 0)
+    traffic = CounterTraffic(case, rng)
+    patterns = (0x00000000, 0xFFFFFFFF, 0x0000FFFF, 0xFFFF0000)
+
+    # strobes that leave the counter's field alone change nothing
+    traffic.raise_all()
+    for index, addr in enumerate(COUNTER_ADDR):
+        for strb in (0x0, 0x4, 0x8, 0xC):
+            case.write(addr, rng.choice(patterns) ^ rng.getrandbits(32), strb=strb, order=rng.randrange(3))
+        case.read(addr, counter_value(case, index))
+    case.counters()
+
+    # byte 0 alone clears the whole counter, whatever the data, and no other counter
+    for index, addr in enumerate(COUNTER_ADDR):
+        case.write(addr, patterns[index % 4], strb=0x1, order=index % 3)
+        case.counters()
+
+    # byte 1 alone
+    traffic.raise_all()
+    for index, addr in enumerate(COUNTER_ADDR):
+        case.write(addr, rng.getrandbits(32), strb=0x2, order=(index + 1) % 3)
+        case.counters()
+
+    # two counters in consecutive writes, each clearing its own or, without its field, nothing
+    traffic.raise_all()
+    for first, second, strobes in ((0, 1, (0x3, 0xF)), (2, 3, (0xC, 0x1)), (4, 5, (0x2, 0x0)), (7, 6, (0x1, 0x2)),
+                                   (3, 2, (0xF, 0x8))):
+        case.write(COUNTER_ADDR[first], rng.getrandbits(32), strb=strobes[0])
+        case.write(COUNTER_ADDR[second], rng.getrandbits(32), strb=strobes[1])
+        case.counters()
+
+    # a read and a write in one aclk cycle read the count before the clear, a later read the cleared value
+    traffic.raise_all()
+    for index, strb in ((0, 0xF), (2, 0x1), (4, 0x2), (6, 0x3)):
+        write_read_at(case, index, rng.getrandbits(32), strb, 0)
+    for index, delay in ((1, -1), (3, 1), (5, 2)):
+        write_read_at(case, index, rng.getrandbits(32), 0xF, delay)
+    for strb in (0xC, 0x0, 0x2):
+        write_read_at(case, 7, rng.getrandbits(32), strb, 0)
+    case.counters()
+
+    # read-and-clear pairs while each counter counts
+    def twice(events):
+        def both():
+            events()
+            events()
+        return both
+
+    def plain():
+        case.send(traffic.plain)
+
+    def overlong():
+        case.send(traffic.overlong)
+
+    train(case, rng, traffic, 0, 0xF, twice(plain))
+    train(case, rng, traffic, 1, 0x1, twice(plain))
+    train(case, rng, traffic, 2, 0x2, traffic.combined, power=True)
+    train(case, rng, traffic, 3, 0x3, twice(traffic.cmb_off), power=False)
+    train(case, rng, traffic, 4, 0xF, twice(traffic.invalid), power=True)
+    train(case, rng, traffic, 5, 0x1, traffic.cut, power=True, after=traffic.powered_again)
+    train(case, rng, traffic, 6, 0x2, twice(overlong))
+    train(case, rng, traffic, 7, 0xF, traffic.glitch, power=True, after=traffic.powered_again)
+
+    # aresetn, then rst_n, asserted in each cycle of a counter write
+    traffic.raise_all()
+    reset_sweep(case, rng, ARESETN, traffic.plain)
+    reset_sweep(case, rng, RST_N, traffic.plain)
+
+
 # First beats of the latency run, in clk cycles after its mark, inputs then outputs. The model
 # has no timing, so these are the frozen RTL's own cycles, read from its simulation.
 LATENCY_INPUTS = (2, 3181, 4838, 6495, 10940, 11114, 11738, 12781, 14862, 15660, 16755)
