#!/usr/bin/env python3
# Reference model self-checks

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import tables
import venc_model as model

CASES = os.path.join(HERE, "..", "tests", "cases")


# Transform

def check_dct_matrix():
    for k in range(8):
        scale = math.sqrt(1 / 8) if k == 0 else 0.5
        for n in range(8):
            exact = 4096 * scale * math.cos((2 * n + 1) * k * math.pi / 16)
            rounded = int(math.floor(abs(exact) + 0.5)) * (1 if exact >= 0 else -1)
            assert model.DCT_MATRIX[k][n] == rounded, "A[%d][%d] is %d, not %d" % (k, n, model.DCT_MATRIX[k][n], rounded)


def float_dct(samples):
    def basis(k, n):
        return (math.sqrt(1 / 8) if k == 0 else 0.5) * math.cos((2 * n + 1) * k * math.pi / 16)
    x = [s - 512 for s in samples]
    return [sum(basis(v, m) * basis(u, n) * x[8 * m + n] for m in range(8) for n in range(8))
            for v in range(8) for u in range(8)]


def check_dct_accuracy():
    generator = random.Random(1)
    inputs = [[generator.randrange(1024) for i in range(64)] for b in range(200)]
    inputs += [[0] * 64, [1023] * 64, [512] * 64]
    inputs += [[1023 if (i // 8 + i % 8) % 2 else 0 for i in range(64)]]
    worst = 0
    for samples in inputs:
        integer = model.transform_block(samples)
        for a, b in zip(integer, float_dct(samples)):
            worst = max(worst, abs(a - b))
    assert worst <= 2, "integer DCT is %.2f away from the exact DCT" % worst
    return "worst error %.2f" % worst


def check_dct_range():
    # Drive each coefficient to its extreme with the signs of its basis function
    worst_row = 0
    worst_coefficient = 0
    for v in range(8):
        for u in range(8):
            for polarity in (1, -1):
                samples = []
                for m in range(8):
                    for n in range(8):
                        positive = polarity * model.DCT_MATRIX[v][m] * model.DCT_MATRIX[u][n] >= 0
                        samples.append(1023 if positive else 0)
                rows = model.row_results(samples)
                worst_row = max([worst_row] + [abs(r) for row in rows for r in row])
                assert all(-5792 <= r <= 5791 for row in rows for r in row)
                coefficients = model.transform_block(samples)
                worst_coefficient = max(worst_coefficient, abs(coefficients[8 * v + u]))
                assert all(-4095 <= f <= 4095 for f in coefficients)
    return "largest row result %d, largest coefficient %d" % (worst_row, worst_coefficient)


# Activity range

ACTIVITY_PATTERN = ["10000010", "10100111", "00111101", "10001100", "10101010", "01100100", "00011111", "01110111"]


def activity_bound():
    # Bound the AC magnitudes of a block by Cauchy-Schwarz on the exact transform plus the rounding of both stages
    scaled = [[a / 4096 for a in row] for row in model.DCT_MATRIX]
    gram = [[sum(scaled[k][i] * scaled[k][j] for k in range(8)) for j in range(8)] for i in range(8)]
    # Diagonalize the symmetric Gram matrix by Jacobi rotations; its largest eigenvalue is sigma squared
    matrix = [row[:] for row in gram]
    for sweep in range(50):
        for p in range(8):
            for q in range(p + 1, 8):
                if abs(matrix[p][q]) < 1e-18:
                    continue
                theta = 0.5 * math.atan2(2 * matrix[p][q], matrix[q][q] - matrix[p][p])
                c = math.cos(theta)
                t = math.sin(theta)
                for k in range(8):
                    kp = matrix[k][p]
                    kq = matrix[k][q]
                    matrix[k][p] = c * kp - t * kq
                    matrix[k][q] = t * kp + c * kq
                for k in range(8):
                    pk = matrix[p][k]
                    qk = matrix[q][k]
                    matrix[p][k] = c * pk - t * qk
                    matrix[q][k] = t * pk + c * qk
    assert max(abs(matrix[i][j]) for i in range(8) for j in range(8) if i != j) < 1e-12, "Jacobi did not converge"
    largest = max(matrix[i][i] for i in range(8))
    assert all(sum(row) == 0 for row in model.DCT_MATRIX[1:]), "a row of A but the first does not sum to zero"
    rounding = 0.5 + max(sum(abs(a) for a in row) for row in model.DCT_MATRIX) * 0.5 / 16384
    block = math.sqrt(63) * largest * 8 * 511.5 + 63 * rounding
    return 8 * block, math.sqrt(largest)


def activity_fits(width):
    bound, sigma = activity_bound()
    assert bound < 1 << width, "ACT may reach %.0f, above %d bits" % (bound, width)
    return bound, sigma


def check_activity_range():
    # Bound ACT, see the bound reject 17 bits, and measure the largest activity found
    bound, sigma = activity_fits(18)
    try:
        activity_fits(17)
    except AssertionError as error:
        seen = str(error)
    else:
        raise AssertionError("the bound passed 17 bits")
    block = [1023 if bit == "1" else 0 for row in ACTIVITY_PATTERN for bit in row]
    samples = [block[8 * (r % 8) + c % 8] for r in range(16) for c in range(16)]
    samples += [block[8 * (r % 8) + c] for plane in range(2) for r in range(16) for c in range(8)]
    blocks = [model.transform_block(b) for b in model.macroblock_blocks(samples)]
    activity, _ = model.analyze(blocks, [[[0] * 16 for c in range(2)]], 1)
    assert activity == 247536, "the pattern's activity is %d, not 247,536" % activity
    assert activity < bound and activity >= 1 << 17
    return "sigma %.6f, ACT at most %.0f, pattern %d; 17 bits rejected (%s)" % (sigma, bound, activity, seen)


# Tables

def check_zigzag():
    assert sorted(tables.ZIGZAG) == list(range(64)), "zigzag order is not a permutation"
    order = []
    for diagonal in range(15):
        cells = [(v, diagonal - v) for v in range(8) if 0 <= diagonal - v < 8]
        if diagonal % 2 == 0:
            cells.reverse()
        order += [8 * v + u for v, u in cells]
    assert tables.ZIGZAG == order, "zigzag order differs from the usual scan"


def check_quantizer_table():
    table = tables.quantizer_table()
    factors = [[[model.table_factor(table, s, c, z) for z in range(64)] for c in range(2)] for s in range(8)]
    assert all(f >= 1 for s in factors for c in s for f in c), "a factor is 0"
    for c in range(2):
        for z in range(64):
            column = [factors[s][c][z] for s in range(8)]
            assert column == sorted(column, reverse=True), "factors grow with the scale"
    finest = sum(f == 255 for c in factors[0] for f in c)
    assert finest > 64, "scale 0 saturates at only %d of 128 positions" % finest
    return "%d of 128 factors of scale 0 are 255" % finest


def check_code_table():
    table = tables.code_table()
    codes = []
    kraft = 0
    for entry in range(tables.USED_ENTRIES):
        code, length = model.code_entry(table, entry)
        assert 1 <= length <= tables.length_limit(entry), "entry %d has length %d" % (entry, length)
        assert table[entry] & ~((0x1F << 27) | ((1 << length) - 1)) == 0, "entry %d has bits above its code" % entry
        codes.append(format(code, "0%db" % length))
        kraft += 2.0 ** -length
    assert kraft <= 1.0 + 1e-12, "Kraft sum %.6f" % kraft
    codes.sort()
    for a, b in zip(codes, codes[1:]):
        assert not b.startswith(a), "code %s is a prefix of %s" % (a, b)
    assert all(w == 0 for w in table[tables.USED_ENTRIES:])
    longest_dc = max(model.code_entry(table, tables.ENTRY_DC + s)[1] + s for s in range(15))
    escape = model.code_entry(table, tables.ENTRY_ESCAPE)[1] + 20
    assert longest_dc <= 32 and escape <= 32
    return "Kraft sum %.6f, longest DC codeword %d bits, escape %d bits" % (kraft, longest_dc, escape)


# Rate control

def check_scale_tests():
    generator = random.Random(2)
    for trial_scales, indices in model.TRIAL_INDICES.items():
        for i in range(2000):
            sums = sorted((generator.randrange(1, 200000) for t in indices), reverse=True)
            budget = generator.randrange(0, 250000)
            for t, index in enumerate(indices):
                assert model.scale_passes(index, indices, sums, budget) == (sums[t] <= budget)
            base = model.base_scale(indices, sums, budget)
            passes = [model.scale_passes(s, indices, sums, budget) for s in range(8)]
            assert base == (passes.index(True) if any(passes) else 7)
            assert all(passes[base:]) or base == 7, "a coarser scale fails where a finer one passes"


def check_window_share():
    # Give every window of sixteen its share by count, and the last window all that is left
    for frame_mbs in range(1, 8161):
        windows = (frame_mbs + 15) // 16
        for k in range(windows):
            left_mbs = frame_mbs - 16 * k
            inverse = model.window_inverse(frame_mbs, k)
            if left_mbs <= 16:
                assert inverse == 1 << 24, "window %d of %d macroblocks does not get all bits left" % (k, frame_mbs)
            else:
                assert inverse * left_mbs <= (16 << 24) < (inverse + 1) * left_mbs, \
                    "window %d of %d macroblocks: inverse %d" % (k, frame_mbs, inverse)
    assert model.window_inverse(16, 1) == 1 << 24, "an empty closing window has no share"
    return "inverse of 8,160 macroblocks %d" % model.window_inverse(8160, 0)


def spec_budget(left, frame_mbs, window):
    left_mbs = frame_mbs - 16 * window
    share = (left * ((1 << 24) * min(16, left_mbs) // left_mbs)) >> 24
    return share - (share >> 4)


def check_window_budget():
    # Hold every window, the frame's last one included, to 15/16 of its share
    generator = random.Random(4)
    largest_left = 64 * 0xFFFFFF - 64
    for frame_mbs in range(1, 8161):
        windows = (frame_mbs + 15) // 16
        for k in sorted({0, max(0, windows - 2), windows - 1}):
            for left in (0, 3, 16, 1000, generator.randrange(largest_left + 1), largest_left):
                budget = model.window_budget(left, frame_mbs, k)
                expected = spec_budget(left, frame_mbs, k)
                assert budget == expected, "window %d of %d macroblocks, %d bits left: budget %d, not %d" % (
                    k, frame_mbs, left, budget, expected)

    # Check the budgets the encoder used in the rate-controlled cases
    last_windows = 0
    for name in ("sustained", "rate", "framing"):
        encoder, _ = run_case(name)
        for report in encoder.reports:
            for k, window in enumerate(report["windows"]):
                expected = spec_budget(window["left"], report["frame_mbs"], k)
                assert window["budget"] == expected, "%s frame %d window %d: budget %d, not %d" % (
                    name, report["number"], k, window["budget"], expected)
                last_windows += report["frame_mbs"] - 16 * k <= 16
    return "%d last windows in the cases" % last_windows


def check_estimate_lengths():
    lengths = [model.estimate_length(level) for level in range(4096)]
    assert lengths[0] == 0 and lengths[1] == 3 and lengths[12] == 9, "lengths of levels 0, 1 and 12"
    assert set(lengths[13:]) == {24}, "a level above 12 is not an escape of 24 bits"
    largest = 35 + 512 * max(lengths)
    assert largest < 1 << 16, "EST needs more than 16 bits"
    return "largest EST %d" % largest


# Bitstream decoding

class BitReader:
    def __init__(self, words):
        self.bits = "".join(format(word, "064b") for word in words)
        self.size = len(self.bits)
        self.position = 0

    def read(self, count):
        assert self.position + count <= self.size, "read past the end of the frame"
        self.position += count
        return int(self.bits[self.position - count:self.position] or "0", 2)


def decode_entry(reader, decode_map):
    code = 0
    for length in range(1, 28):
        code = (code << 1) | reader.read(1)
        if (length, code) in decode_map:
            return decode_map[(length, code)]
    raise AssertionError("no code-table entry matches at bit %d" % reader.position)


def decode_macroblock(reader, decode_map):
    scale = reader.read(3)
    predictors = [0, 0, 0]
    blocks = []
    for block in range(8):
        levels = [0] * 64
        entry = decode_entry(reader, decode_map)
        assert tables.ENTRY_DC <= entry < tables.ENTRY_EOB, "block does not start with a DC code"
        size = entry - tables.ENTRY_DC
        extra = reader.read(size)
        difference = extra if size == 0 or extra >> (size - 1) else extra - (1 << size) + 1
        component = model.BLOCK_COMPONENT[block]
        levels[0] = predictors[component] + difference
        predictors[component] = levels[0]
        position = 1
        while position < 64:
            entry = decode_entry(reader, decode_map)
            if entry == tables.ENTRY_EOB:
                break
            if entry == tables.ENTRY_ESCAPE:
                run = reader.read(6)
                sign = reader.read(1)
                magnitude = reader.read(13)
            else:
                assert entry < tables.ENTRY_DC, "unexpected entry %d" % entry
                run, magnitude = divmod(entry, tables.RUN_LEVEL_LEVELS)
                magnitude += 1
                sign = reader.read(1)
            position += run
            assert position < 64, "run passes position 63"
            levels[position] = -magnitude if sign else magnitude
            position += 1
        blocks.append(levels)
    return scale, blocks


def read_hex(path):
    with open(path) as f:
        tokens = [t for line in f for t in line.split("//")[0].split()]
    return [int(t, 16) for t in tokens]


def run_case(name):
    directory = os.path.join(CASES, name)
    setup = read_hex(os.path.join(directory, "setup.hex"))
    mid = read_hex(os.path.join(directory, "mid.hex"))
    pixels = read_hex(os.path.join(directory, "pixels.hex"))
    expect = read_hex(os.path.join(directory, "expect.hex"))
    assert len(setup) == 1 + 2 * setup[0] and len(mid) == 1 + 2 * mid[0]
    assert len(pixels) == 1 + pixels[0] and len(expect) == 1 + expect[0]

    encoder = model.Encoder()
    for i in range(setup[0]):
        encoder.write(setup[1 + 2 * i], setup[2 + 2 * i])
    for i, beat in enumerate(pixels[1:]):
        encoder.push((beat >> 33) & 1, (beat >> 32) & 1, beat & 0xFFFFFFFF)
        if i == 0:
            for j in range(mid[0]):
                encoder.write(mid[1 + 2 * j], mid[2 + 2 * j])
    encoder.finish()
    return encoder, expect[1:]


def check_dropped(report, reader):
    # Keep the codewords that fit, drop the first that does not and all after it
    capacity = reader.size - 64
    expected = []
    used = 0
    for event in report["events"]:
        for _, value, length in event["codewords"]:
            if used + length > capacity:
                break
            expected.append(format(value, "0%db" % length) if length else "")
            used += length
        else:
            continue
        break
    assert used <= capacity
    kept = "".join(expected)
    assert reader.bits[64:64 + len(kept)] == kept, "kept codewords differ"
    assert reader.bits[64 + len(kept):] == "0" * (capacity - len(kept)), "dropped codewords were sent"


def check_decode(name):
    encoder, expect = run_case(name)
    assert [(w >> 64, w & ((1 << 64) - 1)) for w in expect] == encoder.output, "model differs from expect.hex"

    decode_map = {}
    for entry in range(tables.USED_ENTRIES):
        code, length = model.code_entry(encoder.ctable, entry)
        decode_map[(length, code)] = entry

    start = 0
    decoded = 0
    for report in encoder.reports:
        words = expect[start:start + report["frame_words"]]
        start += report["frame_words"]
        assert [w >> 64 for w in words] == [0] * (len(words) - 1) + [1], "bs_tlast is not on the last word"
        reader = BitReader([w & ((1 << 64) - 1) for w in words])
        assert reader.read(32) == model.HEADER_MAGIC
        assert reader.read(32) == (report["frame_mbs"] << 16) | report["number"]
        if report["overrun"]:
            check_dropped(report, reader)
            continue
        scales = [s for w in report["windows"] for s in w["scales"]]
        for m, event in enumerate(report["events"]):
            scale, blocks = decode_macroblock(reader, decode_map)
            assert scale == scales[m], "frame %d macroblock %d: scale" % (report["number"], m)
            assert blocks == event["sent_levels"], "frame %d macroblock %d: levels" % (report["number"], m)
            decoded += 1
        assert reader.position == report["kept_bits"]
        assert reader.read(reader.size - reader.position) == 0, "padding is not zero"
    assert start == len(expect)
    info = read_hex(os.path.join(CASES, name, "info.hex"))
    assert info == [len(encoder.reports), sum(r["macroblocks"] for r in encoder.reports),
                    sum(len(r["windows"]) for r in encoder.reports), encoder.reports[0]["frame_words"],
                    encoder.status()], "info.hex differs from the model"
    return "%d macroblocks decoded" % decoded


# Frame-size guarantee

def spec_sent(codewords, spare, eob_length):
    # Apply the spare-bit table to one macroblock's codewords, as the specification states it
    sent = []
    ended = False
    for i, (kind, value, length) in enumerate(codewords):
        block_last = kind in ("ac", "escape") and (i + 1 == len(codewords) or codewords[i + 1][0] == "dc")
        if kind == "scale" or kind == "eob":
            sent.append(length)
        elif kind == "dc":
            ended = False
            spare += 32 - length
            sent.append(length)
        elif not ended and length <= spare + (eob_length if block_last else 0):
            spare += (eob_length if block_last else 0) - length
            sent.append(length)
        else:
            ended = True
            if block_last:
                sent.append(eob_length)
    return sent, spare


def guarantee_holds(encoder, rate_controlled_only=True):
    # Recompute every frame's sent codewords from the spare-bit table and see it complete
    eob_length = model.code_entry(encoder.ctable, tables.ENTRY_EOB)[1]
    ended = 0
    for report in encoder.reports:
        spare = 64 * report["frame_words"] - 64 - report["frame_mbs"] * (3 + 8 * (32 + eob_length))
        fits = spare >= 0
        for m, event in enumerate(report["events"]):
            expected, spare = spec_sent(event["quantized_codewords"], spare, eob_length)
            lengths = [length for _, _, length in event["codewords"]]
            assert lengths == expected, "frame %d macroblock %d: sent codewords differ from the rule" % (
                report["number"], m)
        if fits and not (rate_controlled_only and report["fixed"]):
            assert not report["overrun"], "frame %d of %d words overran" % (report["number"], report["frame_words"])
            assert report["kept_bits"] == report["coded_bits"], "frame %d lost codewords" % report["number"]
        if report["left_out"]:
            assert encoder.status() & model.STATUS_SHORTENED or encoder.reports[-1] is not report, \
                "frame %d left codewords out but SHORTENED is clear" % report["number"]
        ended += report["ended_blocks"]
    return ended


def underestimated_frame(guard_class):
    # Code flat windows and a last window of sparse noise that the analyzer underestimates twofold
    sys.path.insert(0, os.path.join(HERE, "..", "tests"))
    from content import flat_then_noise_macroblocks
    encoder = model.Encoder()
    encoder.guard_class = guard_class
    for address, data in ([(model.QTABLE_BASE + 4 * a, w) for a, w in enumerate(tables.quantizer_table())] +
                          [(model.CTABLE_BASE + 4 * a, w) for a, w in enumerate(tables.code_table())]):
        encoder.write(address, data)
    encoder.write(model.REG_FRAME_MBS, 40)
    encoder.write(model.REG_FRAME_WORDS, (400 * 40 + 63) // 64 + 1)
    encoder.write(model.REG_CTRL, model.CTRL_ENABLE)
    for m, samples in enumerate(flat_then_noise_macroblocks(40, 8, seed=5)):
        for b in range(256):
            encoder.push(1 if m == 0 and b == 0 else 0, 1 if b == 255 else 0,
                         (samples[2 * b + 1] << 16) | samples[2 * b])
    encoder.finish()
    return encoder


class UnguardedFrame(model.FrameGuard):
    def macroblock(self, codewords, block_levels):
        return codewords, block_levels


def check_guarantee():
    # Check the rule on the cases and on an underestimated last window, and see the check reject the same
    # window coded without the reserve
    ended = 0
    for name in ("smoke", "sustained", "virus", "rate", "framing", "corner_single", "corner_activity", "corner_fill"):
        ended += guarantee_holds(run_case(name)[0])
    encoder = underestimated_frame(model.FrameGuard)
    frame_ended = guarantee_holds(encoder)
    assert frame_ended > 0, "the underestimated frame ended no block early"
    check_decoded_frame(encoder)
    try:
        guarantee_holds(underestimated_frame(UnguardedFrame))
    except AssertionError as error:
        seen = str(error)
    else:
        raise AssertionError("the check passed a frame coded without the reserve")
    return "%d blocks ended early in the cases, %d in the underestimated frame; unguarded frame rejected (%s)" % (
        ended, frame_ended, seen)


def spare_range(frame_mbs_max, frame_words_max, eob_max, dc_max=32):
    # Take SPARE's extremes from the field limits, as the specification derives them
    highest = 64 * frame_words_max - 64
    lowest = 64 * 2 - 64 - frame_mbs_max * (3 + 8 * (dc_max + eob_max))
    return lowest, highest


def signed_fits(value, width):
    return -(1 << (width - 1)) <= value < 1 << (width - 1)


def check_spare_range():
    # Check the stated range and widths, and see the check reject a 30-bit counter
    lowest, highest = spare_range(65535, (1 << 24) - 1, 27)
    assert (lowest, highest) == (-31129061, 1073741696), "SPARE ranges from %d to %d" % (lowest, highest)
    width = next(w for w in range(2, 64) if signed_fits(lowest, w) and signed_fits(highest, w))
    assert width == 31 and width <= 33, "SPARE needs %d bits" % width
    assert 65535 * (259 + 8 * 31) < 1 << 25, "the frame's reserve passes 25 bits"
    try:
        assert signed_fits(lowest, 30) and signed_fits(highest, 30), "a 30-bit SPARE wraps at %d" % highest
    except AssertionError as error:
        seen = str(error)
    else:
        raise AssertionError("the range check passed a 30-bit counter")
    return "SPARE from %d to %d, %d bits; 30 bits rejected (%s)" % (lowest, highest, width, seen)


def block_codewords_of(dc, ac, eob):
    return [("dc", 0, dc)] + [("ac", 0, length) for length in ac] + ([("eob", 0, eob)] if eob else [])


def check_early_end_example():
    # Work the specification's 16-macroblock example: busy content first in a frame that fits
    busy = [("scale", 0, 3)] + [c for b in range(8) for c in block_codewords_of(6, [8] * 15, 4)]
    flat = [("scale", 0, 3)] + [c for b in range(8) for c in block_codewords_of(6, [], 4)]
    assert sum(c[2] for c in busy) == 1043 and sum(c[2] for c in flat) == 83
    assert 4 * 1043 + 12 * 83 == 5168
    spare = 64 * 110 - 64 - 16 * 291
    assert spare == 2320
    trace = []
    sent = 0
    for codewords in [busy] * 4 + [flat] * 12:
        lengths, spare = spec_sent(codewords, spare, 4)
        trace.append(spare)
        sent += sum(lengths)
    assert trace[:3] == [1568, 816, 64], "SPARE after the first busy macroblocks is %s" % trace[:3]
    kept_ac = sum(spec_sent(busy, 64, 4)[0]) - 3 - 8 * 10
    assert kept_ac == 272, "the fourth macroblock keeps %d AC bits" % kept_ac
    padding = 64 * 110 - 64 - sent
    assert padding == 2496, "padding %d" % padding

    # See a DC entry of N = 20 take a frame at its minimum one bit below zero
    _, low = spec_sent([("scale", 0, 3)] + block_codewords_of(33, [], 4), 0, 4)
    assert low == -1, "a 33-bit DC codeword leaves SPARE at %d" % low
    return "SPARE %s after the busy macroblocks, 272 AC bits kept, %d bits of padding; a 33-bit DC codeword leaves %d" % (
        trace[:3], padding, low)


def check_decoded_frame(encoder):
    decode_map = {}
    for entry in range(tables.USED_ENTRIES):
        code, length = model.code_entry(encoder.ctable, entry)
        decode_map[(length, code)] = entry
    words = [word for _, word in encoder.output]
    report = encoder.reports[0]
    reader = BitReader(words)
    reader.read(64)
    for m, event in enumerate(report["events"]):
        scale, blocks = decode_macroblock(reader, decode_map)
        assert blocks == event["sent_levels"], "underestimated frame macroblock %d: levels" % m
    assert reader.position == report["kept_bits"] <= 64 * report["frame_words"]


def check_virus_levels():
    encoder, _ = run_case("virus")
    for report in encoder.reports:
        for event in report["events"]:
            assert all(all(levels) for levels in event["levels"]), "a virus level is zero"
            assert sum(event["kinds"].values()) == 513


CHECKS = [
    ("DCT matrix against its formula", check_dct_matrix),
    ("integer DCT against the exact DCT", check_dct_accuracy),
    ("DCT ranges at extreme inputs", check_dct_range),
    ("activity range", check_activity_range),
    ("zigzag order", check_zigzag),
    ("quantizer table", check_quantizer_table),
    ("code table", check_code_table),
    ("scale tests at trial indices", check_scale_tests),
    ("window share by macroblocks left", check_window_share),
    ("window budget margins", check_window_budget),
    ("analyzer length model", check_estimate_lengths),
    ("smoke bitstream decodes to its levels", lambda: check_decode("smoke")),
    ("framing bitstream decodes to its levels", lambda: check_decode("framing")),
    ("sustained bitstream decodes to its levels", lambda: check_decode("sustained")),
    ("virus bitstream decodes to its levels", lambda: check_decode("virus")),
    ("rate bitstream decodes where not overrun", lambda: check_decode("rate")),
    ("corner_fill bitstream keeps what fits", lambda: check_decode("corner_fill")),
    ("virus levels are all nonzero", check_virus_levels),
    ("frame-size guarantee", check_guarantee),
    ("range of the spare bits", check_spare_range),
    ("blocks ended early in a frame that fits", check_early_end_example),
]


def main():
    failures = 0
    for title, check in CHECKS:
        try:
            detail = check()
            print("PASS %s%s" % (title, ": " + detail if detail else ""), flush=True)
        except AssertionError as error:
            failures += 1
            print("FAIL %s: %s" % (title, error), flush=True)
    print("%d of %d checks failed" % (failures, len(CHECKS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
