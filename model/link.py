import teq

PARTITIONS = 8
ENGINES = 2
SLOTS = 3
IGNORED_AFTER_RESET = 6

# upper bounds on the design's timing, in cycles, used only to decide which
# blocks certainly find a slot and which counters are settled at a read
START_AFTER_LAST_BEAT = 32
PASS_OVERHEAD = 64
PRIOR_WAIT = 100
DELIVERY_AFTER_END = 64
SETTLE = 16
TAP_WRITE_REACH = 16

# worst turnaround without contention: the plan's 19 edges from the launch of
# the last extrinsic beat, counted from the cycle in which it is on the port
UNCONTENDED_TURNAROUND = 18

WRITABLE = set(range(0x00, 0x03)) | set(range(0x10, 0x1F)) | set(range(0x20, 0x27))
COUNTERS = {0x30: "BLK_DELIVERED", 0x31: "BLK_DROPPED", 0x32: "BLK_ABORTED", 0x33: "FRAMES",
            0x34: "SYNDROME_FAILS", 0x35: "STRAY_BEATS", 0x36: "TURNAROUND_MAX",
            0x37: "DECODER_IDLE", 0x38: "PASS2_STALLS", 0x39: "LMS_UPDATES",
            0x3A: "CFG_ERRORS", 0x3B: "BLK_FINISHED", 0x3C: "SAMPLE_WAITS",
            0x3D: "PORT_ERRORS"}
CLEARABLE = {0x30, 0x31, 0x32, 0x33, 0x35, 0x37, 0x38, 0x39, 0x3A, 0x3B, 0x3C}

# most events that a counter can add at one edge
EDGE_EVENTS = {0x30: 1, 0x31: 1, 0x32: 2, 0x33: 1, 0x35: 1, 0x37: 3, 0x38: 8, 0x39: 1, 0x3A: 1,
               0x3B: 8, 0x3C: 8}
FIELD_MASK = {0x00: 0xF, 0x01: 0xFF, 0x02: 0xF, 0x20: 0x3F}
for _k in range(15):
    FIELD_MASK[0x10 + _k] = 0xFF
for _m in range(6):
    FIELD_MASK[0x21 + _m] = 0x1F


def reset_registers():
    regs = {0x00: 0x000D, 0x01: 8, 0x02: 1, 0x20: 8}
    for k in range(15):
        regs[0x10 + k] = 32 if k == 7 else 0
    for m in range(6):
        regs[0x21 + m] = 0
    return regs


def taps_of(regs):
    return tuple(teq.signed(regs[0x10 + k], 8) for k in range(15))


def target_of(regs):
    return (teq.signed(regs[0x20], 6),) + tuple(teq.signed(regs[0x21 + m], 5) for m in range(6))


def pass_cycles(cwords, pass2):
    steps = 64 * cwords + 18
    return steps + PASS_OVERHEAD + (PRIOR_WAIT if pass2 else 0)


def process_cycles(cwords, pass2):
    total = pass_cycles(cwords, 0)
    if pass2:
        total += pass_cycles(cwords, 1)
    return total


def net_beats(beats, cwords):
    # net beats of a block are its beats 1 to 4C
    return max(0, min(len(beats) - 1, 4 * cwords))


class Block:
    def __init__(self, number, cwords, pass2, partition, first):
        self.number = number
        self.cwords = cwords
        self.pass2 = pass2
        self.partition = partition
        self.first = first
        self.last = None
        self.beats = []
        self.state = "receiving"
        self.mode = "D"
        self.configs = []
        self.writes = []
        self.latest_start = None
        self.latest_end = None
        self.latest_out = None
        self.erased = 0
        self.result = None


class Partition:
    def __init__(self):
        self.clear()

    def clear(self):
        self.pointer = 0
        self.engines = [[] for _ in range(ENGINES)]
        self.uncertain_until = None
        self.uncertain_out = 0
        self.copy_floor = 0

    def forget(self):
        # which engine takes the next block is unknown after an uncertain
        # block, but every engine is idle by then; the decision words of the
        # forgotten blocks may still wait for the readout buffer
        floor = max([self.copy_floor] + [b.latest_out for e in self.engines for b in e
                                         if b.latest_out is not None])
        floor = max(floor, self.uncertain_out)
        self.clear()
        self.copy_floor = floor

    def settle(self, cycle):
        if self.uncertain_until is not None and cycle >= self.uncertain_until:
            self.forget()

    def occupied(self, engine, cycle):
        return sum(1 for b in self.engines[engine] if b.latest_end is None or b.latest_end > cycle)


