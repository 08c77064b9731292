diff --git a/model/gen_bench.py b/model/gen_bench.py
index 069c1cf..781dfa0 100644
--- a/model/gen_bench.py
+++ b/model/gen_bench.py
@@ -36,6 +36,17 @@ ADAPTER_EXACT_ROUNDS = 2
 ADAPTER_EXACT_CHOICE = 4
 ADAPTER_ERROR_LIMIT = 4
 READ_GROUP = 8
+START_IDLE = 10
+CLEAR_FRAMES = 6
+CLEAR_SHORT_FRAMES = 14
+# the short blocks' runs begin at the third frame, where the waits for priors
+# of all eight partitions line up in the timing of release 1.3; the bench
+# prints the coincidences that a run meets
+CLEAR_SHORT_START = 2
+CLEAR_RUN = 5
+CLEAR_SLOTS = (20, 40, 60, 80, 100, 120)
+CLEAR_SHORT_SLOT = 5
+CLEAR_WAIT = 3000
 READ_GAP = 60
 IGNORED_MASK = ((1 << 128) - 1) & ~(0xF | (0x3F << 8) | (0xFFFF << 16))
 
@@ -63,6 +74,7 @@ class Stim:
         self.shadow = {CTRL: 0x000D, FRAME_BLOCKS: 8}
         self.accept_from = 0
         self.checks = []
+        self.waited = False
 
     def comment(self, text):
         self.lines.append("# " + text)
@@ -85,16 +97,18 @@ class Stim:
         count, period = self.pace
         return ((cycle + 1) * count) // period - (cycle * count) // period == 1
 
-    def beat(self, kind, data):
+    def beat(self, kind, data, full=False):
+        assert kind == 2 or not self.waited, "sample beats after a wait for the decision link"
         if self.pace:
             while not self.open_cycle(self.cycle):
                 self.idle(1)
         self.lines.append("B %d %032x" % (kind, data))
-        self.events.append((self.cycle, "B", (kind, data)))
+        self.events.append((self.cycle, "B", (kind, data, full)))
         self.cycle += 1
 
     def reset(self, count):
         self.shadow = {CTRL: 0x000D, FRAME_BLOCKS: 8}
+        self.waited = False
         self.accept_from = self.cycle + count + link.IGNORED_AFTER_RESET
         self.lines.append("R %d" % count)
         self.events.append((self.cycle, "R", (count,)))
@@ -121,6 +135,21 @@ class Stim:
         if self.cycle - 1 >= self.accept_from:
             self.checks.append(check)
 
+    def read_clear(self, address, check=None, full=False, data=0):
+        """check as for read, or ("H", low, high): the reply exceeds the
+        previous reply from the address by low to high. full: the generator
+        knows that eight reads wait, so there is no reply"""
+        self.beat(2, 3 | (address << 8) | (data << 16), full)
+        if self.cycle - 1 >= self.accept_from and not full:
+            self.checks.append(check)
+
+    def wait_block(self, count):
+        """idle until a delivered block begins on the decision link, at most
+        count cycles; only configuration beats may follow before a reset"""
+        self.lines.append("W %d" % count)
+        self.events.append((self.cycle, "W", (count,)))
+        self.waited = True
+
     def read_groups(self, reads):
         """reads of (address, check) in groups that never find eight waiting,
         assuming that a reply leaves within the gap when no block streams"""
@@ -178,13 +207,25 @@ def transmitted_beats(symbols, cwords):
     return beats
 
 
-def reply_line(address, value, check):
+def reply_line(address, value, check, summed=False):
+    """summed: the address was read and cleared since the last reset, so the
+    model's value is checked against the reply plus the cleared sum"""
+    if check is not None and len(check) == 4 and isinstance(value, int):
+        check = None
+    if check is None and summed and value is not None:
+        check = ("Z",) + (value[1:] if isinstance(value, tuple) else (value, value))
     if check is None and isinstance(value, tuple):
         check = value
     if check is None:
         return "S %02x %s" % (address, "xxxx" if value is None else "%04x" % value)
