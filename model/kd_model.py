from dataclasses import dataclass, field

QM_BITS = (2, 4, 6, 8)
THRESHOLDS = {0: (), 1: (2591,), 2: (2528, 1264), 3: (2513, 1257, 628)}
WEIGHT_SHIFT = 11
SCALE_SHIFT = 12
LLR_LIMIT = 127
GOLD_NC = 1600
LANES = 16
E_MAX = 10240
PRB_MAX = (272, 269)


def bits_per_symbol(qm):
    if qm not in range(4):
        raise ValueError(f"qm code {qm} is not 0 to 3")
    return QM_BITS[qm]


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} is outside {low} to {high}")


# resource element port word

@dataclass(frozen=True)
class ResourceElement:
    y0: tuple
    y1: tuple
    prb: int
    symbol: int
    dmrs: bool
    first: bool
    last: bool


def pack_re(y0, y1, prb, symbol=0, dmrs=False, first=False, last=False):
    for name, value in (("y0 I", y0[0]), ("y0 Q", y0[1]), ("y1 I", y1[0]), ("y1 Q", y1[1])):
        check_range(name, value, -32768, 32767)
    check_range("PRB", prb, 0, PRB_MAX[0])
    check_range("symbol", symbol, 0, 13)

    data = y0[0] & 0xFFFF
    data |= (y0[1] & 0xFFFF) << 16
    data |= (y1[0] & 0xFFFF) << 32
    data |= (y1[1] & 0xFFFF) << 48
    data |= prb << 64
    data |= symbol << 73
    data |= int(bool(dmrs)) << 77
    data |= int(bool(first)) << 78
    data |= int(bool(last)) << 79
    return data


def unpack_re(data):
    return ResourceElement(
        y0=(to_signed(data, 16), to_signed(data >> 16, 16)),
        y1=(to_signed(data >> 32, 16), to_signed(data >> 48, 16)),
        prb=(data >> 64) & 0x1FF,
        symbol=(data >> 73) & 0xF,
        dmrs=bool((data >> 77) & 1),
        first=bool((data >> 78) & 1),
        last=bool((data >> 79) & 1),
    )


# weight row port word

@dataclass(frozen=True)
class WeightRow:
    w: tuple
    scale: tuple


def pack_weight_row(w00, w01, w10, w11, scale0, scale1):
    data = 0
    for position, (i, q) in enumerate((w00, w01, w10, w11)):
        check_range("weight I", i, -2048, 2047)
        check_range("weight Q", q, -2048, 2047)
        data |= ((i & 0xFFF) | (q & 0xFFF) << 12) << (24 * position)
    for position, scale in enumerate((scale0, scale1)):
        check_range("SINR scale", scale, 0, 0xFFFF)
        data |= scale << (96 + 16 * position)
    return data


def unpack_weight_row(data):
    terms = []
    for position in range(4):
        term = data >> (24 * position)
        terms.append((to_signed(term, 12), to_signed(term >> 12, 12)))
    return WeightRow(
        w=((terms[0], terms[1]), (terms[2], terms[3])),
        scale=((data >> 96) & 0xFFFF, (data >> 112) & 0xFFFF),
    )


# equalizer

def equalize(y0, y1, weights, layer):
    check_range("layer", layer, 0, 1)
    row = unpack_weight_row(weights)
    (a_i, a_q), (b_i, b_q) = row.w[layer]

    real = a_i * y0[0] - a_q * y0[1] + b_i * y1[0] - b_q * y1[1]
    imag = a_i * y0[1] + a_q * y0[0] + b_i * y1[1] + b_q * y1[0]

    return (saturate(real >> WEIGHT_SHIFT, -32768, 32767),
            saturate(imag >> WEIGHT_SHIFT, -32768, 32767))


# demapper

def distance_term(v, level, thresholds):
    if level == 0:
        return v
    magnitude = abs(v)
    if level == 1:
        return thresholds[0] - magnitude
    if level == 2:
        return thresholds[1] - abs(magnitude - thresholds[0])
    return thresholds[2] - abs(abs(magnitude - thresholds[0]) - thresholds[1])


def scale_llr(term, scale):
    product = term * scale
    rounded = (product + (1 << (SCALE_SHIFT - 1)) - (product < 0)) >> SCALE_SHIFT
    return saturate(rounded, -LLR_LIMIT, LLR_LIMIT)


