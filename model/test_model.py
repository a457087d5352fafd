import itertools
import math
import pathlib
import random
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import kd_model as km


class Mismatch(Exception):
    pass


def expect(observed, expected, show=repr):
    problem = km.first_mismatch(expected, observed, show)
    if problem:
        raise Mismatch(problem)


def expect_true(condition, message):
    if not condition:
        raise Mismatch(message)


def expect_raises(action, message):
    try:
        action()
    except ValueError:
        return
    raise Mismatch(message)


# constellations of TS 38.211 sections 5.1.2 to 5.1.5

def standard_point(bits):
    qm = len(bits)
    if qm == 2:
        norm = math.sqrt(2)
        i = 1 - 2 * bits[0]
        q = 1 - 2 * bits[1]
    elif qm == 4:
        norm = math.sqrt(10)
        i = (1 - 2 * bits[0]) * (2 - (1 - 2 * bits[2]))
        q = (1 - 2 * bits[1]) * (2 - (1 - 2 * bits[3]))
    elif qm == 6:
        norm = math.sqrt(42)
        i = (1 - 2 * bits[0]) * (4 - (1 - 2 * bits[2]) * (2 - (1 - 2 * bits[4])))
        q = (1 - 2 * bits[1]) * (4 - (1 - 2 * bits[3]) * (2 - (1 - 2 * bits[5])))
    else:
        norm = math.sqrt(170)
        i = (1 - 2 * bits[0]) * (8 - (1 - 2 * bits[2]) * (4 - (1 - 2 * bits[4]) * (2 - (1 - 2 * bits[6]))))
        q = (1 - 2 * bits[1]) * (8 - (1 - 2 * bits[3]) * (4 - (1 - 2 * bits[5]) * (2 - (1 - 2 * bits[7]))))
    return i / norm, q / norm


def constellation_test(qm):
    bits_count = km.bits_per_symbol(qm)
    points = {}
    for bits in itertools.product((0, 1), repeat=bits_count):
        i, q = standard_point(bits)
        points[bits] = (round(4096 * i), round(4096 * q))

    # offsets of 40% of the spacing keep the same nearest point
    levels = sorted({i for i, _ in points.values()})
    margin = min(b - a for a, b in zip(levels, levels[1:])) * 2 // 5

    for bits, (i, q) in points.items():
        for offset_i, offset_q in ((0, 0), (margin, -margin), (-margin, margin)):
            llrs = km.demap(i + offset_i, q + offset_q, 4096, qm)
            decided = tuple(0 if llr > 0 else 1 for llr in llrs)
            expect_true(0 not in llrs, f"zero LLR at point {bits} offset {offset_i}")
            expect_true(decided == bits,
                        f"point {bits} at ({i + offset_i}, {q + offset_q}) decides {decided}")


def test_constellation_qpsk():
    constellation_test(0)


def test_constellation_16qam():
    constellation_test(1)


def test_constellation_64qam():
    constellation_test(2)


def test_constellation_256qam():
    constellation_test(3)


def test_thresholds_from_standard():
    # decision boundaries of TS 38.211 sections 5.1.3 to 5.1.5 at unit power 4096
    expected = {
        1: (round(2 * 4096 / math.sqrt(10)),),
        2: (round(4 * 4096 / math.sqrt(42)), round(2 * 4096 / math.sqrt(42))),
        3: (round(8 * 4096 / math.sqrt(170)), round(4 * 4096 / math.sqrt(170)),
            round(2 * 4096 / math.sqrt(170))),
    }
    for qm, thresholds in expected.items():
        expect(km.THRESHOLDS[qm], thresholds)
    expect(km.THRESHOLDS[3], (2513, 1257, 628))


def test_demap_hand_worked():
    # 64QAM, I = 3000, Q = -500, scale 64: terms 3000, -500, -472, 2028, 792, -764,
    # which scale to 46.875, -7.8125, -7.375, 31.6875, 12.375 and -11.9375
    expect(km.demap(3000, -500, 64, 2), [47, -8, -7, 32, 12, -12])

    # 256QAM on I = 700: terms 700, 1813, -556, 72 at scale 4096
    expect(km.demap(700, 0, 4096, 3)[0::2], [127, 127, -127, 72])


def test_demap_rounding_and_saturation():
    expect(km.demap(-1, 1, 1, 0), [0, 0])
    expect(km.demap(-1, 1, 2047, 0), [0, 0])
    expect(km.demap(-1, 1, 2048, 0), [-1, 1])
    expect(km.demap(-3, 3, 2048, 0), [-2, 2])
    expect(km.demap(-255, 253, 2048, 0), [-127, 127])
    expect(km.demap(-128, 128, 4096, 0), [-127, 127])
    expect(km.demap(-32768, 32767, 65535, 0), [-127, 127])
    expect(km.demap(-32768, -32768, 65535, 3), [-127, -127, -127, -127, -127, -127, -127, -127])
    expect(km.demap(-100, 0, 4095, 0), [-100, 0])

    extremes = set()
    for v in range(-32768, 32768, 97):
        for qm in range(4):
            extremes.update(km.demap(v, -v - 1, 65535, qm))
    expect_true(min(extremes) == -127 and max(extremes) == 127,
                f"LLR range {min(extremes)} to {max(extremes)}")