-    if check[0] == "N":
-        return "N %02x %04x %04x" % (address, check[1], check[2])
+    if check[0] in ("N", "Z"):
+        return "%s %02x %04x %04x" % (check[0], address, check[1], check[2])
+    if check[0] == "Y":
+        return "Y %02x %02x" % (address, check[1])
+    if check[0] == "V":
+        return "V %02x %d" % (address, check[1])
+    if check[0] == "G":
+        return "G %02x %s" % (address, check[1])
     if check[0] == "U":
         return "U %02x" % address
     if check[0] == "S":
@@ -192,6 +233,18 @@ def reply_line(address, value, check):
     return "A %02x %04x %d" % (address, check[1] & 0x3FFF, check[2])
 
 
+def clear_line(address, value, check):
+    if check is not None and len(check) == 4 and value is not None:
+        check = None
+    if check is None:
+        return "C %02x %s" % (address, "xxxx" if value is None else "%04x" % value)
+    if check[0] == "S":
+        return "C %02x %04x" % (address, check[1])
+    if check[0] == "N":
+        return "C %02x %04x %04x" % (address, check[1], check[2])
+    return "H %02x %04x %04x" % (address, check[1], check[2])
+
+
 def expected_lines(model, stim, comments, allowance=None):
     lines = [HEADER] + ["# " + c for c in comments]
     counts = {"D": 0, "A": 0, "E": 0, "T": 0, "erased_beats": 0}
@@ -200,7 +253,10 @@ def expected_lines(model, stim, comments, allowance=None):
         if item[0] == "X":
             lines.append("X")
         elif item[0] == "S":
-            lines.append(reply_line(item[1], item[2], stim.checks[replies]))
+            lines.append(reply_line(item[1], item[2], stim.checks[replies], item[3]))
+            replies += 1
+        elif item[0] == "C":
+            lines.append(clear_line(item[1], item[2], stim.checks[replies]))
             replies += 1
         else:
             b = item[1]
@@ -443,8 +499,9 @@ def case_reset(out, rng):
     for _ in range(RESET_FRAMES):
         stim.frame(4, 8)
     stim.comment("reset at the minimum length in the middle of a frame, with blocks in")
-    stim.comment("the engines, the decoder and the collector")
-    stim.frame(4, 8, cut=45)
+    stim.comment("the engines, the decoder and the collector, after read and clears")
+    stim.frame(4, 8, cut=45, inserts={10: lambda: stim.read_clear(STATUS["BLK_DELIVERED"]),
+                                      20: lambda: stim.read_clear(STATUS["SAMPLE_WAITS"])})
     stim.pace = None
     stim.reset(8)
     stim.comment("cycles 0 to 5 after reset: a frame start and a CTRL write, both ignored")
@@ -460,7 +517,8 @@ def case_reset(out, rng):
     stim.idle(40)
     stim.pace = WORKLOAD_PACE
     for _ in range(RESET_FRAMES - 1):
-        stim.frame(4, 8)
+        stim.frame(4, 8, inserts={30: lambda: stim.read_clear(STATUS["FRAMES"]),
+                                  60: lambda: stim.read_clear(STATUS["BLK_FINISHED"])})
     stim.frame(4, 8, cut=70)
     stim.pace = None
     stim.reset(8)
@@ -469,12 +527,18 @@ def case_reset(out, rng):
     stim.beat(0, stim.samples_word())
     stim.read(STATUS["STRAY_BEATS"])
     status_reads(stim, ("BLK_FINISHED", "SAMPLE_WAITS"))
+    stim.read_clear(STATUS["STRAY_BEATS"])
     stim.idle(20)
     stim.taps(taps, target)
     stim.idle(40)
     stim.pace = WORKLOAD_PACE
+    stim.comment("read and clears while blocks stream; the reads after the drain check the sums")
     for _ in range(RESET_FRAMES - 1):
-        stim.frame(4, 8)
+        stim.frame(4, 8, inserts={20: lambda: stim.read_clear(STATUS["BLK_DELIVERED"]),
+                                  40: lambda: stim.read_clear(STATUS["BLK_FINISHED"]),
+                                  60: lambda: stim.read_clear(STATUS["SAMPLE_WAITS"]),
+                                  80: lambda: stim.read_clear(STATUS["FRAMES"]),
+                                  100: lambda: stim.read_clear(STATUS["CFG_ERRORS"])})
     stim.pace = None
     model = link.run(stim.events)
     stim.idle_until(last_delivery(model) + link.SETTLE + 1)