def demap(symbol_i, symbol_q, scale, qm):
    check_range("SINR scale", scale, 0, 0xFFFF)
    bits = bits_per_symbol(qm)
    thresholds = THRESHOLDS[qm]
    llrs = []
    for i in range(bits):
        v = symbol_i if i % 2 == 0 else symbol_q
        llrs.append(scale_llr(distance_term(v, i // 2, thresholds), scale))
    return llrs


# descrambler

def gold(c_init, length):
    check_range("c_init", c_init, 0, (1 << 31) - 1)

    # bit k of each register holds x(n + k)
    x1 = 1
    x2 = c_init
    sequence = []
    for n in range(GOLD_NC + length):
        if n >= GOLD_NC:
            sequence.append((x1 ^ x2) & 1)
        x1_next = (x1 ^ (x1 >> 3)) & 1
        x2_next = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = (x1 >> 1) | (x1_next << 30)
        x2 = (x2 >> 1) | (x2_next << 30)
    return sequence


def descramble(llrs, c_init):
    sequence = gold(c_init, len(llrs))
    return [-llr if c else llr for llr, c in zip(llrs, sequence)]


# rate-matching bit interleaver

def interleave(e, qm):
    bits = bits_per_symbol(qm)
    if len(e) % bits:
        raise ValueError(f"E = {len(e)} is not a multiple of Qm = {bits}")
    rows = len(e) // bits
    f = [None] * len(e)
    for j in range(rows):
        for i in range(bits):
            f[i + j * bits] = e[i * rows + j]
    return f


def deinterleave(f, qm):
    bits = bits_per_symbol(qm)
    if len(f) % bits:
        raise ValueError(f"E = {len(f)} is not a multiple of Qm = {bits}")
    rows = len(f) // bits
    e = [None] * len(f)
    for j in range(rows):
        for i in range(bits):
            e[i * rows + j] = f[i + j * bits]
    return e


# decoder queue beats

@dataclass(frozen=True)
class Tag:
    carrier: int
    first: bool
    last: bool
    valid: int
    cb: int
    parity: int


def pack_tag(carrier, first, last, valid, cb, parity):
    check_range("carrier", carrier, 0, 1)
    check_range("valid LLRs", valid, 1, LANES)
    check_range("code-block index", cb, 0, 127)
    check_range("parity", parity, 0, 1)
    return (carrier
            | int(bool(first)) << 1
            | int(bool(last)) << 2
            | valid << 3
            | cb << 8
            | parity << 15)


def unpack_tag(tag):
    return Tag(
        carrier=tag & 1,
        first=bool((tag >> 1) & 1),
        last=bool((tag >> 2) & 1),
        valid=(tag >> 3) & 0x1F,
        cb=(tag >> 8) & 0x7F,
        parity=(tag >> 15) & 1,
    )


def pack_word(lanes):
    if len(lanes) > LANES:
        raise ValueError(f"{len(lanes)} lanes in one word")
    word = 0
    for k, llr in enumerate(lanes):
        check_range("LLR", llr, -128, 127)
        word |= (llr & 0xFF) << (8 * k)
    return word


def unpack_word(word):
    return [to_signed(word >> (8 * k), 8) for k in range(LANES)]


def block_beats(llrs, carrier, cb, parity):
    count = (len(llrs) + LANES - 1) // LANES
    beats = []
    for w in range(count):
        lanes = llrs[w * LANES:(w + 1) * LANES]
        tag = pack_tag(carrier, w == 0, w == count - 1, len(lanes), cb, parity)
        beats.append((pack_word(lanes), tag))
    return beats


def describe_beat(beat):
    word, tag = beat
    fields = unpack_tag(tag)
    return (f"word 0x{word:032x} tag 0x{tag:04x} (carrier {fields.carrier}, "
            f"first {int(fields.first)}, last {int(fields.last)}, valid {fields.valid}, "
            f"cb {fields.cb}, parity {fields.parity})")


def first_mismatch(expected, observed, show=repr):
    for k, (want, got) in enumerate(zip(expected, observed)):
        if want != got:
            return f"item {k}: expected {show(want)}, observed {show(got)}"
    if len(expected) != len(observed):
        return f"expected {len(expected)} items, observed {len(observed)}"
    return None


# configuration and code-block segmentation

@dataclass(frozen=True)
class SlotConfig:
    qm: int = 0
    layers: int = 1
    c_init: int = 0
    cb_count: int = 1
    e_small: int = 2
    e_large: int = 2
    n_small: int = 0


def block_sizes(config):
    check_range("qm", config.qm, 0, 3)
    check_range("layers", config.layers, 1, 2)
    check_range("c_init", config.c_init, 0, (1 << 31) - 1)
    check_range("CB_COUNT", config.cb_count, 0, 127)
    check_range("N_SMALL", config.n_small, 0, 127)
    check_range("E_SMALL", config.e_small, 0, (1 << 14) - 1)
    check_range("E_LARGE", config.e_large, 0, (1 << 14) - 1)

    bits = bits_per_symbol(config.qm)
    sizes = []
    for r in range(config.cb_count):
        size = config.e_small if r < config.n_small else config.e_large
        if size < 2 or size > E_MAX or size % bits:
            raise ValueError(f"E_{r} = {size} is not a multiple of Qm = {bits} from 2 to {E_MAX}")
        sizes.append(size)
    return sizes


# carrier

@dataclass
class Slot:
    config: SlotConfig
    res: list
    weights: dict = field(default_factory=dict)


@dataclass
class Block:
    carrier: int
    slot: int
    parity: int
    cb: int
    llrs: list
    beats: list


@dataclass
class CarrierResult:
    blocks: list = field(default_factory=list)
    discarded: int = 0
    dropped: int = 0


def slot_layer_symbols(carrier, index, slot, is_final):
    res = [unpack_re(data) for data in slot.res]
    starts = [k for k, re in enumerate(res) if re.first]
    if not starts:
        raise ValueError(f"slot {index} has no first-of-slot RE")
    start = starts[0]

    # the carrier is outside a slot only after reset
    if start > 0 and index > 0:
        raise ValueError(f"slot {index}: REs before the first-of-slot RE follow a closed slot")

    symbols = []
    ended = False
    for position in range(start, len(res)):
        re = res[position]
        if ended:
            raise ValueError(f"slot {index}: RE {position} follows the last-of-slot RE")
        if position > start and re.first:
            raise ValueError(f"slot {index}: RE {position} is first-of-slot inside an open slot")

        if not re.dmrs:
            check_range("PRB", re.prb, 0, PRB_MAX[carrier])
            row = re.prb // 2
            if row not in slot.weights:
                raise ValueError(f"slot {index}: RE {position} needs weight row {row}, never loaded")
            weights = slot.weights[row]
            scales = unpack_weight_row(weights).scale
            for layer in range(slot.config.layers):
                symbol_i, symbol_q = equalize(re.y0, re.y1, weights, layer)
                symbols.append((symbol_i, symbol_q, scales[layer]))

        ended = re.last

    if not ended and not is_final:
        raise ValueError(f"slot {index} has no last-of-slot RE and another slot follows")
    return symbols, ended


def run_carrier(carrier, slots):
    check_range("carrier", carrier, 0, 1)
    result = CarrierResult()

    for index, slot in enumerate(slots):
        config = slot.config
        sizes = block_sizes(config)
        bits = bits_per_symbol(config.qm)
        parity = index % 2
        symbols, ended = slot_layer_symbols(carrier, index, slot, index == len(slots) - 1)

        # demap and descramble
        llrs = []
        for symbol_i, symbol_q, scale in symbols:
            llrs.extend(demap(symbol_i, symbol_q, scale, config.qm))
        llrs = descramble(llrs, config.c_init)

        # segment and deinterleave
        taken = 0
        completed = 0
        for cb, size in enumerate(sizes):
            length = size // bits
            if taken + length > len(symbols):
                break
            block = deinterleave(llrs[taken * bits:(taken + length) * bits], config.qm)
            beats = block_beats(block, carrier, cb, parity)
            result.blocks.append(Block(carrier, index, parity, cb, block, beats))
            taken += length
            completed += 1

        # leftovers
        leftover = len(symbols) - taken
        if completed == len(sizes):
            result.discarded += leftover
        elif leftover and ended:
            result.dropped += 1

    return result
