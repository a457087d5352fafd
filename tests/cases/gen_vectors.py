#!/usr/bin/env python3
import functools
import math
import pathlib
import random
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import kd_model
from kd_model import SlotConfig

CASES = pathlib.Path(__file__).resolve().parent
COMMAND = "python3 tests/cases/gen_vectors.py"

# script operations, as decoded by tb/kahala_demap_tb.sv
RE_LIMIT = 0x01
WL_LIMIT = 0x02
WAIT_RE = 0x03
WAIT_WL = 0x04
WAIT_CORE = 0x05
WAIT_BLOCKS = 0x06
WAIT_DONE = 0x07
APB_WRITE = 0x10
APB_READ = 0x11
APB_POLL = 0x12
CORE_RESET = 0x20
APB_RESET = 0x21
SOFT_RESET = 0x22
STAGE = 0x24
DQ_MODE = 0x30
RE_MODE = 0x31
WL_MODE = 0x32
RATE = 0x40
HOLD_CHECK = 0x41
RESET_LOADS = 0x42
NO_GAP = 0x43
STALL = 0x44
STEADY = 0x45
SIZE = 0x70
END = 0x7F

# register map
CARRIER_BASE = (0x000, 0x040)
CTRL = 0x00
MOD = 0x04
CINIT = 0x08
CB_SIZE = 0x0C
CB_COUNT = 0x10
BLOCKS = 0x20
ERRORS = 0x24
ID = 0x080
STATUS = 0x084
ID_VALUE = 0x4B440100

PRBS = (273, 270)
ROWS = (137, 135)
CARRIER_CYCLE = (2, 4)
CARRIER_NAME = "AB"
SHADOW_RESET = SlotConfig(qm=0, layers=1, c_init=0, cb_count=0, e_small=0, e_large=0, n_small=0)

# bench capacities, kept in step with the memories of the bench
MAX_RES = 16384
MAX_LOADS = 2048
MAX_BLOCKS = 1024
MAX_BEATS = 8192
MAX_SCRIPT = 1024
MAX_PAIRS = 4096


def within(limit):
    return f" within {limit} core cycles" if limit else ""


class SlotPlan:
    def __init__(self, config, words, weights, start, end, pairs=()):
        self.config = config
        self.words = words
        self.weights = weights
        self.start = start
        self.end = end
        self.pairs = list(pairs)
        self.scrambling = []