@@ -482,7 +546,8 @@ def case_reset(out, rng):
                         "SAMPLE_WAITS", "PORT_ERRORS"))
     stim.end(3000)
     comments = ["reset: two resets of 8 cycles in mid-traffic, beats in the ignored window",
-                "and in the first accepted cycle"]
+                "and in the first accepted cycle, read and clears before each reset and",
+                "after the last, whose sums restart at each reset"]
     return write_case(out, "reset", stim, comments)
 
 
@@ -589,11 +654,13 @@ def case_status(out, rng):
     plan = [
         {5: lambda: stim.read(CTRL, junk=True), 30: lambda: stim.read(TAP + 7, junk=True)},
         {2: lambda: stim.write(TAP + 7, (taps[7] & 0xFF) | 0xA500, junk=True),
-         9: lambda: stim.read(TAP + 7), 40: lambda: stim.read(STATUS["FRAMES"])},
+         9: lambda: stim.read(TAP + 7), 40: lambda: stim.read(STATUS["FRAMES"]),
+         50: lambda: stim.read_clear(STATUS["BLK_DELIVERED"]), 51: lambda: stim.read_clear(STATUS["FRAMES"])},
         {10: lambda: stim.read(TARGET), 11: lambda: stim.read(TARGET + 6),
-         12: lambda: stim.read(STATUS["BLK_DELIVERED"])},
+         12: lambda: stim.read(STATUS["BLK_DELIVERED"]), 30: lambda: stim.read_clear(STATUS["BLK_FINISHED"]),
+         31: lambda: stim.read_clear(STATUS["SAMPLE_WAITS"]), 50: lambda: stim.read_clear(STATUS["PASS2_STALLS"])},
         {4: lambda: stim.beat(2, 0x0 | (0x00 << 8) | (0x1234 << 16) | stim.junk()),
-         8: lambda: stim.beat(2, 0x3 | (0x10 << 8) | (0x0055 << 16)),
+         8: lambda: stim.read_clear(TAP, data=0x0055),
          12: lambda: stim.beat(2, 0xF | (0x30 << 8) | stim.junk()),
          20: lambda: stim.write(STATUS["BLK_DELIVERED"], 0x1111),
          24: lambda: stim.write(0x05, 0x2222),
@@ -604,7 +671,10 @@ def case_status(out, rng):
          9: lambda: stim.read(0x3E), 10: lambda: stim.read(0x2F)},
         {1: lambda: stim.read(STATUS["CFG_ERRORS"]), 2: lambda: stim.read(STATUS["STRAY_BEATS"]),
          3: lambda: stim.read(STATUS["PASS2_STALLS"]), 4: lambda: stim.read(STATUS["SAMPLE_WAITS"]),
-         5: lambda: stim.read(STATUS["PORT_ERRORS"]), 6: lambda: stim.read(STATUS["BLK_FINISHED"])},
+         5: lambda: stim.read(STATUS["PORT_ERRORS"]), 6: lambda: stim.read(STATUS["BLK_FINISHED"]),
+         30: lambda: stim.read_clear(STATUS["CFG_ERRORS"]), 31: lambda: stim.read_clear(STATUS["BLK_DELIVERED"]),
+         32: lambda: stim.read_clear(STATUS["STRAY_BEATS"]), 50: lambda: stim.read_clear(STATUS["BLK_FINISHED"]),
+         51: lambda: stim.read_clear(STATUS["SAMPLE_WAITS"])},
     ]
     for inserts in plan:
         stim.frame(4, 4, inserts=inserts)
@@ -632,7 +702,8 @@ def case_status(out, rng):
     stim.end(3000)
     comments = ["status: reads while blocks stream, register and unmapped reads, invalid",
                 "opcodes, writes to read-only and unmapped addresses, a burst of eight reads,",
-                "SYNDROME_FAILS before and after a misaligned frame",
+                "SYNDROME_FAILS before and after a misaligned frame, read and clears while",
+                "blocks stream, whose sums with the later reads are checked",
                 "a burst of nine is not in any case: whether the ninth finds eight waiting",
                 "depends on when the design sends the first replies"]
     return write_case(out, "status", stim, comments)