class Link:
    def __init__(self):
        self.out = []
        self.blocks_all = []
        # the bench idles 10 cycles after its own reset before the first line
        self.reset(-10)

    def reset(self, cycle):
        self.regs = reset_registers()
        # count holds what a counter would read with no clears, and returned
        # the sum of the values that its read and clears gave back (None once
        # one of them depended on timing), so the present count is their
        # difference
        self.count = {name: 0 for name in COUNTERS.values()}
        self.returned = {name: 0 for name in COUNTERS.values()}
        self.cleared = set()
        self.slack = 0
        self.changed = {name: -10 ** 9 for name in COUNTERS.values()}
        self.lms_ever = False
        self.lms_since = None
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.dealer = 0
        self.frame = None
        self.blocks = []
        self.number = 0
        self.ignore_until = cycle + IGNORED_AFTER_RESET
        self.writes = []
        self.last_out = 0
        self.abort_unsure = False

    def bump(self, name, cycle):
        self.count[name] = (self.count[name] + 1) & 0xFFFF
        self.changed[name] = cycle

    # configuration

    def config(self, cycle, data, full=False):
        opcode = data & 0xF
        address = (data >> 8) & 0x3F
        value = (data >> 16) & 0xFFFF
        if opcode == 1:
            if address in WRITABLE:
                self.regs[address] = value & FIELD_MASK[address]
                if 0x10 <= address <= 0x26:
                    self.writes.append((cycle, taps_of(self.regs), target_of(self.regs)))
                if address == 0x00 and value & 2:
                    self.lms_ever = True
                    if self.lms_since is None:
                        self.lms_since = cycle
                elif address == 0x00:
                    self.lms_since = None
            else:
                self.bump("CFG_ERRORS", cycle)
        elif opcode in (2, 3) and full:
            self.bump("CFG_ERRORS", cycle)
        elif opcode == 3 and address in CLEARABLE:
            self.read_clear(cycle, address)
        elif opcode == 3:
            if address in self.regs or address in COUNTERS:
                self.bump("CFG_ERRORS", cycle)
            self.read(cycle, address)
        elif opcode == 2:
            self.read(cycle, address)
        else:
            self.bump("CFG_ERRORS", cycle)

    def read(self, cycle, address):
        if address in self.regs:
            value = self.regs[address]
            if 0x10 <= address <= 0x1E and self.lms_ever:
                value = None
            self.out.append(("S", address, value, False))
            return
        if address in COUNTERS:
            name = COUNTERS[address]
            self.out.append(("S", address, self.counter_value(name, cycle), address in self.cleared))
            return
        self.bump("CFG_ERRORS", cycle)
        self.out.append(("S", address, 0, False))

    def read_clear(self, cycle, address):
        """the reply is the present count; the count with no clears goes on"""
        name = COUNTERS[address]
        total = self.counter_value(name, cycle)
        value = None
        if isinstance(total, int) and self.returned[name] is not None:
            value = (total - self.returned[name]) & 0xFFFF
            self.returned[name] += value
        else:
            self.returned[name] = None
        self.cleared.add(address)
        self.out.append(("C", address, value))

    def counter_value(self, name, cycle):
        settled = cycle - self.changed[name] > SETTLE
        if name == "PORT_ERRORS":
            return 0
        if name == "SAMPLE_WAITS":
            return self.wait_range(cycle)
        if name == "BLK_ABORTED" and self.abort_unsure:
            return None
        if name in ("FRAMES", "BLK_ABORTED", "STRAY_BEATS", "CFG_ERRORS"):
            return self.count[name] if settled else None
        if name in ("TURNAROUND_MAX", "DECODER_IDLE", "PASS2_STALLS", "LMS_UPDATES"):
            return None
        done = [b for b in self.blocks if b.state in ("complete", "aborted")]
        if any(b.mode == "A" for b in done):
            return None
        if name == "BLK_DROPPED":
            return 0
        finished = [b for b in done if b.state == "complete"]
        if any(b.latest_out is None or b.latest_out + SETTLE > cycle for b in finished):
            return None
        if name in ("BLK_DELIVERED", "BLK_FINISHED"):
            return len(finished) & 0xFFFF
        if name == "SYNDROME_FAILS":
            total = 0
            for b in finished:
                if b.pass2:
                    b.configs = self.candidate_configs(b)
                    fails = block_fails(b)
                    if fails is None:
                        return None
                    total += fails
            return total & 0xFFFF
        return None

    def wait_range(self, cycle):
        """SAMPLE_WAITS as ("N", low, high): at least one count for every
        partition with a block surely in pass one, at most one a cycle for
        every partition from its first block's last beat"""
        started = set(b.partition for b in self.blocks if b.state == "complete" and b.mode == "D"
                      and b.latest_start is not None and b.latest_start + SETTLE < cycle)
        high = 0
        for partition in range(PARTITIONS):
            lasts = [b.last for b in self.blocks if b.partition == partition and b.state == "complete"
                     and b.last < cycle]
            if lasts:
                high += cycle + self.slack - min(lasts)
        if high > 0xFFFF:
            return None
        return ("N", len(started), high)

    # frames and blocks

    def beat(self, cycle, kind, data, full=False):
        if cycle < self.ignore_until:
            return
        if kind == 2:
            self.config(cycle, data, full)
            return
        if kind == 3:
            self.bump("STRAY_BEATS", cycle)
            return
        if kind == 1:
            self.bump("FRAMES", cycle)
            if self.frame is not None:
                for b in self.frame["open"]:
                    self.abort(b, cycle)
            ctrl = self.regs[0x00]
            blocks = self.regs[0x01] & 0xFF
            self.frame = {"cwords": ((ctrl >> 2) & 3) + 1, "pass2": ctrl & 1,
                          "blocks": max(blocks, 1), "index": 0, "open": []}
            self.frame_beat(cycle, data)
            return
        if self.frame is None:
            self.bump("STRAY_BEATS", cycle)
            return
        self.frame_beat(cycle, data)

    def frame_beat(self, cycle, data):
        f = self.frame
        index = f["index"]
        c = f["cwords"]
        j = index // (4 * c)
        if index % (4 * c) == 0 and j < f["blocks"]:
            f["open"].append(self.deal(cycle, c, f["pass2"]))
        for b in list(f["open"]):
            if b.state == "receiving":
                b.beats.append(data)
            if len(b.beats) == 4 * c + 2:
                self.complete(b, cycle)
                f["open"].remove(b)
        f["index"] += 1
        if f["index"] == 4 * c * f["blocks"] + 2:
            self.frame = None

    def deal(self, cycle, cwords, pass2):
        b = Block(self.number, cwords, pass2, self.dealer, cycle)
        self.number += 1
        self.dealer = (self.dealer + 1) % PARTITIONS
        self.blocks.append(b)
        self.blocks_all.append(b)
        self.out.append(("K", b))
        part = self.partitions[b.partition]
        part.settle(cycle)
        if part.uncertain_until is None and part.occupied(part.pointer, cycle) < SLOTS:
            b.engine = part.pointer
            part.engines[part.pointer].append(b)
        else:
            b.mode = "A"
            b.engine = None
        return b

    def abort(self, b, cycle):
        if b.mode == "A":
            self.abort_unsure = True
        b.state = "aborted"
        b.mode = "E"
        b.erased = net_beats(b.beats, b.cwords)
        b.last = cycle
        self.bump("BLK_ABORTED", cycle)
        part = self.partitions[b.partition]
        b.latest_end = cycle + 4
        b.latest_out = None
        if b.engine is not None:
            part.engines[b.engine].remove(b)

    def complete(self, b, cycle):
        b.state = "complete"
        b.last = cycle
        part = self.partitions[b.partition]
        work = process_cycles(b.cwords, b.pass2)
        ready = cycle + START_AFTER_LAST_BEAT
        b.erased = 4 * b.cwords
        if b.engine is not None:
            before = [o for o in part.engines[b.engine] if o is not b and o.number < b.number]
            b.latest_start = max([ready] + [o.latest_end for o in before if o.latest_end is not None])
            b.latest_end = b.latest_start + work

            # the engine writes its decision words only once the readout
            # buffer has taken those of its previous block
            copied = max([part.copy_floor] + [o.latest_out for o in before if o.latest_out is not None])
            b.latest_end = max(b.latest_end, copied + pass_cycles(b.cwords, b.pass2))
            part.pointer = (part.pointer + 1) % ENGINES
        else:
            ends = [o.latest_end for e in part.engines for o in e if o.latest_end is not None]
            outs = [o.latest_out for e in part.engines for o in e if o.latest_out is not None]
            base = max([ready] + ends + ([part.uncertain_until] if part.uncertain_until else []))
            copied = max([part.copy_floor, part.uncertain_out] + outs)
            part.uncertain_until = max(base + work, copied + pass_cycles(b.cwords, b.pass2))
            b.latest_start = None
            b.latest_end = part.uncertain_until
        b.latest_out = max(self.last_out, b.latest_end + DELIVERY_AFTER_END) + 4 * b.cwords + 8
        self.last_out = b.latest_out
        if b.engine is None:
            part.uncertain_out = max(part.uncertain_out, b.latest_out)
        b.writes = self.writes

    def candidate_configs(self, b):
        base = (taps_of(reset_registers()), target_of(reset_registers()))
        later = []
        for cycle, taps, target in b.writes:
            if cycle + TAP_WRITE_REACH < b.first:
                base = (taps, target)
            else:
                later.append((cycle, (taps, target)))
        configs = [base]
        for cycle, config in later:
            if b.latest_start is None or cycle <= b.latest_start:
                configs.append(config)
        return configs

    def finish(self):
        for b in self.blocks_all:
            if b.state == "complete":
                configs = self.candidate_configs(b)
                if configs != b.configs:
                    b.result = None
                b.configs = configs