def rounded_to_nearest(term, scale):
    # ties away from zero, in exact fractions
    value = Fraction(term * scale, 1 << km.SCALE_SHIFT)
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return max(-km.LLR_LIMIT, min(km.LLR_LIMIT, magnitude if value >= 0 else -magnitude))


def test_llr_rounding_is_odd():
    generator = random.Random(5)
    scales = [0, 1, 2047, 2048, 2049, 4095, 4096, 65535] + [generator.randrange(1 << 16) for _ in range(200)]
    for scale in scales:
        terms = [0, 1, 2, 3, 2047, 2048, 32767, 32768] + [generator.randrange(1 << 15) for _ in range(50)]
        for term in terms:
            for signed in (term, -term):
                expect_true(km.scale_llr(signed, scale) == rounded_to_nearest(signed, scale),
                            f"term {signed} at scale {scale} gives {km.scale_llr(signed, scale)}")
            expect_true(km.scale_llr(-term, scale) == -km.scale_llr(term, scale),
                        f"term {term} at scale {scale} is not odd")


def test_equalizer_products():
    half = km.pack_weight_row((1024, 0), (0, 0), (0, 1024), (0, 0), 0, 0)
    expect(km.equalize((1000, -3), (0, 0), half, 0), (500, -2))
    expect(km.equalize((1000, 2000), (0, 0), half, 1), (-1000, 500))
    expect(km.equalize((-1, 1), (0, 0), km.pack_weight_row((1, 0), (0, 0), (0, 0), (0, 0), 0, 0), 0),
           (-1, 0))

    # layer 1 reads w10 and w11 only
    row = km.pack_weight_row((7, 7), (7, 7), (2, 0), (0, 4), 0, 0)
    expect(km.equalize((1024, 300), (-700, 512), row, 1), (0, -2))
    expect(km.equalize((2048, 0), (2048, 0), row, 1), (2, 4))


def test_equalizer_saturation():
    def eq(w0, w1, y0, y1):
        return km.equalize(y0, y1, km.pack_weight_row(w0, w1, (0, 0), (0, 0), 0, 0), 0)

    expect(eq((-2048, 0), (0, 0), (-32768, 0), (0, 0)), (32767, 0))
    expect(eq((-2048, 0), (-2048, 0), (16384, 0), (16384, 0)), (-32768, 0))
    expect(eq((-2048, 0), (-2048, 0), (32767, 0), (32767, 0)), (-32768, 0))
    expect(eq((-2048, -2048), (-2048, -2048), (-32768, 32767), (-32768, 32767)), (32767, 2))
    expect(eq((0, -2048), (0, -2048), (-32768, -32768), (-32768, -32768)), (-32768, 32767))


def test_port_packing():
    data = km.pack_re((-1, 2), (3, -4), 272, 13, dmrs=False, first=True)
    expect([data], [0x5B10_FFFC_0003_0002_FFFF], hex)
    expect_true(km.unpack_re(data) == km.ResourceElement((-1, 2), (3, -4), 272, 13, False, True, False),
                "RE fields do not round-trip")
    expect([km.pack_re((0, 0), (0, 0), 0, dmrs=True, last=True)], [0xA000 << 64], hex)

    expect([km.pack_weight_row((0, 0), (-1, 0), (0, 0), (0, 0), 0, 0)], [0xFFF << 24], hex)
    expect([km.pack_weight_row((0, 0), (0, 0), (0, 0), (0, -2048), 0, 0xABCD)],
           [(0x800 << 84) | (0xABCD << 112)], hex)
    row = km.pack_weight_row((-2048, 2047), (1, -1), (-5, 6), (7, -8), 0xFFFF, 1)
    expect_true(km.unpack_weight_row(row) ==
                km.WeightRow((((-2048, 2047), (1, -1)), ((-5, 6), (7, -8))), (0xFFFF, 1)),
                "weight row does not round-trip")

    expect([km.pack_tag(1, True, False, 16, 127, 1)], [0xFF83], hex)
    expect([km.pack_tag(0, True, True, 12, 5, 0)], [0x0566], hex)
    expect([km.pack_word([-1] + [0] * 14 + [-128])], [(0x80 << 120) | 0xFF], hex)