@@ -931,10 +1002,190 @@ def case_noisy(out, rng):
     return write_case(out, "noisy", stim, comments)
 
 
+def clear_run(stim, address, trigger=None, clears=CLEAR_RUN):
+    """a plain read, an optional trigger beat, read and clears and a plain
+    read of one counter in consecutive cycles"""
+    pace = stim.pace
+    stim.pace = None
+    stim.read(address)
+    if trigger:
+        trigger()
+    clear_tail(stim, address, 2 if trigger else 1, clears)
+    stim.pace = pace
+
+
+def clear_tail(stim, address, edges=1, clears=CLEAR_RUN):
+    """read and clears and a plain read in consecutive cycles, edges after a
+    plain read. Every reply after the first clear holds the events of one
+    edge; the fourth item of a check lets the model's value stand where it
+    has one"""
+    most = link.EDGE_EVENTS[address]
+    stim.read_clear(address, check=("H", 0, edges * most, "edge"))
+    for _ in range(clears - 1):
+        stim.read_clear(address, check=("N", 0, most, "edge"))
+    stim.read(address, check=("N", 0, most, "edge"))
+
+
+def clear_sums(stim, model, start, checks):
+    """final reads of every clearable counter once the design is drained;
+    checks replaces the model's figure where it depends on timing"""
+    cycles = stim.cycle - start
+    bounds = {STATUS["DECODER_IDLE"]: ("Z", 0, min(3 * cycles, 0xFFFF)),
+              STATUS["PASS2_STALLS"]: ("Z", 0, min(8 * cycles, 0xFFFF))}
+    bounds.update(checks)
+    groups = [sorted(link.CLEARABLE)[:6], sorted(link.CLEARABLE)[6:]]
+    for index, group in enumerate(groups):
+        if index:
+            stim.idle(READ_GAP)
+        for address in group:
+            stim.read(address, check=bounds.get(address))
+
+
+def twin(stim, lines, segment, finals):
+    """the stimulus lines again after a reset, with plain reads in place of
+    read and clears. The design's timing after a reset follows from the beats
+    alone, so the last finals reads, whose sums were checked in the given
+    segment, must now read those sums"""
+    reads = [i for i, line in enumerate(lines) if line.startswith("B 2 ") and int(line.split()[2], 16) & 0xE == 2]
+    for index, line in enumerate(lines):
+        fields = line.split()
+        if fields[0] == "I":
+            stim.idle(int(fields[1]))
+        elif fields[0] == "R":
+            stim.reset(int(fields[1]))
+        elif fields[0] == "B" and index in reads:
+            data = int(fields[2], 16)
+            address = (data >> 8) & 0x3F
+            # the configuration errors differ, because the twin's reads are no errors
+            final = index in reads[-finals:] and address != STATUS["CFG_ERRORS"]
+            stim.read(address, check=("V", segment) if final else None)
+        elif fields[0] == "B":
+            stim.beat(int(fields[1]), int(fields[2], 16))
+
+
+def case_clear(out, rng):
+    channel, taps, target = operating(rng)
+    stim = Stim(rng, channel)
+    invalid = lambda: stim.beat(2, 0x0 | (0x30 << 8))
+    stray = lambda: stim.beat(3, stim.samples_word())
+
+    stim.comment("configuration errors: a write to a counter and read and clears of")
+    stim.comment("registers that are not clearable, each answered as a read")
+    stim.taps(taps, target)
+    stim.write(STATUS["BLK_DELIVERED"], 0x1234)
+    for address in (STATUS["SYNDROME_FAILS"], STATUS["TURNAROUND_MAX"], STATUS["PORT_ERRORS"],
+                    TAP + 3, CTRL, 0x2F):
+        stim.read_clear(address)
+    stim.idle(40)
+    clear_run(stim, STATUS["CFG_ERRORS"], clears=1)
+    stim.idle(40)
+
+    stim.comment("LMS on with step 0, so that LMS_UPDATES counts while the taps stay;")
+    stim.comment("runs of read and clears while blocks of 4 codewords stream")
+    stim.write(LMS_STEP, 0)
+    stim.write(CTRL, 0x000F)
+    stim.idle(40)
+    stim.pace = WORKLOAD_PACE
+    sweep = ["BLK_DELIVERED", "LMS_UPDATES", "BLK_FINISHED", "SAMPLE_WAITS", "PASS2_STALLS",
+             "DECODER_IDLE", "BLK_FINISHED", "BLK_DROPPED", "LMS_UPDATES", "BLK_DELIVERED"]
+    turn = 0
+    for frame in range(CLEAR_FRAMES):
+        inserts = {}
+        start = STATUS["BLK_ABORTED"] if frame in (2, 4) else STATUS["FRAMES"]
+        inserts[0] = lambda address=start: (setattr(stim, "pace", None), stim.read(address))
+        inserts[1] = lambda address=start: (clear_tail(stim, address, 2), setattr(stim, "pace", WORKLOAD_PACE))
+        for slot in CLEAR_SLOTS:
+            index = slot + 3 * frame
+            if slot == 40 and frame % 2 == 0:
+                inserts[index] = lambda: clear_run(stim, STATUS["STRAY_BEATS"], trigger=stray)
+            elif slot == 80 and frame % 2 == 1:
+                inserts[index] = lambda: clear_run(stim, STATUS["CFG_ERRORS"], trigger=invalid)
+            else:
+                inserts[index] = lambda name=sweep[turn % len(sweep)]: clear_run(stim, STATUS[name])
+                turn += 1
+        stim.frame(4, 8, cut=70 if frame in (1, 3) else None, inserts=inserts)
+    stim.pace = None
+    model = link.run(stim.events)
+    stim.idle_until(last_delivery(model) + link.SETTLE + 1)
+    start = -START_IDLE
+    # an aborted block never reaches pass one, so it sends no report
+    reports = link.reports_applied(model, skip_aborted=True)
+    clear_sums(stim, model, start, {STATUS["LMS_UPDATES"]: ("Z", reports, reports)})
+    first = [line for line in stim.lines if not line.startswith("#")]
+
+    stim.comment("reset; a read and clear in the first accepted cycle, after a stray beat")
+    stim.comment("in the last ignored one")
+    stim.idle(100)
+    since = len(stim.lines)
+    stim.reset(8)
+    start = stim.cycle
+    stim.idle(link.IGNORED_AFTER_RESET - 1)
+    stray()
+    stim.read_clear(STATUS["STRAY_BEATS"])
+    stim.read(STATUS["STRAY_BEATS"])
+    stray()
+    stim.idle(20)
+
+    stim.comment("blocks of 1 codeword with pass two, back to back: the decoder is the")
+    stim.comment("bottleneck, so the partitions wait for priors together, and blocks are")
+    stim.comment("dropped; runs of read and clears once the load has built up")
+    stim.taps(taps, target)
+    stim.write(CTRL, 0x0001)
+    stim.idle(40)
+    short = ["PASS2_STALLS", "BLK_FINISHED", "PASS2_STALLS", "SAMPLE_WAITS", "BLK_FINISHED",
+             "BLK_DELIVERED", "PASS2_STALLS", "BLK_DROPPED", "DECODER_IDLE", "BLK_FINISHED", "PASS2_STALLS"]
+    for frame in range(CLEAR_SHORT_FRAMES):
+        inserts = {}
+        if frame >= CLEAR_SHORT_START:
+            name = short[(frame - CLEAR_SHORT_START) % len(short)]
+            inserts[CLEAR_SHORT_SLOT + frame % 5] = lambda name=name: clear_run(stim, STATUS[name])
+        stim.frame(1, 8, inserts=inserts)
+    model = link.run(stim.events)
+    stim.idle_until(last_delivery(model) + link.SETTLE + 1)
+    clear_sums(stim, model, start, {STATUS["BLK_DELIVERED"]: ("G", "delivered"),
+                                    STATUS["BLK_DROPPED"]: ("G", "dropped"),
+                                    STATUS["BLK_FINISHED"]: ("Y", STATUS["BLK_DELIVERED"]),
+                                    STATUS["LMS_UPDATES"]: ("Z", 0, 0)})
+    second = [line for line in stim.lines[since:] if not line.startswith("#")]
+
+    stim.comment("both segments again after a reset each, with plain reads in place of the")
+    stim.comment("read and clears: the final reads must give the sums of the first time")
+    stim.idle(100)
+    stim.reset(8)
+    stim.idle(START_IDLE)
+    twin(stim, first, 0, len(link.CLEARABLE))
+    stim.idle(100)
+    twin(stim, second, 1, len(link.CLEARABLE))
+
+    stim.comment("eight reads wait while a delivered block of 4 codewords is on the")
+    stim.comment("decision link, because replies wait for its last beat, so the read and")
+    stim.comment("clear behind them is not answered, clears nothing and counts in CFG_ERRORS")
+    stim.idle(READ_GAP)
+    stim.write(CTRL, 0x000C)
+    stim.write(FRAME_BLOCKS, 1)
+    stim.idle(2)
+    stim.frame(4, 1)
+    stim.wait_block(CLEAR_WAIT)
+    for address in (CTRL, FRAME_BLOCKS, LMS_STEP, TARGET, CTRL, FRAME_BLOCKS, LMS_STEP, TARGET):
+        stim.read(address)
+    stim.read_clear(STATUS["FRAMES"], full=True)
+    model = link.run(stim.events)
+    stim.idle_until(last_delivery(model) + link.SETTLE + 1)
+    stim.idle(READ_GAP)
+    status_reads(stim, ("FRAMES", "CFG_ERRORS"))
+    stim.read(STATUS["BLK_DELIVERED"], check=("G", "delivered"))
+    stim.end(4000)
+    comments = ["clear: read and clears of every clearable counter while blocks stream,",
+                "mostly in runs after a plain read, so that each reply after the first",
+                "clear holds the events of one edge, and the sums of the cleared values",
+                "and the final reads once the design is drained"]
+    return write_case(out, "clear", stim, comments)
+
+
 CASES = [("workload", case_workload), ("lengths", case_lengths), ("seams", case_seams),
          ("reset", case_reset), ("config", case_config), ("status", case_status),
          ("lms", case_lms), ("coefficients", case_coefficients), ("adapter", case_adapter),
-         ("noisy", case_noisy)]
+         ("noisy", case_noisy), ("clear", case_clear)]
 
 
 def main(out, seed, only=None):