class Place:
    def __init__(self, beat, lane, scrambled, llr):
        self.beat = beat
        self.lane = lane
        self.scrambled = scrambled
        self.llr = llr


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.stream = ([], [])
        self.slots = ([], [])
        self.loads = []
        self.script = []
        self.epochs = ([0], [0])
        self.committed = [SlotConfig(), SlotConfig()]
        self.shadow = [SHADOW_RESET, SHADOW_RESET]

    # script

    def op(self, code, a=0, b=0, c=0, text=""):
        assert 0 <= a < 1 << 24 and 0 <= b < 1 << 32 and 0 <= c < 1 << 32
        self.script.append((code, a, b, c, text))

    def apb_write(self, address, data, strobes=0xF, waits=0, error=False):
        # waits: 0 any, 1 none allowed, 2 at least one
        a = address | strobes << 12 | waits << 16 | int(error) << 18
        self.op(APB_WRITE, a, data, 0, f"apb write 0x{address:03x} 0x{data:08x} strobes {strobes:04b}"
                + (" error" if error else "") + ("" if waits == 0 else " no wait" if waits == 1 else " waits"))

    def apb_read(self, address, expect, mask=0xFFFFFFFF, error=False):
        a = address | int(error) << 18
        self.op(APB_READ, a, expect & mask, mask, f"apb read 0x{address:03x} expect 0x{expect & mask:08x} mask 0x{mask:08x}"
                + (" error" if error else ""))

    def apb_poll(self, address, value, mask):
        self.op(APB_POLL, address, value, mask, f"apb poll 0x{address:03x} until 0x{value:08x} under 0x{mask:08x}")

    def re_limit(self, carrier, limit):
        self.op(RE_LIMIT, carrier, limit, 0, f"RE {CARRIER_NAME[carrier]} offered up to {limit}")

    def wl_limit(self, limit):
        self.op(WL_LIMIT, 0, limit, 0, f"loads offered up to {limit}")

    # a limit other than 0 fails the run when the count is not reached within that many core cycles
    def wait_re(self, carrier, count, limit=0):
        self.op(WAIT_RE, carrier, count, limit, f"wait for {count} REs of {CARRIER_NAME[carrier]}" + within(limit))

    def wait_wl(self, count, limit=0):
        self.op(WAIT_WL, 0, count, limit, f"wait for {count} loads" + within(limit))

    def wait_core(self, cycles):
        self.op(WAIT_CORE, 0, cycles, 0, f"wait {cycles} core cycles")

    def wait_blocks(self, carrier, count, limit=0):
        self.op(WAIT_BLOCKS, carrier, count, limit, f"wait for {count} blocks of {CARRIER_NAME[carrier]}" + within(limit))

    def dq_mode(self, mode, probability=256):
        self.op(DQ_MODE, mode, probability, 0, ("dq_ready high", "dq_ready random", "dq_ready low")[mode])

    def re_mode(self, carrier, mode, probability=256):
        self.op(RE_MODE, carrier, mode, probability, f"RE {CARRIER_NAME[carrier]} " + ("every cycle" if mode == 0 else "with gaps"))

    def stall(self, carrier, cycles, limit):
        self.op(STALL, carrier, cycles, limit, f"RE input of {CARRIER_NAME[carrier]} stops for {cycles} core cycles within {limit}")

    # in the longest one-layer slot of each carrier, from its 65th RE to its last, with the FIFO full and nothing
    # holding the equalizer, each RE must be taken one equalizer step after the one before. The windows go ahead
    # of the whole script, since the bench finds them by RE index
    def steady(self):
        for carrier in (0, 1):
            plan = max((plan for plan in self.slots[carrier] if plan.config.layers == 1),
                       key=lambda plan: plan.end - plan.start)
            spacing = plan.config.layers * CARRIER_CYCLE[carrier]
            first = plan.start + 64
            last = plan.end - 1
            assert last - first >= 64, "slot too short for a steady window"
            self.script.insert(0, (STEADY, carrier | spacing << 1, first, last,
                                   f"REs {first} to {last} of {CARRIER_NAME[carrier]} taken every {spacing} core cycles"))

    def wl_mode(self, mode, probability=256):
        self.op(WL_MODE, 0, mode, probability, "loads " + ("every cycle" if mode == 0 else "with gaps"))

    # configuration

    def configure(self, carrier, config):
        base = CARRIER_BASE[carrier]
        self.apb_write(base + MOD, config.qm | (config.layers - 1) << 8, waits=1)
        self.apb_write(base + CINIT, config.c_init, waits=1)
        self.apb_write(base + CB_SIZE, config.e_small | config.e_large << 16, waits=1)
        self.apb_write(base + CB_COUNT, config.cb_count | config.n_small << 16, waits=1)
        self.shadow[carrier] = config

    def commit(self, carrier):
        self.apb_write(CARRIER_BASE[carrier] + CTRL, 1)
        self.apb_poll(CARRIER_BASE[carrier] + CTRL, 0, 1)
        self.committed[carrier] = self.shadow[carrier]

    # traffic

    def add_slot(self, carrier, words, weights, pairs=()):
        start = len(self.stream[carrier])
        self.stream[carrier].extend(words)
        plan = SlotPlan(self.committed[carrier], list(words), dict(weights), start, len(self.stream[carrier]), pairs)
        self.slots[carrier].append(plan)
        return plan

    def add_stray(self, carrier, words):
        self.stream[carrier].extend(words)

    def load(self, carrier, rows, first=True):
        begin = len(self.loads)
        for k, (row, data) in enumerate(rows.items()):
            self.loads.append((carrier, first and k == 0, row, data))
        return begin, len(self.loads)

    def new_epoch(self, carrier, slot):
        self.epochs[carrier].append(slot)

    # expected results

    def results(self, carrier):
        plans = self.slots[carrier]
        starts = sorted(set(self.epochs[carrier])) + [len(plans)]
        blocks = []
        last = kd_model.CarrierResult()
        for begin, end in zip(starts, starts[1:]):
            if begin >= end:
                continue
            slots = [kd_model.Slot(plan.config, plan.words, plan.weights) for plan in plans[begin:end]]
            last = kd_model.run_carrier(carrier, slots)
            for block in last.blocks:
                blocks.append((begin + block.slot, block))
        return blocks, last

    # where LLR i of layer-symbol j of a slot leaves the decoder queue, for a slot without DMRS or strays
    def place(self, carrier, slot, j, i, found=None):
        plan = self.slots[carrier][slot]
        bits = kd_model.bits_per_symbol(plan.config.qm)
        start = 0
        for cb, size in enumerate(kd_model.block_sizes(plan.config)):
            length = size // bits
            if j < start + length:
                break
            start += length
        else:
            raise ValueError(f"layer-symbol {j} of slot {slot} of {CARRIER_NAME[carrier]} lies in no block")

        beat = 0
        for found_slot, block in found or self.results(carrier)[0]:
            if (found_slot, block.cb) == (slot, cb):
                break
            beat += len(block.beats)
        else:
            raise ValueError(f"block {cb} of slot {slot} of {CARRIER_NAME[carrier]} never completes")

        position = i * length + j - start
        scrambled = self.sequence(plan, (start + length) * bits)[j * bits + i]
        return Place(beat + position // kd_model.LANES, position % kd_model.LANES, scrambled, block.llrs[position])

    def sequence(self, plan, length):
        if len(plan.scrambling) < length:
            plan.scrambling = kd_model.gold(plan.config.c_init, length)
        return plan.scrambling

    # each pair is two LLRs whose terms are exact negations under one scale, so their demapper LLRs must be too
    def pairs(self, carrier):
        found = self.results(carrier)[0]
        rows = []
        for slot, plan in enumerate(self.slots[carrier]):
            if plan.pairs:
                self.sequence(plan, sum(kd_model.block_sizes(plan.config)))
            for first, second in plan.pairs:
                a = self.place(carrier, slot, *first, found)
                b = self.place(carrier, slot, *second, found)
                if (a.beat, a.lane) > (b.beat, b.lane):
                    a, b = b, a
                negate = a.scrambled == b.scrambled
                assert b.llr == (-a.llr if negate else a.llr), \
                    f"the model breaks LLR(-x) = -LLR(x) in slot {slot} of {CARRIER_NAME[carrier]}: {a.llr} and {b.llr}"
                rows.append((a.beat, a.lane, b.beat, b.lane, negate))
        return sorted(rows, key=lambda row: (row[2], row[0], row[3], row[1]))

    def finish(self, **checks):
        self.op(WAIT_DONE, 0, 0, 0, "wait for every expected block")
        self.end_checks(**checks)
        self.op(END, 0, 0, 0, "end")

    # the blocks so far out and the counters read, for a case that goes on
    def settle(self):
        for carrier in (0, 1):
            self.wait_blocks(carrier, len(self.results(carrier)[0]))
        self.wait_core(64)
        self.end_checks()

    def end_checks(self, blocks=True, errors=True, status=True):
        for carrier in (0, 1):
            found, last = self.results(carrier)
            epoch = max(self.epochs[carrier])
            count = sum(1 for slot, _ in found if slot >= epoch)
            base = CARRIER_BASE[carrier]
            if blocks:
                self.apb_read(base + BLOCKS, count, 0xFFFF)
            if errors:
                self.apb_read(base + ERRORS, (last.discarded & 0xFFFF) | (last.dropped & 0xFFFF) << 16)
        if status:
            self.apb_read(STATUS, 128, 0x7FFF)

    # files

    def write(self):
        folder = CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir()
        header = f"// generated by {COMMAND}, do not edit\n"

        tables = {}
        pairs = {}
        for carrier in (0, 1):
            found, _ = self.results(carrier)
            blocks, beats = [], []
            for slot, block in found:
                blocks.append((slot, len(beats), len(block.beats)))
                beats.extend(block.beats)
            tables[carrier] = (blocks, beats)
            pairs[carrier] = self.pairs(carrier)

        assert len(self.stream[0]) <= MAX_RES and len(self.stream[1]) <= MAX_RES
        assert len(self.loads) <= MAX_LOADS
        assert all(len(tables[c][0]) <= MAX_BLOCKS and len(tables[c][1]) <= MAX_BEATS for c in (0, 1))
        assert all(len(pairs[c]) <= MAX_PAIRS for c in (0, 1))
        assert len(self.script) + 10 <= MAX_SCRIPT

        for carrier in (0, 1):
            letter = "ab"[carrier]
            lines = [f"{word:020x}" for word in self.stream[carrier]]
            (folder / f"re_{letter}.hex").write_text(header + "".join(line + "\n" for line in lines))
            blocks, beats = tables[carrier]
            lines = [f"{slot:04x}{start:06x}{count:04x}00" for slot, start, count in blocks]
            (folder / f"blocks_{letter}.hex").write_text(header + "".join(line + "\n" for line in lines))
            lines = [f"{tag:04x}{word:032x}" for word, tag in beats]
            (folder / f"beats_{letter}.hex").write_text(header + "".join(line + "\n" for line in lines))
            lines = [f"{beat_a:06x}{lane_a:x}{beat_b:06x}{lane_b:x}{int(negate):x}"
                     for beat_a, lane_a, beat_b, lane_b, negate in pairs[carrier]]
            (folder / f"pairs_{letter}.hex").write_text(header + "".join(line + "\n" for line in lines))

        lines = [f"{carrier << 9 | int(first) << 8 | row:03x}{data:032x}" for carrier, first, row, data in self.loads]
        (folder / "loads.hex").write_text(header + "".join(line + "\n" for line in lines))

        sizes = [(0, len(self.stream[0]), "REs of A"), (1, len(self.stream[1]), "REs of B"), (2, len(self.loads), "loads"),
                 (3, len(tables[0][0]), "blocks of A"), (4, len(tables[1][0]), "blocks of B"),
                 (5, len(tables[0][1]), "beats of A"), (6, len(tables[1][1]), "beats of B"),
                 (7, self.watchdog(), "watchdog in core cycles"),
                 (8, len(pairs[0]), "symmetry pairs of A"), (9, len(pairs[1]), "symmetry pairs of B")]
        lines = [f"{SIZE:02x}{kind:06x}{count:08x}{0:08x} // {text}" for kind, count, text in sizes]
        lines += [f"{code:02x}{a:06x}{b:08x}{c:08x} // {text}" for code, a, b, c, text in self.script]
        (folder / "script.hex").write_text(header + "".join(line + "\n" for line in lines))

    def watchdog(self):
        symbols = [sum(len(plan.words) for plan in self.slots[carrier]) for carrier in (0, 1)]
        # an RE of A takes at most 4 core cycles and one of B 8, with margin for stalls and APB polling
        return 3 * max(4 * symbols[0], 8 * symbols[1]) + 60000


# data

def sample(rng, full_scale=False):
    if full_scale:
        return (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
    return (rng.randint(-9000, 9000), rng.randint(-9000, 9000))


def weight_row(rng, scale=(16, 96), full_scale=False):
    if full_scale:
        terms = [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(4)]
    else:
        diagonal = lambda: (rng.randint(1200, 2000) * rng.choice((-1, 1)), rng.randint(-500, 500))
        cross = lambda: (rng.randint(-500, 500), rng.randint(-500, 500))
        terms = [diagonal(), cross(), cross(), diagonal()]
    return kd_model.pack_weight_row(*terms, rng.randint(*scale), rng.randint(*scale))


def weights_for(rng, rows, **options):
    return {row: weight_row(rng, **options) for row in rows}


def grid(prbs, symbols, dmrs_symbols=(), per_prb=12):
    for symbol in symbols:
        for prb in prbs:
            for k in range(per_prb):
                yield symbol, prb, symbol in dmrs_symbols and k % 2 == 0


# REs from the cells until data_count of them carry data, the first and the last flagged
def slot_words(rng, cells, data_count, full_scale_every=0):
    cells = iter(cells)
    placed = []
    data = 0
    while data < data_count:
        symbol, prb, dmrs = next(cells)
        placed.append((symbol, prb, dmrs))
        data += not dmrs
    words = []
    for k, (symbol, prb, dmrs) in enumerate(placed):
        loud = full_scale_every and k % full_scale_every == full_scale_every - 1
        words.append(kd_model.pack_re(sample(rng, loud), sample(rng, loud), prb, symbol, dmrs,
                                      first=k == 0, last=k == len(placed) - 1))
    return words


def rows_of(words):
    return sorted({kd_model.unpack_re(word).prb // 2 for word in words if not kd_model.unpack_re(word).dmrs})


def layer_symbols(config):
    bits = kd_model.bits_per_symbol(config.qm)
    return sum(size // bits for size in kd_model.block_sizes(config))


def res_needed(config, extra=0):
    return math.ceil((layer_symbols(config) + extra) / config.layers)


def random_c_init(rng):
    return rng.randrange(1 << 31)


# slot building

class Spec:
    def __init__(self, config, words, weights, pairs=(), worked=()):
        self.config = config
        self.words = words
        self.weights = weights
        self.pairs = list(pairs)
        self.worked = list(worked)


def make_config(rng, qm, layers, cb_count, n_small, e_small, e_large):
    return SlotConfig(qm=qm, layers=layers, c_init=random_c_init(rng), cb_count=cb_count,
                      e_small=e_small, e_large=e_large, n_small=n_small)


def make_spec(run, carrier, config, prb_first=0, prb_count=None, symbol=0, extra=0, dmrs_symbols=(), per_prb=12,
              data_count=None, weights=None, scale=(16, 96), full_scale_every=0):
    rng = run.rng
    count = data_count if data_count is not None else res_needed(config, extra)
    prb_count = prb_count or PRBS[carrier] - prb_first
    symbols = [(symbol + k) % 14 for k in range(64)]
    cells = grid(range(prb_first, prb_first + prb_count), symbols, dmrs_symbols, per_prb)
    words = slot_words(rng, cells, count, full_scale_every)
    if weights is None:
        weights = weights_for(rng, rows_of(words), scale=scale)
        if full_scale_every:
            for row in list(weights)[::full_scale_every]:
                weights[row] = weight_row(rng, scale, full_scale=True)
    return Spec(config, words, weights)


# the RE count after which the slot's first RE has surely left the RE FIFO and taken its set
def settled(plan, count=16):
    data = 0
    for k, word in enumerate(plan.words):
        data += not kd_model.unpack_re(word).dmrs
        if data > count:
            return plan.start + k + 1
    raise ValueError("slot too short to commit behind it")


def release(run, carrier, spec, previous=None):
    if spec.config != run.committed[carrier]:
        if previous is not None:
            run.wait_re(carrier, settled(previous))
        run.configure(carrier, spec.config)
        run.commit(carrier)
    plan = run.add_slot(carrier, spec.words, spec.weights, spec.pairs)
    run.re_limit(carrier, plan.end)
    return plan


# loads in round order, then each slot once its set is committed behind the slot before it
def play(run, specs):
    rounds = max(len(specs[0]), len(specs[1]))
    for i in range(rounds):
        for carrier in (0, 1):
            if i < len(specs[carrier]):
                run.load(carrier, specs[carrier][i].weights)
    run.wl_limit(len(run.loads))
    previous = [None, None]
    for i in range(rounds):
        for carrier in (0, 1):
            if i < len(specs[carrier]):
                previous[carrier] = release(run, carrier, specs[carrier][i], previous[carrier])


# cases

def workload():
    run = Run("workload", 11)
    rng = run.rng
    for carrier in (0, 1):
        run.configure(carrier, make_config(rng, 3, 2, 5, 0, 10240, 10240))
        run.commit(carrier)

    plans = []
    for carrier in (0, 1):
        spec = make_spec(run, carrier, run.committed[carrier], data_count=12 * PRBS[carrier],
                         weights=weights_for(rng, range(ROWS[carrier])))
        run.load(carrier, spec.weights)
        plans.append(run.add_slot(carrier, spec.words, spec.weights))

    run.wl_limit(len(run.loads))
    for carrier in (0, 1):
        plan = plans[carrier]
        start = plan.start + 64
        end = plan.end - 1
        run.op(RATE, carrier | 2 * (end - start) << 1, start, end, f"rate of {CARRIER_NAME[carrier]} from RE {start} to RE {end}")
        run.re_limit(carrier, plan.end)
    run.finish()
    return run


def backpressure():
    run = Run("backpressure", 21)
    rng = run.rng
    specs = ([], [])
    for carrier, slots in ((0, 7), (1, 4)):
        for _ in range(slots):
            qm = rng.randrange(4)
            layers = rng.choice((1, 2))
            bits = kd_model.bits_per_symbol(qm)
            cb_count = rng.randint(1, 3)
            n_small = rng.randint(0, cb_count)
            e_small = bits * rng.randint(20, 160)
            e_large = e_small + bits * layers
            config = make_config(rng, qm, layers, cb_count, n_small, e_small, e_large)
            extra = rng.choice((0, 0, 5))
            specs[carrier].append(make_spec(run, carrier, config, prb_first=rng.randrange(60), symbol=rng.randrange(14), extra=extra))
    run.dq_mode(1, 100)
    run.re_mode(0, 1, 180)
    run.re_mode(1, 1, 200)
    run.wl_mode(1, 160)
    play(run, specs)

    # dq_ready held low until blocks of B fill the four descriptors and B's RE input stops
    for carrier in (0, 1):
        run.wait_blocks(carrier, len(run.results(carrier)[0]))
    run.dq_mode(2)
    config = make_config(rng, 1, 2, 6, 0, 400, 400)
    spec = make_spec(run, 1, config, prb_first=rng.randrange(60), symbol=rng.randrange(14))
    loads = run.load(1, spec.weights)
    run.wl_limit(loads[1])
    release(run, 1, spec, run.slots[1][-1])
    run.stall(1, 400, 8000)
    run.dq_mode(1, 100)

    # again with 64QAM blocks of 39 layer-symbols, so B runs on into its next block while the last words of
    # the held block wait in the staging, and row 4 of the new block fills its head fragment (from lane 12)
    # within four layer-symbols
    for carrier in (0, 1):
        run.wait_blocks(carrier, len(run.results(carrier)[0]))
    run.dq_mode(2)
    config = make_config(rng, 2, 1, 8, 0, 234, 234)
    spec = make_spec(run, 1, config, prb_first=rng.randrange(60), symbol=rng.randrange(14))
    loads = run.load(1, spec.weights)
    run.wl_limit(loads[1])
    release(run, 1, spec, run.slots[1][-1])
    run.stall(1, 400, 8000)
    run.dq_mode(1, 100)
    run.finish()
    return run


# a soft reset while the carrier is filling a block of plan, with REs offered across it
def soft_reset_in_slot(run, carrier, plan, offset, next_slot, full_limit):
    point = plan.start + offset
    run.re_limit(carrier, point + 24)
    run.wait_re(carrier, point)
    following = run.slots[carrier][next_slot]
    run.op(SOFT_RESET, carrier, next_slot, following.start, f"soft reset of {CARRIER_NAME[carrier]}, whole slots from {next_slot}")
    run.re_limit(carrier, full_limit)
    run.apb_poll(CARRIER_BASE[carrier] + CTRL, 0, 2)
    run.new_epoch(carrier, next_slot)


def soft_reset_idle(run, carrier, next_slot):
    run.op(SOFT_RESET, carrier, next_slot, 0xFFFFFFFF, f"soft reset of idle {CARRIER_NAME[carrier]}")
    run.apb_poll(CARRIER_BASE[carrier] + CTRL, 0, 2)
    run.new_epoch(carrier, next_slot)


def reset_soft():
    run = Run("reset_soft", 31)
    rng = run.rng
    configs = (make_config(rng, 3, 2, 2, 0, 3072, 3072), make_config(rng, 1, 2, 2, 1, 1536, 1544))
    for carrier in (0, 1):
        run.configure(carrier, configs[carrier])
        run.commit(carrier)

    counts = (7, 5)
    specs = [[make_spec(run, carrier, configs[carrier], prb_first=rng.randrange(100), symbol=k % 14)
              for k in range(counts[carrier])] for carrier in (0, 1)]
    # B's later slots load behind A's, since B stops after slot 1 while A is reset
    for carrier, index in ((0, 0), (1, 0), (0, 1), (1, 1), (0, 2), (0, 3), (0, 4), (0, 5), (1, 2), (1, 3), (0, 6), (1, 4)):
        run.load(carrier, specs[carrier][index].weights)
    plans = [[run.add_slot(carrier, spec.words, spec.weights) for spec in specs[carrier]] for carrier in (0, 1)]
    run.wl_limit(len(run.loads))

    # resets of A with B free, then of B with A free
    run.re_limit(1, plans[1][1].end)
    soft_reset_in_slot(run, 0, plans[0][1], 150, 2, plans[0][4].end)

    # pclk reset in mid-traffic, then an access in its first cycle; the committed sets serve every later slot
    run.op(APB_RESET, 0, 3, 0, "apb_presetn for 3 pclk cycles")
    for carrier in (0, 1):
        base = CARRIER_BASE[carrier]
        for offset in (MOD, CINIT, CB_SIZE, CB_COUNT, CTRL):
            run.apb_read(base + offset, 0)
    run.shadow = [SHADOW_RESET, SHADOW_RESET]
    soft_reset_in_slot(run, 0, plans[0][2], 300, 3, plans[0][4].end)
    soft_reset_in_slot(run, 0, plans[0][4], 60, 5, plans[0][5].end)
    run.re_limit(1, plans[1][3].end)
    run.wait_re(1, plans[1][2].start)
    soft_reset_in_slot(run, 1, plans[1][2], 120, 3, plans[1][3].end)
    soft_reset_in_slot(run, 1, plans[1][3], 250, 4, plans[1][3].end)
    run.wait_blocks(0, sum(1 for found, _ in run.results(0)[0] if found < 6))
    run.wait_re(1, plans[1][3].end)
    run.apb_poll(STATUS, 0, 0x7300)

    # resets of idle carriers, then traffic
    soft_reset_idle(run, 0, 6)
    soft_reset_idle(run, 1, 4)
    run.apb_read(STATUS, 128, 0x7FFF)
    run.re_limit(0, plans[0][6].end)
    run.re_limit(1, plans[1][4].end)
    run.settle()

    # stray last-of-slot REs after resets between slots, and a reset inside a slot
    stray_last(run, 0, ("open", "closed", "early"))
    stray_last(run, 1, ("closed", "early", "open"))
    run.finish()
    return run


def reset_core():
    run = Run("reset_core", 41)
    rng = run.rng
    configs = [make_config(rng, 2, 2, 3, 1, 1200, 1212), make_config(rng, 1, 1, 2, 0, 1000, 1000)]
    for carrier in (0, 1):
        run.configure(carrier, configs[carrier])
        run.commit(carrier)

    specs = [[make_spec(run, carrier, configs[carrier], prb_first=rng.randrange(150), symbol=k) for k in range(3)]
             for carrier in (0, 1)]
    for i in range(3):
        for carrier in (0, 1):
            run.load(carrier, specs[carrier][i].weights)
    plans = [[run.add_slot(carrier, spec.words, spec.weights) for spec in specs[carrier]] for carrier in (0, 1)]
    before_reset = len(run.loads)
    run.wl_limit(before_reset)
    run.dq_mode(1, 160)

    # sets for the slots after the core reset, committed only once the reset values have been used
    later = [make_config(rng, 3, 1, 2, 1, 800, 808), make_config(rng, 0, 2, 3, 0, 300, 300)]
    for carrier in (0, 1):
        run.configure(carrier, later[carrier])
    run.re_limit(0, plans[0][2].end)
    run.re_limit(1, plans[1][2].start + 150)

    # core reset with A between slots and B inside slot 2
    run.wait_re(0, plans[0][2].end)
    run.wait_re(1, plans[1][2].start + 150)
    run.wait_wl(before_reset)
    default = SlotConfig()
    after = [[make_spec(run, carrier, default, prb_first=first, symbol=3, data_count=60)] for carrier, first in ((0, 126), (1, 40))]
    after[0].append(make_spec(run, 0, later[0], prb_first=rng.randrange(100), symbol=4))
    after[1].append(make_spec(run, 1, later[1], prb_first=rng.randrange(100), symbol=4))
    stray = run.load(1, {7: weight_row(rng)}, first=False)
    first_loads = run.load(0, after[0][0].weights)
    second_loads = run.load(1, after[1][0].weights)
    run.load(0, after[0][1].weights)
    last_loads = run.load(1, after[1][1].weights)
    run.committed = [default, default]
    reset_plans = [run.add_slot(carrier, after[carrier][0].words, after[carrier][0].weights) for carrier in (0, 1)]
    for carrier in (0, 1):
        run.new_epoch(carrier, 3)
    run.op(STAGE, 0, reset_plans[0].end, 0, "A offers its next slot from the first cycle after reset")
    run.op(STAGE, 1, reset_plans[1].end, 0, "B offers the rest of slot 2 from the first cycle after reset")
    run.op(STAGE, 2, stray[1], 0, "a load for B with wl_first low offered in the first cycle after reset")
    run.op(CORE_RESET, 0, 20, 3 | 3 << 16, "rst_core_n for 20 core cycles")

    # A's first REs wait at the fetch for rows that no reset value may claim
    run.wait_core(64)
    run.wl_limit(first_loads[1])

    # B's loads only after its interrupted slot's last RE has been discarded
    run.wait_re(1, reset_plans[1].start)
    run.wait_core(16)
    run.wl_limit(second_loads[1])

    # the reset values served one block each, so commit the next sets
    found = [run.results(carrier)[0] for carrier in (0, 1)]
    for carrier in (0, 1):
        index = next(k for k, (slot, _) in enumerate(found[carrier]) if slot == 3)
        run.wait_blocks(carrier, index + 1)
        run.commit(carrier)
    run.wl_limit(last_loads[1])
    for carrier in (0, 1):
        plan = run.add_slot(carrier, after[carrier][1].words, after[carrier][1].weights)
        run.re_limit(carrier, plan.end)
    run.finish()
    return run


def weights_case():
    run = Run("weights", 51)
    rng = run.rng
    config = make_config(rng, 2, 2, 2, 0, 1500, 1500)
    run.configure(0, config)
    run.commit(0)
    config_b = make_config(rng, 1, 1, 1, 0, 800, 800)
    run.configure(1, config_b)
    run.commit(1)

    def spec(prb_first, prb_count, per_prb, symbol, rows=None):
        res = res_needed(config)
        made = make_spec(run, 0, config, prb_first, prb_count, symbol, per_prb=per_prb, data_count=res)
        if rows is not None:
            made.weights = weights_for(rng, rows)
        return made

    # a load with wl_first low while no slot is open
    junk = run.load(0, {5: weight_row(rng)}, first=False)
    run.wl_limit(junk[1])
    run.wait_wl(junk[1])

    # slot 0 loaded while A is idle
    specs = [spec(0, 273, 2, 0)]
    loads = [run.load(0, specs[0].weights)]
    plans = [run.add_slot(0, specs[0].words, specs[0].weights)]
    run.wl_limit(loads[0][1])
    run.wait_wl(loads[0][1])
    run.re_limit(0, plans[0].end)
    run.wait_blocks(0, 2)

    # slot 1 loaded across a soft reset of idle A, covering every row
    specs.append(spec(0, 273, 2, 1, rows=range(ROWS[0])))
    loads.append(run.load(0, specs[1].weights))
    plans.append(run.add_slot(0, specs[1].words, specs[1].weights))
    run.op(RESET_LOADS, 0, 0, 0, "count loads of A taken while A is in reset")
    run.wl_mode(1, 100)
    run.wl_limit(loads[1][1])
    soft_reset_idle(run, 0, 1)
    run.wait_wl(loads[1][1])
    run.op(RESET_LOADS, 0, 1, 0, "some load of A was taken while A was in reset")
    run.wl_mode(0)

    # slot 2 offered early, with B's first slot queued behind it
    specs.append(spec(20, 200, 2, 2))
    loads.append(run.load(0, specs[2].weights))
    spec_b = make_spec(run, 1, config_b, prb_first=10, symbol=0)
    loads_b = run.load(1, spec_b.weights)
    plans.append(run.add_slot(0, specs[2].words, specs[2].weights))
    plan_b = run.add_slot(1, spec_b.words, spec_b.weights)
    # the held row may enter the port register, so the check falls on the load behind it
    run.op(HOLD_CHECK, 0, loads[2][0] + 1, plans[1].end, "slot 2's second load waits for slot 1's last RE")
    run.op(HOLD_CHECK, 0, loads_b[0], plans[1].end, "B's load held behind it")
    run.wl_limit(loads_b[1])
    run.re_limit(0, plans[1].end)
    run.wait_re(0, plans[1].end)
    run.re_limit(0, plans[2].end)
    run.re_limit(1, plan_b.end)

    # slot 3 offered in mid-slot 2
    specs.append(spec(0, 273, 1, 3))
    loads.append(run.load(0, specs[3].weights))
    plans.append(run.add_slot(0, specs[3].words, specs[3].weights))
    run.op(HOLD_CHECK, 0, loads[3][0] + 1, plans[2].end, "slot 3's second load waits for slot 2's last RE")
    run.wait_re(0, (plans[2].start + plans[2].end) // 2)
    run.wl_limit(loads[3][1])
    run.re_limit(0, plans[3].end)

    # slot 4 offered after its first RE
    specs.append(spec(40, 120, 3, 4))
    loads.append(run.load(0, dict(sorted(specs[4].weights.items(), reverse=True))))
    plans.append(run.add_slot(0, specs[4].words, specs[4].weights))
    run.re_limit(0, plans[4].end)
    run.wait_re(0, plans[4].start + 4)
    run.wait_core(200)
    run.wl_limit(loads[4][1])

    # slot 5 on rows 0 to 49 and slot 6 on rows 50 to 99, row 50 offered early
    specs.append(spec(0, 100, 2, 5))
    specs.append(spec(100, 100, 2, 6))
    assert min(specs[6].weights) == 50 and max(specs[5].weights) == 49
    loads.append(run.load(0, specs[5].weights))
    loads.append(run.load(0, specs[6].weights))
    plans.append(run.add_slot(0, specs[5].words, specs[5].weights))
    plans.append(run.add_slot(0, specs[6].words, specs[6].weights))
    run.op(HOLD_CHECK, 0, loads[6][0] + 1, plans[5].end, "the row behind row 50 waits for slot 5's last RE")
    run.wl_limit(loads[6][1])
    run.re_limit(0, plans[6].end)

    # a load with wl_first low after the slot closed, then slot 7 on the same rows
    found = run.results(0)[0]
    run.wait_blocks(0, len(found))
    junk = run.load(0, {60: weight_row(rng)}, first=False)
    run.wl_limit(junk[1])
    run.wait_wl(junk[1])
    specs.append(spec(100, 100, 2, 7))
    loads.append(run.load(0, specs[7].weights))
    plans.append(run.add_slot(0, specs[7].words, specs[7].weights))
    run.wl_limit(loads[7][1])
    run.re_limit(0, plans[7].end)
    run.finish()
    return run


def config_case():
    run = Run("config", 61)
    rng = run.rng

    # B: back to back, then between allocations
    b = [make_config(rng, 0, 2, 2, 1, 400, 404), make_config(rng, 3, 1, 1, 0, 1600, 1600), make_config(rng, 2, 2, 2, 0, 780, 780)]
    specs_b = [make_spec(run, 1, b[0], prb_first=0, extra=0, data_count=300),
               make_spec(run, 1, b[1], prb_first=30),
               make_spec(run, 1, b[2], prb_first=100)]
    # A: between allocations twice, back to back 256QAM to QPSK, and a write during a pending commit
    a = [make_config(rng, 1, 2, 2, 0, 1000, 1000), make_config(rng, 2, 1, 2, 1, 600, 606),
         make_config(rng, 3, 2, 3, 1, 4000, 4016), make_config(rng, 0, 1, 2, 0, 300, 300),
         make_config(rng, 1, 2, 3, 2, 480, 504)]
    a.append(SlotConfig(qm=3, layers=1, c_init=a[4].c_init, cb_count=a[4].cb_count, e_small=a[4].e_small,
                        e_large=a[4].e_large, n_small=a[4].n_small))
    specs_a = [make_spec(run, 0, config, prb_first=rng.randrange(120), symbol=k) for k, config in enumerate(a)]
    for spec in specs_b:
        run.load(1, spec.weights)
    for spec in specs_a:
        run.load(0, spec.weights)
    run.wl_limit(len(run.loads))

    run.configure(1, b[0])
    run.commit(1)
    plan = run.add_slot(1, specs_b[0].words, specs_b[0].weights)
    run.re_limit(1, plan.end)
    run.wait_re(1, settled(plan))
    run.configure(1, b[1])
    run.commit(1)
    plan = run.add_slot(1, specs_b[1].words, specs_b[1].weights)
    run.op(NO_GAP, 1, plan.start, 0, "slot 1 of B follows slot 0 without a gap")
    run.re_limit(1, plan.end)
    found = len(run.results(1)[0])
    run.wait_blocks(1, found)
    run.configure(1, b[2])
    run.commit(1)
    plan = run.add_slot(1, specs_b[2].words, specs_b[2].weights)
    run.re_limit(1, plan.end)

    run.configure(0, a[0])
    run.commit(0)
    plan = run.add_slot(0, specs_a[0].words, specs_a[0].weights)
    run.re_limit(0, plan.end)
    for k in (1, 2):
        run.wait_blocks(0, len(run.results(0)[0]))
        run.configure(0, a[k])
        run.commit(0)
        plan = run.add_slot(0, specs_a[k].words, specs_a[k].weights)
        run.re_limit(0, plan.end)

    # 256QAM slot followed by QPSK with no gap
    run.wait_re(0, settled(plan))
    run.configure(0, a[3])
    run.commit(0)
    plan = run.add_slot(0, specs_a[3].words, specs_a[3].weights)
    run.op(NO_GAP, 0, plan.start, 0, "the QPSK slot follows the 256QAM slot without a gap")
    run.re_limit(0, plan.end)

    # MOD written while the commit is pending lands in the next set only
    run.wait_re(0, settled(plan))
    run.configure(0, a[4])
    run.apb_write(CARRIER_BASE[0] + CTRL, 1)
    run.apb_write(CARRIER_BASE[0] + MOD, a[5].qm | (a[5].layers - 1) << 8, waits=2)
    run.apb_poll(CARRIER_BASE[0] + CTRL, 0, 1)
    run.committed[0] = a[4]
    run.shadow[0] = a[5]
    run.apb_read(CARRIER_BASE[0] + MOD, 3, 0x103)
    plan = run.add_slot(0, specs_a[4].words, specs_a[4].weights)
    run.re_limit(0, plan.end)
    run.wait_re(0, settled(plan))
    run.commit(0)
    plan = run.add_slot(0, specs_a[5].words, specs_a[5].weights)
    run.re_limit(0, plan.end)
    run.steady()
    run.finish()
    return run


def slot_edges():
    run = Run("slot_edges", 71)
    rng = run.rng
    dmrs = (2, 11)

    # A
    a_main = make_config(rng, 1, 2, 2, 0, 1200, 1200)
    a_short = make_config(rng, 1, 2, 3, 0, 1200, 1200)
    a_extra = make_config(rng, 2, 2, 1, 0, 1800, 1800)
    a_tiny = make_config(rng, 0, 1, 1, 0, 2, 2)
    a_last = make_config(rng, 3, 2, 2, 1, 2048, 2056)
    specs = []
    specs.append(make_spec(run, 0, a_main, prb_first=10, symbol=2, dmrs_symbols=dmrs))
    first = kd_model.unpack_re(specs[-1].words[0])
    assert first.dmrs and first.first
    specs.append(make_spec(run, 0, a_main, prb_first=150, symbol=10, dmrs_symbols=dmrs))
    words = specs[-1].words
    words.append(kd_model.pack_re(sample(rng), sample(rng), kd_model.unpack_re(words[-1]).prb, 11, True, last=True))
    words[-2] = words[-2] & ~(1 << 79)
    specs.append(make_spec(run, 0, a_short, prb_first=0, symbol=4, data_count=res_needed(a_short) // 2, per_prb=1))
    specs.append(make_spec(run, 0, a_extra, prb_first=0, symbol=5, extra=37, per_prb=1))
    plans = []
    for spec in specs:
        run.load(0, spec.weights)
    run.wl_limit(len(run.loads))
    run.configure(0, a_main)
    run.commit(0)
    for k in (0, 1):
        plans.append(run.add_slot(0, specs[k].words, specs[k].weights))
    run.re_limit(0, plans[1].end)
    run.wait_re(0, settled(plans[1]))
    run.configure(0, a_short)
    run.commit(0)
    plans.append(run.add_slot(0, specs[2].words, specs[2].weights))
    run.re_limit(0, plans[2].end)
    run.wait_re(0, settled(plans[2]))
    run.configure(0, a_extra)
    run.commit(0)

    # strays between slots, one of them flagged last
    strays = [kd_model.pack_re(sample(rng), sample(rng), 7, 6, False, last=(k == 3)) for k in range(6)]
    run.add_stray(0, strays)
    plans.append(run.add_slot(0, specs[3].words, specs[3].weights))
    run.re_limit(0, plans[3].end)
    run.wait_blocks(0, len(run.results(0)[0]))

    # slots of one RE, and one of a lone DMRS marker
    run.configure(0, a_tiny)
    run.commit(0)
    tiny = []
    for k in range(8):
        if k == 3:
            word = kd_model.pack_re(sample(rng), sample(rng), 20, 2, True, first=True, last=True)
        else:
            word = kd_model.pack_re(sample(rng), sample(rng), 2 * k, 7, False, first=True, last=True)
        # every slot opens its own weights, even one without data, or its end would close the next slot's
        tiny.append(Spec(a_tiny, [word], weights_for(rng, rows_of([word]) or [10])))
    for spec in tiny:
        run.load(0, spec.weights)
    run.wl_limit(len(run.loads))
    for spec in tiny:
        plan = run.add_slot(0, spec.words, spec.weights)
    run.re_limit(0, plan.end)
    run.wait_blocks(0, len(run.results(0)[0]))
    spec = make_spec(run, 0, a_last, prb_first=200, symbol=9)
    run.load(0, spec.weights)
    run.wl_limit(len(run.loads))
    run.configure(0, a_last)
    run.commit(0)
    plan = run.add_slot(0, spec.words, spec.weights)
    run.re_limit(0, plan.end)

    # B
    b_main = make_config(rng, 2, 1, 2, 1, 900, 906)
    specs_b = [make_spec(run, 1, b_main, prb_first=30, symbol=1, dmrs_symbols=dmrs),
               make_spec(run, 1, b_main, prb_first=0, symbol=3, data_count=res_needed(b_main) - 20),
               make_spec(run, 1, b_main, prb_first=60, symbol=11, extra=9, dmrs_symbols=dmrs)]
    for spec in specs_b:
        run.load(1, spec.weights)
    run.wl_limit(len(run.loads))
    run.configure(1, b_main)
    run.commit(1)
    for spec in specs_b:
        plan = run.add_slot(1, spec.words, spec.weights)
    run.re_limit(1, plan.end)
    run.finish()

    _, result = run.results(0)
    assert result.dropped == 1 and result.discarded >= 37
    _, result = run.results(1)
    assert result.dropped == 1 and result.discarded >= 9
    return run


def deinterleave():
    run = Run("deinterleave", 81)
    rng = run.rng
    # each modulation appears in both slot sets of each carrier
    cases = (
        # A: E/Qm not a multiple of 16, a multiple of 128, and the smallest E
        (0, 0, 1, 3, 1, 2, 74),
        (0, 1, 2, 2, 1, 180, 512),
        (0, 2, 2, 1, 0, 10236, 10236),
        (0, 3, 1, 4, 2, 56, 152),
        (0, 3, 2, 2, 0, 1024, 1024),
        (0, 0, 2, 2, 0, 512, 512),
        (0, 1, 2, 2, 1, 148, 512),
        (0, 2, 1, 3, 1, 1536, 222),
        # B
        (1, 1, 1, 2, 1, 84, 1024),
        (1, 2, 2, 3, 1, 78, 768),
        (1, 3, 2, 2, 1, 264, 2048),
        (1, 3, 1, 3, 0, 136, 136),
        (1, 2, 1, 2, 0, 270, 270),
        (1, 1, 2, 2, 1, 76, 512),
        (1, 0, 1, 3, 1, 34, 50),
        (1, 0, 2, 4, 2, 2, 6),
        # A: short blocks whose upper rows start and end inside one word (E/Qm of 1, 3, 4, 5, 9 and 10)
        (0, 1, 1, 8, 4, 12, 20),
        (0, 2, 2, 16, 8, 6, 24),
        (0, 3, 2, 4, 2, 72, 80),
    )
    specs = ([], [])
    for carrier, qm, layers, cb_count, n_small, e_small, e_large in cases:
        config = make_config(rng, qm, layers, cb_count, n_small, e_small, e_large)
        specs[carrier].append(make_spec(run, carrier, config, prb_first=rng.randrange(200), symbol=rng.randrange(14),
                                        full_scale_every=23))
    play(run, specs)
    run.steady()
    run.finish()
    return run


# rounding of x = term * scale to nearest with ties away from zero, worked by hand: (x, LLR of x, LLR of -x)
# 522239 is prime, so no term and scale make it, and 522238 stands below 127.5 LSB instead
ROUNDED = (
    (2047, 0, 0),
    (2048, 1, -1),
    (6143, 1, -1),
    (6144, 2, -2),
    (518143, 126, -126),
    (518144, 127, -127),
    (522238, 127, -127),
    (522240, 127, -127),
    (522241, 127, -127),
)

# (scale, term, LLR of term * scale, LLR of -term * scale)
SCALE_LIMITS = (
    (0, 1, 0, 0),
    (0, 600, 0, 0),
    (65535, 1, 16, -16),
    (65535, 2, 32, -32),
    (65535, 8, 127, -127),
    (65535, 600, 127, -127),
)

ROUNDING_LIMIT = 32767
ROUNDING_ROWS = 100
ROUNDING_SINGLES = 40
ROUNDING_LENGTH = 24


# the part in use that gives each term at a level, smallest magnitude first
@functools.lru_cache(maxsize=None)
def term_sources(qm, level):
    thresholds = kd_model.THRESHOLDS[qm]
    sources = {}
    for magnitude in range(ROUNDING_LIMIT + 1):
        for v in (magnitude, -magnitude):
            sources.setdefault(kd_model.distance_term(v, level, thresholds), v)
    return sources


# terms t and scales s with t * s = x that the level can give as t and -t, largest and smallest term
def factors(x, sources):
    found = [(t, x // t) for t in range(1, ROUNDING_LIMIT + 1)
             if x % t == 0 and x // t <= 0xFFFF and t in sources and -t in sources]
    assert found, f"no term and scale give x = {x}"
    return sorted({found[-1], found[0]})


# each RE carries a point (I, Q) on layer 0 and its negation on layer 1 under one scale, and the weights of
# -2048 on the diagonal pass both exactly through the equalizer. Q gives the negated term of I at the point's
# level, which pairs LLRs 2k and 2k + 1 of each layer-symbol, and LLRs 0 and 1 pair across the two layers.
def rounding_spec(rng, qm):
    bits = kd_model.bits_per_symbol(qm)
    points = []
    worked = []
    for level in range(bits // 2):
        sources = term_sources(qm, level)
        for x, positive, negative in ROUNDED:
            for t, scale in factors(x, sources):
                worked.append((len(points), level, positive, negative))
                points.append((sources[t], sources[-t], scale))
        for scale, t, positive, negative in SCALE_LIMITS:
            worked.append((len(points), level, positive, negative))
            points.append((sources[t], sources[-t], scale))

    # random terms under the same and new scales fill the blocks
    res = len(points)
    blocks = ROUNDING_SINGLES + math.ceil(max(0, 2 * res - ROUNDING_SINGLES) / ROUNDING_LENGTH)
    fill = (ROUNDING_SINGLES + (blocks - ROUNDING_SINGLES) * ROUNDING_LENGTH) // 2 - res
    scales = sorted({scale for _, _, scale in points})
    for _ in range(fill):
        sources = term_sources(qm, rng.randrange(bits // 2))
        t = rng.choice(sorted(t for t in sources if t > 0 and -t in sources))
        if len(scales) < ROUNDING_ROWS and rng.random() < 0.5:
            scales.append(rng.randint(1, 0xFFFF))
        points.append((sources[t], sources[-t], rng.choice(scales)))

    rows = {scale: row for row, scale in enumerate(sorted(set(scales)))}
    assert len(rows) <= ROUNDING_ROWS
    weights = {row: kd_model.pack_weight_row((-2048, 0), (0, 0), (0, 0), (-2048, 0), scale, scale)
               for scale, row in rows.items()}
    order = sorted(range(len(points)), key=lambda k: rows[points[k][2]])

    words = []
    for position, k in enumerate(order):
        i, q, scale = points[k]
        words.append(kd_model.pack_re((-i, -q), (i, q), 2 * rows[scale], position % 14,
                                      first=position == 0, last=position == len(order) - 1))

    config = make_config(rng, qm, 2, blocks, ROUNDING_SINGLES, bits, bits * ROUNDING_LENGTH)
    assert layer_symbols(config) == 2 * len(points)

    # pairs found from the terms alone, which do not depend on the rounding
    thresholds = kd_model.THRESHOLDS[qm]
    pairs = []
    for position, k in enumerate(order):
        i, q, scale = points[k]
        lanes = []
        for layer, (part_i, part_q) in enumerate(((i, q), (-i, -q))):
            for lane in range(bits):
                v = part_i if lane % 2 == 0 else part_q
                lanes.append(((2 * position + layer, lane), kd_model.distance_term(v, lane // 2, thresholds)))
        pairs += [(a, b) for n, (a, term_a) in enumerate(lanes) for b, term_b in lanes[n + 1:]
                  if term_a and term_a == -term_b]

    # hand-worked LLRs of the demapper, lanes 2k and 2k + 1 on each layer
    expected = []
    where = {k: position for position, k in enumerate(order)}
    for k, level, positive, negative in worked:
        j = 2 * where[k]
        expected += [((j, 2 * level), positive), ((j, 2 * level + 1), negative)]
        if level == 0:
            expected += [((j + 1, 0), negative), ((j + 1, 1), positive)]
        else:
            expected += [((j + 1, 2 * level), positive), ((j + 1, 2 * level + 1), negative)]
    return Spec(config, words, weights, pairs, expected)


def saturation():
    run = Run("saturation", 91)
    rng = run.rng
    specs = ([], [])
    for carrier, qm, layers, cb_count, size in ((0, 3, 2, 2, 2048), (0, 2, 2, 1, 1200), (1, 3, 2, 1, 1600), (1, 1, 1, 2, 400), (1, 0, 2, 1, 300)):
        config = make_config(rng, qm, layers, cb_count, 0, size, size)
        specs[carrier].append(make_spec(run, carrier, config, prb_first=rng.randrange(200), symbol=rng.randrange(14),
                                        scale=(3000, 65535), full_scale_every=5))

    # rounding slots of every modulation ahead of them on both carriers
    rounding = random.Random(93)
    for carrier in (0, 1):
        specs[carrier][:0] = [rounding_spec(rounding, qm) for qm in range(4)]
    play(run, specs)
    run.finish()

    # the hand-worked values against the model, and the descrambler's sign on them
    scrambled = [0, 0]
    for carrier in (0, 1):
        found = run.results(carrier)[0]
        for slot in range(4):
            for (j, i), llr in specs[carrier][slot].worked:
                place = run.place(carrier, slot, j, i, found)
                assert place.llr == (-llr if place.scrambled else llr), \
                    f"the model gives {place.llr} for LLR {i} of layer-symbol {j} of slot {slot} of {CARRIER_NAME[carrier]}, " \
                    f"worked out as {llr}" + (" and negated by the descrambler" if place.scrambled else "")
                scrambled[place.scrambled] += 1
    assert min(scrambled) > 0, "the descrambler negates all or none of the hand-worked LLRs"

    lanes = [llr for carrier in (0, 1) for slot, block in run.results(carrier)[0] if slot >= 4 for llr in block.llrs]
    assert lanes.count(127) > 500 and lanes.count(-127) > 500, "the case saturates too few LLRs"
    assert sum(1 for llr in lanes if abs(llr) < 127) > 100, "the case has too few LLRs below saturation"
    return run


def pages():
    run = Run("pages", 101)
    rng = run.rng
    configs = (make_config(rng, 3, 2, 4, 0, 10240, 10240), make_config(rng, 3, 2, 1, 0, 10240, 10240))
    for carrier in (0, 1):
        run.configure(carrier, configs[carrier])
        run.commit(carrier)
    specs = [make_spec(run, carrier, configs[carrier]) for carrier in (0, 1)]
    plans = []
    for carrier in (0, 1):
        run.load(carrier, specs[carrier].weights)
        plans.append(run.add_slot(carrier, specs[carrier].words, specs[carrier].weights))

    # two full blocks of A wait in the queue while B stores its own
    run.dq_mode(2)
    run.wl_limit(len(run.loads))
    for carrier in (0, 1):
        run.re_limit(carrier, plans[carrier].end)
    run.wait_re(1, plans[1].end)
    run.apb_poll(STATUS, 3 << 12, 7 << 12)
    run.apb_read(STATUS, 3 << 12 | 1 << 8 | 8, 0x7FFF)
    run.dq_mode(0)

    # two full blocks of B wait while B drops a short slot's block, then B stores one more
    run.wait_blocks(0, 4)
    run.wait_blocks(1, 1)
    run.dq_mode(2)
    small = make_config(rng, 3, 2, 1, 0, 4096, 4096)
    more = [make_spec(run, 1, configs[1], prb_first=10, symbol=1), make_spec(run, 1, small, prb_first=20, symbol=2),
            make_spec(run, 1, small, prb_first=30, symbol=3, data_count=res_needed(small) // 3),
            make_spec(run, 1, small, prb_first=40, symbol=4)]
    for spec in more:
        run.load(1, spec.weights)
    run.wl_limit(len(run.loads))
    previous = plans[1]
    for spec in more:
        previous = release(run, 1, spec, previous)
    run.wait_re(1, previous.end)
    run.wait_core(3000)
    run.dq_mode(0)
    run.settle()

    # a carrier with blocks waiting leaves the last descriptor to the other, both ways round
    desc_stall(run, 0)
    desc_stall(run, 1)
    run.finish()
    return run


def apb():
    run = Run("apb", 111)
    rng = run.rng
    fields = {MOD: 0x103, CINIT: 0x7FFFFFFF, CB_SIZE: 0x3FFF3FFF, CB_COUNT: 0x007F007F}
    image = {}

    # reset values
    for carrier in (0, 1):
        base = CARRIER_BASE[carrier]
        for offset in (CTRL, MOD, CINIT, CB_SIZE, CB_COUNT, BLOCKS, ERRORS):
            run.apb_read(base + offset, 0)
    run.apb_read(ID, ID_VALUE)
    run.apb_read(STATUS, 128, 0x7FFF)

    # errors change nothing
    for address in (0x014, 0x018, 0x01C, 0x028, 0x03C, 0x054, 0x058, 0x068, 0x07C, 0x088, 0x0C0, 0x100, 0x800, 0xFFC):
        run.apb_read(address, 0, 0, error=True)
        run.apb_write(address, rng.randrange(1 << 32), error=True)
    mapped = [base + offset for base in CARRIER_BASE for offset in (CTRL, MOD, CINIT, CB_SIZE, CB_COUNT, BLOCKS, ERRORS)]
    mapped += [ID, STATUS]
    aliases = sorted({address ^ 1 << bit for address in mapped for bit in range(2, 12)} - set(mapped))
    for address in aliases:
        run.apb_read(address, 0, 0, error=True)
        run.apb_write(address, rng.randrange(1 << 32), error=True)
    for address in (BLOCKS, ERRORS, 0x040 + BLOCKS, 0x040 + ERRORS, ID, STATUS):
        run.apb_write(address, rng.randrange(1 << 32), error=True)
    for carrier in (0, 1):
        base = CARRIER_BASE[carrier]
        for offset in (CTRL, MOD, CINIT, CB_SIZE, CB_COUNT, BLOCKS, ERRORS):
            run.apb_read(base + offset, 0)
    run.apb_read(ID, ID_VALUE)
    run.apb_read(STATUS, 128, 0x7FFF)

    # read and write
    for carrier in (0, 1):
        base = CARRIER_BASE[carrier]
        for value in (0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5):
            for offset, mask in fields.items():
                run.apb_write(base + offset, value, waits=1)
                run.apb_read(base + offset, value, mask)
                image[base + offset] = value & mask
        for offset, mask in fields.items():
            value = rng.randrange(1 << 32)
            run.apb_write(base + offset, value, waits=1)
            image[base + offset] = value & mask
        for offset, mask in fields.items():
            run.apb_read(base + offset, image[base + offset], mask)

    # byte strobes
    trials = [(carrier, offset, strobes) for carrier in (0, 1) for offset in fields for strobes in (0b0101, 0b1010)]
    trials += [(rng.randrange(2), rng.choice(list(fields)), rng.randrange(16)) for _ in range(8)]
    for carrier, offset, strobes in trials:
        address = CARRIER_BASE[carrier] + offset
        value = rng.randrange(1 << 32)
        run.apb_write(address, value, strobes, waits=1)
        bytes_mask = sum(0xFF << (8 * k) for k in range(4) if strobes >> k & 1)
        image[address] = (image[address] & ~bytes_mask | value & bytes_mask) & fields[offset]
        run.apb_read(address, image[address], fields[offset])

    # address bits 1 and 0 are ignored
    run.apb_read(ID | 3, ID_VALUE)
    run.apb_read(0x040 + CINIT + 1, image[0x040 + CINIT], fields[CINIT])
    run.apb_write(MOD + 2, 0x102, waits=1)
    image[MOD] = 0x102
    run.apb_read(MOD, 0x102, fields[MOD])

    # a commit needs byte 0
    run.apb_write(CTRL, 0, waits=1)
    run.apb_read(CTRL, 0, 3)
    configs = (make_config(rng, 2, 2, 2, 1, 600, 612), make_config(rng, 3, 1, 3, 1, 720, 736))
    later = make_config(rng, 0, 2, 1, 0, 500, 500)
    run.configure(0, configs[0])
    run.commit(0)
    run.configure(0, later)
    run.apb_write(CTRL, 0x0101, 0xE)
    run.apb_read(CTRL, 0, 3)

    # B's set written with strobes
    base = CARRIER_BASE[1]
    config = configs[1]
    run.apb_write(base + MOD, 0x1FF00 | config.qm, 0x1)
    run.apb_write(base + MOD, (config.layers - 1) << 8, 0x2)
    for k in range(4):
        run.apb_write(base + CINIT, config.c_init & 0xFF << (8 * k) | rng.randrange(1 << 32) & ~(0xFF << (8 * k)), 1 << k)
    run.apb_write(base + CB_SIZE, config.e_small | 0xFFFF0000, 0x3)
    run.apb_write(base + CB_SIZE, config.e_large << 16 | 0xFFFF, 0xC)
    run.apb_write(base + CB_COUNT, config.cb_count | 0x7F0000, 0x1)
    run.apb_write(base + CB_COUNT, config.n_small << 16 | 0x7F, 0x4)
    run.shadow[1] = config
    run.apb_write(base + CTRL, 1, 0x1)
    run.apb_poll(base + CTRL, 0, 1)
    run.committed[1] = config
    run.configure(1, make_config(rng, 1, 2, 2, 2, 400, 408))

    specs = [make_spec(run, carrier, run.committed[carrier], prb_first=rng.randrange(100)) for carrier in (0, 1)]
    for carrier in (0, 1):
        run.load(carrier, specs[carrier].weights)
        plan = run.add_slot(carrier, specs[carrier].words, specs[carrier].weights)
        run.re_limit(carrier, plan.end)
    run.wl_limit(len(run.loads))
    run.wait_re(0, settled(run.slots[0][0]))
    run.commit(0)
    spec = make_spec(run, 0, later, prb_first=rng.randrange(100), symbol=5)
    run.load(0, spec.weights)
    run.wl_limit(len(run.loads))
    plan = run.add_slot(0, spec.words, spec.weights)
    run.re_limit(0, plan.end)

    # a soft reset, read back while it runs
    run.op(WAIT_DONE, 0, 0, 0, "wait for every expected block")
    run.end_checks()
    soft_reset_idle(run, 1, 1)
    run.apb_read(0x040 + BLOCKS, 0, 0xFFFF)
    run.apb_read(STATUS, 128, 0x7FFF)
    run.op(END, 0, 0, 0, "end")
    return run


# core cycles per carrier cycle, in which a carrier demaps one layer-symbol
CARRIER_PERIOD = (2, 4)


# a slot's blocks leave within its layer-symbols at the carrier's rate, with 2,000 core cycles for the
# weight fetch, the pipeline and the drain
def slot_limit(carrier, config):
    return CARRIER_PERIOD[carrier] * layer_symbols(config) + 2000


def send_stray(run, carrier):
    word = kd_model.pack_re(sample(run.rng), sample(run.rng), 7, 6, False, last=True)
    run.add_stray(carrier, [word])
    run.re_limit(carrier, len(run.stream[carrier]))
    run.wait_re(carrier, len(run.stream[carrier]))


def load_rows(run, carrier, spec):
    loads = run.load(carrier, spec.weights)
    run.wl_limit(loads[1])
    run.wait_wl(loads[1], 4000)


def demap_slot(run, carrier, spec):
    plan = run.add_slot(carrier, spec.words, spec.weights)
    run.re_limit(carrier, plan.end)
    run.wait_blocks(carrier, len(run.results(carrier)[0]), slot_limit(carrier, spec.config))


# each order names a slot that follows a soft reset between slots and then a stray last-of-slot RE.
# The reset comes once the slot's rows are taken (open) or ahead of them (closed), and early also
# sends the stray ahead of the rows
def stray_last(run, carrier, orders):
    rng = run.rng
    config = make_config(rng, 1, 2, 2, 1, 960, 1024)
    run.configure(carrier, config)
    run.commit(carrier)
    specs = [make_spec(run, carrier, config, prb_first=rng.randrange(100), symbol=k) for k in range(len(orders) + 3)]

    load_rows(run, carrier, specs[0])
    demap_slot(run, carrier, specs[0])

    for order, spec in zip(orders, specs[1:]):
        slot = len(run.slots[carrier])
        if order == "open":
            load_rows(run, carrier, spec)
            soft_reset_idle(run, carrier, slot)
            send_stray(run, carrier)
        elif order == "closed":
            soft_reset_idle(run, carrier, slot)
            load_rows(run, carrier, spec)
            send_stray(run, carrier)
        else:
            soft_reset_idle(run, carrier, slot)
            send_stray(run, carrier)
            load_rows(run, carrier, spec)
        demap_slot(run, carrier, spec)

    # a soft reset inside a slot, whose discarded last-of-slot RE closes its weights for the next slot
    interrupted, following = specs[-2:]
    run.load(carrier, interrupted.weights)
    loads = run.load(carrier, following.weights)
    plan = run.add_slot(carrier, interrupted.words, interrupted.weights)
    after = run.add_slot(carrier, following.words, following.weights)
    run.op(HOLD_CHECK, carrier, loads[0] + 1, plan.end, "the next slot's second load waits for the interrupted slot's last RE")
    run.wl_limit(len(run.loads))
    soft_reset_in_slot(run, carrier, plan, 100, len(run.slots[carrier]) - 1, after.end)
    run.wait_blocks(carrier, len(run.results(carrier)[0]), slot_limit(carrier, config) * 2)


def desc_stall(run, small):
    large = 1 - small
    rng = run.rng
    configs = [None, None]
    # 256QAM keeps the large block of 40 pages short in layer-symbols
    configs[small] = make_config(rng, 0, 1, 7, 0, 256, 256)
    configs[large] = make_config(rng, 3, 1, 1, 0, 10240, 10240)
    specs = [make_spec(run, carrier, configs[carrier], prb_first=rng.randrange(100), symbol=rng.randrange(14))
             for carrier in (0, 1)]
    for carrier in (0, 1):
        run.configure(carrier, configs[carrier])
        run.commit(carrier)
        run.load(carrier, specs[carrier].weights)
    run.wl_limit(len(run.loads))
    run.wait_wl(len(run.loads), 4000)

    # small blocks with dq_ready low until their carrier stops
    run.dq_mode(2)
    plan = run.add_slot(small, specs[small].words, specs[small].weights)
    run.re_limit(small, plan.end)
    run.stall(small, 400, 8000)

    # the large block completes beside three small ones of one page each. Its REs take one carrier
    # cycle each, and 1,000 core cycles more cover the weight fetch and the pipeline
    plan = run.add_slot(large, specs[large].words, specs[large].weights)
    run.re_limit(large, plan.end)
    run.wait_re(large, plan.end, CARRIER_PERIOD[large] * layer_symbols(configs[large]) + 1000)
    run.apb_poll(STATUS, 4 << 12, 7 << 12)
    pages = math.ceil(configs[large].e_large / 256)
    run.apb_read(STATUS, 4 << 12 | 128 - 3 - pages, 0x70FF)

    # with B's first block in descriptor 3 ahead of the drain and its others behind, A's next block
    # waits for a descriptor and must take 3 once that block has left
    if large == 0:
        spec = make_spec(run, 0, configs[0], prb_first=rng.randrange(100), symbol=rng.randrange(14))
        load_rows(run, 0, spec)
        plan = run.add_slot(0, spec.words, spec.weights)
        run.re_limit(0, plan.end)
        run.stall(0, 400, 8000)

    run.dq_mode(0)
    for carrier in (0, 1):
        run.wait_blocks(carrier, len(run.results(carrier)[0]), 4 * slot_limit(carrier, configs[carrier]))


CASE_LIST = [workload, backpressure, reset_core, reset_soft, deinterleave, weights_case, config_case, slot_edges,
             saturation, pages, apb]


def main():
    for make in CASE_LIST:
        run = make()
        run.write()
        print(f"{run.name}: {len(run.stream[0])} + {len(run.stream[1])} REs, {len(run.loads)} loads, "
              f"{len(run.results(0)[0])} + {len(run.results(1)[0])} blocks")


if __name__ == "__main__":
    main()