def reference_gold(c_init, length):
    # x1 and x2 of TS 38.211 section 5.2.1, one step at a time
    x1 = [1] + [0] * 30
    x2 = [(c_init >> n) & 1 for n in range(31)]
    for n in range(length + 1600):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)], x1


def test_gold_against_lfsr():
    for c_init in (1, 162, 0x2AAAAAAA, (1 << 31) - 1, 0x1234567):
        expect(km.gold(c_init, 3000), reference_gold(c_init, 3000)[0])


def test_gold_zero_init_is_x1():
    _, x1 = reference_gold(0, 2000)
    expect(km.gold(0, 2000), x1[1600:3600])


def test_gold_published_value():
    # the generator of TS 36.211 section 7.2 is the same, and the ltePRBS page of the
    # MATLAB LTE Toolbox reference shows 1, 0, 1, 1 for c_init = 162
    expect(km.gold(162, 4), [1, 0, 1, 1])


def test_interleaver_hand_worked():
    # TS 38.212 section 5.4.2.2 with E = 12 and Qm = 4: R = 3
    expect(km.deinterleave(list(range(12)), 1), [0, 4, 8, 1, 5, 9, 2, 6, 10, 3, 7, 11])
    expect(km.interleave(list(range(12)), 1), [0, 3, 6, 9, 1, 4, 7, 10, 2, 5, 8, 11])