diff --git a/model/link.py b/model/link.py
index 030f332..00fd9e0 100644
--- a/model/link.py
+++ b/model/link.py
@@ -24,6 +24,11 @@ COUNTERS = {0x30: "BLK_DELIVERED", 0x31: "BLK_DROPPED", 0x32: "BLK_ABORTED", 0x3
             0x37: "DECODER_IDLE", 0x38: "PASS2_STALLS", 0x39: "LMS_UPDATES",
             0x3A: "CFG_ERRORS", 0x3B: "BLK_FINISHED", 0x3C: "SAMPLE_WAITS",
             0x3D: "PORT_ERRORS"}
+CLEARABLE = {0x30, 0x31, 0x32, 0x33, 0x35, 0x37, 0x38, 0x39, 0x3A, 0x3B, 0x3C}
+
+# most events that a counter can add at one edge
+EDGE_EVENTS = {0x30: 1, 0x31: 1, 0x32: 2, 0x33: 1, 0x35: 1, 0x37: 3, 0x38: 8, 0x39: 1, 0x3A: 1,
+               0x3B: 8, 0x3C: 8}
 FIELD_MASK = {0x00: 0xF, 0x01: 0xFF, 0x02: 0xF, 0x20: 0x3F}
 for _k in range(15):
     FIELD_MASK[0x10 + _k] = 0xFF