def block_results(b):
    """results for every tap and target set the block may use"""
    if b.result is None:
        results = []
        seen = {}
        for taps, target in b.configs:
            key = (taps, target)
            if key not in seen:
                seen[key] = teq.run_block(b.beats, list(taps), list(target), b.cwords, b.pass2)
            results.append(seen[key])
        b.result = results
    return b.result


def block_fails(b):
    fails = set(sum(r.fails) for r in block_results(b))
    return fails.pop() if len(fails) == 1 else None


def block_beats(b):
    """decision link beats, or None when the sets the block may use differ"""
    variants = set(tuple(teq.link_beats(r.dec_words, b.cwords)) for r in block_results(b))
    return list(variants.pop()) if len(variants) == 1 else None


def reports_applied(model, skip_aborted=False):
    """LMS_UPDATES once every block since the last reset is delivered:
    engine 0 of each partition sends 2C reports a block in pass one, and the
    adapter takes each within 8 cycles, long before the same engine's next
    report 32 steps later, so none is discarded. Given only while LMS has
    stayed enabled since before the first block."""
    if model.lms_since is None:
        return None
    count = 0
    for b in model.blocks:
        if skip_aborted and b.state == "aborted":
            continue
        if b.state != "complete" or b.mode != "D" or b.engine is None or b.first <= model.lms_since:
            return None
        if b.engine == 0:
            count += 2 * b.cwords
    return count & 0xFFFF


def run(events):
    """events: (cycle, kind, args) in order, kinds B, R. Returns the link
    model with its output sequence."""
    model = Link()
    for cycle, kind, args in events:
        if kind == "B":
            model.beat(cycle, *args)
        elif kind == "W":
            # a wait for the decision link of at most args[0] cycles, which
            # delays every later beat by an unknown amount
            model.slack += args[0]
        elif kind == "R":
            model.out.append(("X",))
            for b in model.blocks:
                if b.state == "receiving":
                    b.state = "lost"
            model.reset(cycle + args[0])
    for b in model.blocks:
        if b.state == "receiving":
            b.state = "lost"
    model.finish()
    return model