def test_interleaver_round_trip():
    generator = random.Random(7)
    for qm in range(4):
        bits = km.bits_per_symbol(qm)
        for rows in (1, 2, 15, 16, 17, 19, 1280 // bits):
            e = [generator.randint(-127, 127) for _ in range(rows * bits)]
            expect(km.deinterleave(km.interleave(e, qm), qm), e)


def identity_slot(config, values, prb_count=8):
    # one RE per value, equalized by 0.5 so each layer-symbol is known
    rows = {}
    for row in range(prb_count // 2 + 1):
        rows[row] = km.pack_weight_row((1024, 0), (0, 0), (0, 0), (1024, 0), 4096, 2048)
    res = []
    for k, (y0, y1) in enumerate(values):
        res.append(km.pack_re(y0, y1, k % prb_count, 1 + k // prb_count,
                              first=(k == 0), last=(k == len(values) - 1)))
    return km.Slot(config, res, rows)


def expected_layer_llrs(config, values):
    llrs = []
    for y0, y1 in values:
        layers = [((y0[0] * 1024) >> 11, (y0[1] * 1024) >> 11, 4096),
                  ((y1[0] * 1024) >> 11, (y1[1] * 1024) >> 11, 2048)]
        for symbol_i, symbol_q, scale in layers[:config.layers]:
            llrs.append(km.demap(symbol_i, symbol_q, scale, config.qm))
    return llrs


def test_segmentation_odd_rows():
    # 16QAM, E/Qm = 19 and 25, so rows start and end inside words
    config = km.SlotConfig(qm=1, layers=1, c_init=0x5A5A5A, cb_count=3, e_small=76, e_large=100, n_small=1)
    generator = random.Random(11)
    values = [((generator.randint(-9000, 9000), generator.randint(-9000, 9000)), (0, 0)) for _ in range(72)]
    result = km.run_carrier(1, [identity_slot(config, values)])

    symbols = expected_layer_llrs(config, values)
    sequence = reference_gold(config.c_init, 4 * len(symbols))[0]
    expect([len(block.llrs) for block in result.blocks], [76, 100, 100])
    expect([result.discarded, result.dropped], [3, 0])

    start = 0
    for cb, block in enumerate(result.blocks):
        rows = len(block.llrs) // 4
        for j in range(rows):
            for i in range(4):
                n = (start + j) * 4 + i
                want = -symbols[start + j][i] if sequence[n] else symbols[start + j][i]
                expect_true(block.llrs[i * rows + j] == want, f"block {cb} LLR {i} of symbol {j}")
        start += rows

        words = len(block.beats)
        expect_true(words == -(-len(block.llrs) // 16), f"block {cb} has {words} words")
        for w, (word, tag) in enumerate(block.beats):
            lanes = [((word >> (8 * k)) & 0xFF) - (((word >> (8 * k)) & 0x80) << 1) for k in range(16)]
            valid = min(16, len(block.llrs) - 16 * w)
            expect(lanes, block.llrs[16 * w:16 * w + valid] + [0] * (16 - valid))
            expect([tag & 1, (tag >> 1) & 1, (tag >> 2) & 1, (tag >> 3) & 0x1F, (tag >> 8) & 0x7F, tag >> 15],
                   [1, int(w == 0), int(w == words - 1), valid, cb, 0])
    expect([km.unpack_tag(block.beats[-1][1]).valid for block in result.blocks], [12, 4, 4])


def test_short_slot_and_parity():
    # slot 0: two layers, QPSK, one block of 6 layer-symbols and a second left short
    first = km.SlotConfig(qm=0, layers=2, c_init=3, cb_count=2, e_small=12, e_large=12, n_small=2)
    values = [((100 * k, -50 * k), (-70 * k, 30 * k)) for k in range(1, 6)]
    slot0 = identity_slot(first, values)

    # leading REs after reset are discarded, and a DMRS RE without flags produces nothing
    slot0.res.insert(0, km.pack_re((9, 9), (9, 9), 0, last=True))
    slot0.res.insert(3, km.pack_re((5, 5), (5, 5), 1, dmrs=True))

    # slot 1 starts and ends on DMRS markers, 64QAM, one layer
    second = km.SlotConfig(qm=2, layers=1, c_init=77, cb_count=1, e_small=6, e_large=6, n_small=0)
    slot1 = identity_slot(second, [((1, 2), (0, 0)), ((3, 4), (0, 0))])
    slot1.res = ([km.pack_re((0, 0), (0, 0), 0, dmrs=True, first=True)]
                 + [data & ~(3 << 78) for data in slot1.res]
                 + [km.pack_re((0, 0), (0, 0), 0, dmrs=True, last=True)])

    slot2 = identity_slot(second, [((10, 20), (0, 0))])
    result = km.run_carrier(0, [slot0, slot1, slot2])

    expect([(block.slot, block.cb, block.parity) for block in result.blocks], [(0, 0, 0), (1, 0, 1), (2, 0, 0)])
    expect([result.discarded, result.dropped], [1, 1])

    symbols = expected_layer_llrs(first, values)
    sequence = reference_gold(3, 12)[0]
    flat = [llr for symbol in symbols[:6] for llr in symbol]
    descrambled = [-llr if c else llr for llr, c in zip(flat, sequence)]
    expect(result.blocks[0].llrs, km.deinterleave(descrambled, 0))

    # (1, 2) equalizes to (0, 1): terms 0, 1, 2528, 2527, -1264, -1263
    sequence = reference_gold(77, 6)[0]
    llrs = [0, 1, 127, 127, -127, -127]
    expect(result.blocks[1].llrs, [-llr if c else llr for llr, c in zip(llrs, sequence)])
    tags = [km.unpack_tag(tag) for _, tag in result.blocks[1].beats]
    expect(tags, [km.Tag(carrier=0, first=True, last=True, valid=6, cb=0, parity=1)])

    odd = km.run_carrier(0, [slot0, slot2, slot2])
    expect([block.parity for block in odd.blocks], [0, 1, 0])

    # a slot ending on a block boundary drops nothing, nor does a last slot left open
    exact = identity_slot(first, values[:3])
    expect([km.run_carrier(0, [exact]).dropped], [0])
    open_slot = km.Slot(first, [data & ~(1 << 79) for data in slot0.res], slot0.weights)
    expect([km.run_carrier(0, [open_slot]).dropped], [0])


def test_undefined_streams_raise():
    config = km.SlotConfig()
    slot = identity_slot(config, [((1, 1), (0, 0))])
    orphan = km.Slot(config, [km.pack_re((1, 1), (0, 0), 0)] + slot.res, slot.weights)
    expect_raises(lambda: km.run_carrier(0, [slot, orphan]), "RE between slots accepted")

    open_slot = km.Slot(config, [slot.res[0] & ~(1 << 79)], slot.weights)
    expect_raises(lambda: km.run_carrier(0, [open_slot, slot]), "first-of-slot inside an open slot accepted")

    expect_raises(lambda: km.run_carrier(0, [km.Slot(config, slot.res, {})]), "missing weight row accepted")
    expect_raises(lambda: km.block_sizes(km.SlotConfig(qm=2, e_large=100)), "E not a multiple of Qm accepted")
    expect_raises(lambda: km.block_sizes(km.SlotConfig(e_large=10242)), "E above 10,240 accepted")
    edge = km.Slot(config, [km.pack_re((1, 1), (0, 0), 271, first=True, last=True)], {135: slot.weights[0]})
    expect([len(km.run_carrier(0, [edge]).blocks)], [1])
    expect_raises(lambda: km.run_carrier(1, [edge]), "PRB 271 accepted on carrier B")


def test_wrong_expectation_is_reported():
    # a deliberately wrong expected value must be caught by the comparison used everywhere above
    observed = km.demap(3000, -500, 64, 2)
    wrong = [47, -8, -8, 32, 12, -12]
    problem = km.first_mismatch(wrong, observed)
    expect_true(problem == "item 2: expected -8, observed -7", f"comparison returned {problem!r}")
    try:
        expect(observed, wrong)
    except Mismatch:
        return
    raise Mismatch("expect() accepted a wrong value")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