@@ -123,7 +128,14 @@ class Link:
 
     def reset(self, cycle):
         self.regs = reset_registers()
+        # count holds what a counter would read with no clears, and returned
+        # the sum of the values that its read and clears gave back (None once
+        # one of them depended on timing), so the present count is their
+        # difference
         self.count = {name: 0 for name in COUNTERS.values()}
+        self.returned = {name: 0 for name in COUNTERS.values()}
+        self.cleared = set()
+        self.slack = 0
         self.changed = {name: -10 ** 9 for name in COUNTERS.values()}
         self.lms_ever = False
         self.lms_since = None
@@ -143,7 +155,7 @@ class Link:
 
     # configuration
 
-    def config(self, cycle, data):
+    def config(self, cycle, data, full=False):
         opcode = data & 0xF
         address = (data >> 8) & 0x3F
         value = (data >> 16) & 0xFFFF
@@ -160,6 +172,14 @@ class Link:
                     self.lms_since = None
             else:
                 self.bump("CFG_ERRORS", cycle)
+        elif opcode in (2, 3) and full:
+            self.bump("CFG_ERRORS", cycle)
+        elif opcode == 3 and address in CLEARABLE:
+            self.read_clear(cycle, address)
+        elif opcode == 3:
+            if address in self.regs or address in COUNTERS:
+                self.bump("CFG_ERRORS", cycle)
+            self.read(cycle, address)
         elif opcode == 2:
             self.read(cycle, address)
         else:
@@ -170,14 +190,27 @@ class Link:
             value = self.regs[address]
             if 0x10 <= address <= 0x1E and self.lms_ever:
                 value = None
-            self.out.append(("S", address, value))
+            self.out.append(("S", address, value, False))
             return
         if address in COUNTERS:
             name = COUNTERS[address]
-            self.out.append(("S", address, self.counter_value(name, cycle)))
+            self.out.append(("S", address, self.counter_value(name, cycle), address in self.cleared))
             return
         self.bump("CFG_ERRORS", cycle)
-        self.out.append(("S", address, 0))
+        self.out.append(("S", address, 0, False))
+
+    def read_clear(self, cycle, address):
+        """the reply is the present count; the count with no clears goes on"""
+        name = COUNTERS[address]
+        total = self.counter_value(name, cycle)
+        value = None
+        if isinstance(total, int) and self.returned[name] is not None:
+            value = (total - self.returned[name]) & 0xFFFF
+            self.returned[name] += value
+        else:
+            self.returned[name] = None
+        self.cleared.add(address)
+        self.out.append(("C", address, value))
 
     def counter_value(self, name, cycle):
         settled = cycle - self.changed[name] > SETTLE
@@ -224,18 +257,18 @@ class Link:
             lasts = [b.last for b in self.blocks if b.partition == partition and b.state == "complete"
                      and b.last < cycle]
             if lasts:
-                high += cycle - min(lasts)
+                high += cycle + self.slack - min(lasts)
         if high > 0xFFFF:
             return None
         return ("N", len(started), high)
 
     # frames and blocks
 
-    def beat(self, cycle, kind, data):
+    def beat(self, cycle, kind, data, full=False):
         if cycle < self.ignore_until:
             return
         if kind == 2:
-            self.config(cycle, data)
+            self.config(cycle, data, full)
             return
         if kind == 3:
             self.bump("STRAY_BEATS", cycle)
@@ -383,7 +416,7 @@ def block_beats(b):
     return list(variants.pop()) if len(variants) == 1 else None
 
 
-def reports_applied(model):
+def reports_applied(model, skip_aborted=False):
     """LMS_UPDATES once every block since the last reset is delivered:
     engine 0 of each partition sends 2C reports a block in pass one, and the
     adapter takes each within 8 cycles, long before the same engine's next
@@ -393,6 +426,8 @@ def reports_applied(model):
         return None
     count = 0
     for b in model.blocks:
+        if skip_aborted and b.state == "aborted":
+            continue
         if b.state != "complete" or b.mode != "D" or b.engine is None or b.first <= model.lms_since:
             return None
         if b.engine == 0:
@@ -406,7 +441,11 @@ def run(events):
     model = Link()
     for cycle, kind, args in events:
         if kind == "B":
-            model.beat(cycle, args[0], args[1])
+            model.beat(cycle, *args)
+        elif kind == "W":
+            # a wait for the decision link of at most args[0] cycles, which
+            # delays every later beat by an unknown amount
+            model.slack += args[0]
         elif kind == "R":
             model.out.append(("X",))
             for b in model.blocks:
