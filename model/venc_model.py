# VENC reference model

from tables import ZIGZAG, ENTRY_DC, ENTRY_EOB, ENTRY_ESCAPE, RUN_LEVEL_RUNS, RUN_LEVEL_LEVELS

DCT_MATRIX = [
    [1448, 1448, 1448, 1448, 1448, 1448, 1448, 1448],
    [2009, 1703, 1138, 400, -400, -1138, -1703, -2009],
    [1892, 784, -784, -1892, -1892, -784, 784, 1892],
    [1703, -400, -2009, -1138, 1138, 2009, 400, -1703],
    [1448, -1448, -1448, 1448, 1448, -1448, -1448, 1448],
    [1138, -2009, 400, 1703, -1703, -400, 2009, -1138],
    [784, -1892, 1892, -784, -784, 1892, -1892, 784],
    [400, -1138, 1703, -2009, 2009, -1703, 1138, -400],
]

TRIAL_INDICES = {1: [3], 2: [1, 4], 3: [1, 3, 5]}

HEADER_MAGIC = 0x56433031
FILL_SAMPLE = 512
WINDOW_MBS = 16

REG_CTRL = 0x000
REG_FRAME_MBS = 0x004
REG_FRAME_WORDS = 0x008
REG_STATUS = 0x00C
REG_FRAME_COUNT = 0x010
REG_ID = 0x014
REG_PARAMS = 0x018
QTABLE_BASE = 0x400
CTABLE_BASE = 0x800

CTRL_ENABLE = 0x01
CTRL_STRESS = 0x02
CTRL_FIXED = 0x04
STATUS_OVERRUN = 0x2
STATUS_FRAMING = 0x4
STATUS_SHORTENED = 0x8
STATUS_FIFO_FULL = 0x10
STATUS_INPUT_HELD = 0x20


# Transform

def transform_block(samples):
    rows = []
    for m in range(8):
        x = [s - 512 for s in samples[8 * m:8 * m + 8]]
        rows.append([(sum(a * b for a, b in zip(DCT_MATRIX[k], x)) + 512) >> 10 for k in range(8)])
    coefficients = [0] * 64
    for u in range(8):
        column = [rows[m][u] for m in range(8)]
        for v in range(8):
            coefficients[8 * v + u] = (sum(a * b for a, b in zip(DCT_MATRIX[v], column)) + 8192) >> 14
    return coefficients


def row_results(samples):
    return [[(sum(a * (s - 512) for a, s in zip(DCT_MATRIX[k], samples[8 * m:8 * m + 8])) + 512) >> 10
             for k in range(8)] for m in range(8)]


# Macroblock layout

def macroblock_blocks(samples):
    luma = samples[0:256]
    cb = samples[256:384]
    cr = samples[384:512]
    blocks = []
    for row0, col0 in ((0, 0), (0, 8), (8, 0), (8, 8)):
        blocks.append([luma[16 * (row0 + r) + col0 + c] for r in range(8) for c in range(8)])
    for plane in (cb, cr):
        blocks.append(plane[0:64])
        blocks.append(plane[64:128])
    return blocks


BLOCK_CLASS = [0, 0, 0, 0, 1, 1, 1, 1]
BLOCK_COMPONENT = [0, 0, 0, 0, 1, 1, 2, 2]


# Quantizer

def table_factor(qtable, scale, component_class, position):
    word = qtable[32 * scale + 16 * component_class + position // 4]
    return (word >> (8 * (position % 4))) & 0xFF


def quantize(coefficients, qtable, scale, component_class):
    levels = []
    for position in range(64):
        f = coefficients[ZIGZAG[position]]
        r = table_factor(qtable, scale, component_class, position)
        magnitude = (abs(f) * r + 128) >> 8
        levels.append(-magnitude if f < 0 else magnitude)
    return levels


# First pass

def estimate_length(level):
    if level == 0:
        return 0
    if level > RUN_LEVEL_LEVELS:
        return 24
    return 2 * level.bit_length() + 1


def analyze(block_coefficients, analyzer_copy, trials):
    activity = 0
    for coefficients in block_coefficients:
        activity += sum(abs(f) for f in coefficients[1:])
    estimates = []
    for t in range(trials):
        total = 35
        for block, coefficients in enumerate(block_coefficients):
            component_class = BLOCK_CLASS[block]
            for position in range(64):
                r = analyzer_copy[t][component_class][position // 4]
                total += estimate_length((abs(coefficients[ZIGZAG[position]]) * r + 128) >> 8)
        estimates.append(total)
    return activity, estimates


# Rate control

def scale_passes(scale, trial_indices, sums, budget):
    first = trial_indices[0]
    last = trial_indices[-1]
    if scale <= first:
        return (2 + first - scale) * sums[0] <= 2 * budget
    if scale >= last:
        return 4 * sums[-1] <= (4 + scale - last) * budget
    for i in range(len(trial_indices) - 1):
        low = trial_indices[i]
        high = trial_indices[i + 1]
        if low <= scale <= high:
            return (high - scale) * sums[i] + (scale - low) * sums[i + 1] <= (high - low) * budget
    raise AssertionError("scale outside the trial ranges")


def window_inverse(frame_mbs, window):
    left_mbs = max(1, frame_mbs - WINDOW_MBS * window)
    return (1 << 24) * min(WINDOW_MBS, left_mbs) // left_mbs


MARGIN_SHIFT = 4
LAST_MARGIN_SHIFT = 4


def window_budget(left, frame_mbs, window):
    # Keep a sixteenth of the share back. The frame-size guarantee covers the last window's estimate error.
    share = (left * window_inverse(frame_mbs, window)) >> 24
    margin_shift = LAST_MARGIN_SHIFT if frame_mbs - WINDOW_MBS * window <= WINDOW_MBS else MARGIN_SHIFT
    return share - (share >> margin_shift)


def base_scale(trial_indices, sums, budget):
    for scale in range(8):
        if scale_passes(scale, trial_indices, sums, budget):
            return scale
    return 7


def macroblock_adjustment(count, activity, activity_sum):
    if activity_sum == 0:
        return 0
    if count * activity >= 2 * activity_sum:
        return 1
    if 2 * count * activity < activity_sum:
        return -1
    return 0


# Variable-length coding

def code_entry(ctable, entry):
    word = ctable[entry]
    length = word >> 27
    return word & ((1 << length) - 1), length


def block_codewords(levels, predictor, ctable):
    codewords = []

    # Code the DC difference
    difference = levels[0] - predictor
    size = abs(difference).bit_length()
    code, length = code_entry(ctable, ENTRY_DC + size)
    extra = difference if difference >= 0 else difference + (1 << size) - 1
    codewords.append(("dc", (code << size) | extra, length + size))

    # Code the AC events
    run = 0
    for position in range(1, 64):
        v = levels[position]
        if v == 0:
            run += 1
            continue
        sign = 1 if v < 0 else 0
        magnitude = abs(v)
        if run < RUN_LEVEL_RUNS and magnitude <= RUN_LEVEL_LEVELS:
            code, length = code_entry(ctable, RUN_LEVEL_LEVELS * run + magnitude - 1)
            codewords.append(("ac", (code << 1) | sign, length + 1))
        else:
            code, length = code_entry(ctable, ENTRY_ESCAPE)
            payload = (run << 14) | (sign << 13) | magnitude
            codewords.append(("escape", (code << 20) | payload, length + 20))
        run = 0

    # End the block unless position 63 is coded
    if levels[63] == 0:
        code, length = code_entry(ctable, ENTRY_EOB)
        codewords.append(("eob", code, length))
    return codewords


def macroblock_codewords(block_levels, scale, ctable):
    codewords = [("scale", scale, 3)]
    predictors = [0, 0, 0]
    for block, levels in enumerate(block_levels):
        component = BLOCK_COMPONENT[block]
        codewords.extend(block_codewords(levels, predictors[component], ctable))
        predictors[component] = levels[0]
    return codewords


# Frame-size guarantee

GUARANTEE_DC_BITS = 32


class FrameGuard:
    def __init__(self, frame_words, frame_mbs, eob):
        self.eob_code, self.eob_length = eob
        self.block_reserve = GUARANTEE_DC_BITS + self.eob_length
        self.spare = 64 * frame_words - 64 - frame_mbs * (3 + 8 * self.block_reserve)
        self.ended_blocks = 0
        self.left_out = 0
        self.lowest = self.spare
        self.margins = []

    def macroblock(self, codewords, block_levels):
        # Send what fits beside the reserve, ending a block at its first AC codeword that does not
        sent = []
        sent_levels = []
        block = -1
        ended = False
        kept = 0
        for i, (kind, value, length) in enumerate(codewords):
            if kind == "scale" or kind == "eob":
                sent.append((kind, value, length))
            elif kind == "dc":
                if block >= 0:
                    sent_levels.append(self._cut(block_levels[block], kept))
                block += 1
                ended = False
                kept = 0
                self.spare += GUARANTEE_DC_BITS - length
                self.lowest = min(self.lowest, self.spare)
                sent.append((kind, value, length))
            else:
                block_last = i + 1 == len(codewords) or codewords[i + 1][0] == "dc"
                room = self.spare + self.eob_length if block_last else self.spare
                if not ended:
                    self.margins.append((block_last, room - length))
                if not ended and length <= room:
                    self.spare = room - length
                    kept += 1
                    sent.append((kind, value, length))
                    continue
                if not ended:
                    self.ended_blocks += 1
                ended = True
                self.left_out += 1
                if block_last:
                    sent.append(("eob", self.eob_code, self.eob_length))
        sent_levels.append(self._cut(block_levels[block], kept))
        return sent, sent_levels

    @staticmethod
    def _cut(levels, kept):
        # Keep the DC level and the first kept AC levels, as a decoder reads them
        result = list(levels)
        count = 0
        for position in range(1, 64):
            if result[position]:
                count += 1
                if count > kept:
                    result[position] = 0
        return result


# Packer

class FramePacker:
    def __init__(self, frame_words):
        self.capacity = 64 * frame_words
        self.frame_words = frame_words
        self.full_words = []
        self.value = 0
        self.value_bits = 0
        self.bits = 0
        self.dropping = False

    def add(self, value, length):
        assert 0 <= length <= 32 and 0 <= value < (1 << max(length, 1))
        if self.dropping or self.bits + length > self.capacity:
            self.dropping = True
            return False
        self.value = (self.value << length) | value
        self.value_bits += length
        self.bits += length
        if self.value_bits >= 64:
            self.value_bits -= 64
            self.full_words.append(self.value >> self.value_bits)
            self.value &= (1 << self.value_bits) - 1
        return True

    def words(self):
        words = list(self.full_words)
        if self.value_bits:
            words.append(self.value << (64 - self.value_bits))
        return words + [0] * (self.frame_words - len(words))


# Channel

class Frame:
    def __init__(self, number, frame_mbs, frame_words, fixed, fixed_scale):
        self.number = number
        self.frame_mbs = frame_mbs
        self.frame_words = frame_words
        self.fixed = fixed
        self.fixed_scale = fixed_scale
        self.macroblocks = []
        self.closed_early = False


class Encoder:
    guard_class = FrameGuard

    def __init__(self, trial_scales=1):
        self.trial_indices = TRIAL_INDICES[trial_scales]
        self.trial_scales = trial_scales
        self.ctrl = 0
        self.frame_mbs = 0
        self.frame_words = 0
        self.overrun = False
        self.framing = False
        self.shortened = False

        # FIFO_FULL follows bs_tready and INPUT_HELD follows pix_tready, which a model without port timing never
        # sees, so both stay clear
        self.fifo_full = False
        self.input_held = False
        self.qtable = [0] * 256
        self.ctable = [0] * 256
        self.analyzer_copy = [[[0] * 16 for c in range(2)] for t in range(trial_scales)]
        self.output = []
        self.reports = []
        self.frame_count = 0
        self.synced = False
        self.frame = None
        self.beat = 0
        self.discarding = False
        self.samples = None
        self.discarded_beats = 0
        self.fill_beats = 0

    # Host writes

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.ctrl = data & 0x77
        elif address == REG_FRAME_MBS:
            self.frame_mbs = data & 0xFFFF
        elif address == REG_FRAME_WORDS:
            self.frame_words = data & 0xFFFFFF
        elif address == REG_STATUS:
            if data & STATUS_OVERRUN:
                self.overrun = False
            if data & STATUS_FRAMING:
                self.framing = False
            if data & STATUS_SHORTENED:
                self.shortened = False
            if data & STATUS_FIFO_FULL:
                self.fifo_full = False
            if data & STATUS_INPUT_HELD:
                self.input_held = False
        elif address in (REG_FRAME_COUNT, REG_ID, REG_PARAMS):
            pass
        elif QTABLE_BASE <= address < QTABLE_BASE + 0x400:
            index = (address - QTABLE_BASE) >> 2
            self.qtable[index] = data
            for t, trial in enumerate(self.trial_indices):
                if index >> 5 == trial:
                    self.analyzer_copy[t][(index >> 4) & 1][index & 15] = data & 0xFF
        elif CTABLE_BASE <= address < CTABLE_BASE + 0x400:
            self.ctable[(address - CTABLE_BASE) >> 2] = data
        else:
            raise ValueError("write to unmapped address 0x%03x" % address)

    def status(self):
        return ((STATUS_OVERRUN if self.overrun else 0) | (STATUS_FRAMING if self.framing else 0)
                | (STATUS_SHORTENED if self.shortened else 0) | (STATUS_FIFO_FULL if self.fifo_full else 0)
                | (STATUS_INPUT_HELD if self.input_held else 0))

    # Pixel input

    def push(self, tuser, tlast, data):
        samples = (data & 0x3FF, (data >> 16) & 0x3FF)

        # Start a new frame on pix_tuser, closing the one in progress
        if tuser:
            if self.frame is not None:
                self.framing = True
                if self.beat > 0:
                    self._fill_macroblock()
                if self.frame is not None:
                    self._close_frame(early=True)
            self.discarding = False
            self.synced = True
            self._start_frame()
        elif not self.synced:
            self.discarded_beats += 1
            return
        elif self.discarding:
            self.discarded_beats += 1
            if tlast:
                self.discarding = False
            return
        elif self.frame is None:
            self.framing = True
            self._start_frame()

        # Store the beat and end the macroblock where due
        self.samples[2 * self.beat] = samples[0]
        self.samples[2 * self.beat + 1] = samples[1]
        if self.beat == 255:
            if not tlast:
                self.framing = True
                self.discarding = True
            self._end_macroblock()
        elif tlast:
            self.framing = True
            self.beat += 1
            self._fill_macroblock()
        else:
            self.beat += 1

    def finish(self):
        assert self.frame is None, "stream ends inside a frame"

    def _start_frame(self):
        assert self.ctrl & CTRL_ENABLE, "frame start while ENABLE is low"
        assert self.frame_mbs >= 1 and self.frame_words >= 2
        self.frame = Frame(self.frame_count, self.frame_mbs, self.frame_words,
                           bool(self.ctrl & CTRL_FIXED), (self.ctrl >> 4) & 7)
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.beat = 0
        self.samples = [FILL_SAMPLE] * 512

    def _fill_macroblock(self):
        self.fill_beats += 256 - self.beat
        for b in range(self.beat, 256):
            self.samples[2 * b] = FILL_SAMPLE
            self.samples[2 * b + 1] = FILL_SAMPLE
        self._end_macroblock()

    def _end_macroblock(self):
        self.frame.macroblocks.append(self.samples)
        self.samples = [FILL_SAMPLE] * 512
        self.beat = 0
        if len(self.frame.macroblocks) == self.frame.frame_mbs:
            self._close_frame(early=False)

    # Coding of one frame

    def _close_frame(self, early):
        frame = self.frame
        self.frame = None
        frame.closed_early = early
        count = len(frame.macroblocks)
        windows = [frame.macroblocks[i:i + WINDOW_MBS] for i in range(0, count, WINDOW_MBS)]
        if early and count % WINDOW_MBS == 0:
            windows.append([])
        window_count = (frame.frame_mbs + WINDOW_MBS - 1) // WINDOW_MBS
        assert len(windows) <= window_count

        packer = FramePacker(frame.frame_words)
        guard = self.guard_class(frame.frame_words, frame.frame_mbs, code_entry(self.ctable, ENTRY_EOB))
        packer.add(HEADER_MAGIC, 32)
        packer.add((frame.frame_mbs << 16) | frame.number, 32)

        report = {"number": frame.number, "frame_mbs": frame.frame_mbs, "frame_words": frame.frame_words,
                  "fixed": frame.fixed, "fixed_scale": frame.fixed_scale, "macroblocks": count,
                  "closed_early": early, "windows": [], "events": []}
        left = 64 * frame.frame_words - 64
        coded_previous = 0
        for k, window in enumerate(windows):
            if k > 0:
                left = max(0, left - coded_previous)
            n = len(window)

            # Transform and measure the window
            coefficients = []
            activities = []
            estimates = []
            for samples in window:
                blocks = [transform_block(b) for b in macroblock_blocks(samples)]
                activity, estimate = analyze(blocks, self.analyzer_copy, self.trial_scales)
                coefficients.append(blocks)
                activities.append(activity)
                estimates.append(estimate)
            activity_sum = sum(activities)
            estimate_sums = [sum(e[t] for e in estimates) for t in range(self.trial_scales)]

            # Pick the scales
            inverse = window_inverse(frame.frame_mbs, k)
            budget = window_budget(left, frame.frame_mbs, k)
            base = base_scale(self.trial_indices, estimate_sums, budget)
            if frame.fixed:
                scales = [frame.fixed_scale] * n
            else:
                scales = [min(7, max(0, base + macroblock_adjustment(n, a, activity_sum))) for a in activities]

            # Code and pack the macroblocks
            coded = 0
            for m in range(n):
                levels = [quantize(coefficients[m][b], self.qtable, scales[m], BLOCK_CLASS[b]) for b in range(8)]
                quantized_codewords = macroblock_codewords(levels, scales[m], self.ctable)
                codewords, sent_levels = guard.macroblock(quantized_codewords, levels)
                kinds = {}
                for kind, value, length in codewords:
                    coded += length
                    kinds[kind] = kinds.get(kind, 0) + 1
                    packer.add(value, length)
                report["events"].append({"levels": levels, "sent_levels": sent_levels, "kinds": kinds,
                                         "codewords": codewords, "quantized_codewords": quantized_codewords})
            report["windows"].append({"macroblocks": n, "left": left, "inverse": inverse, "budget": budget, "base": base,
                                      "scales": scales, "coded": coded, "activity_sum": activity_sum,
                                      "estimate_sums": estimate_sums, "activities": activities,
                                      "estimates": estimates})
            coded_previous = coded

        if packer.dropping:
            self.overrun = True
        report["overrun"] = packer.dropping
        if guard.left_out:
            self.shortened = True
        report["ended_blocks"] = guard.ended_blocks
        report["left_out"] = guard.left_out
        report["spare_start"] = 64 * frame.frame_words - 64 - frame.frame_mbs * (3 + 8 * guard.block_reserve)
        report["spare_lowest"] = guard.lowest
        report["margins"] = guard.margins
        report["kept_bits"] = packer.bits
        report["coded_bits"] = sum(w["coded"] for w in report["windows"]) + 64
        words = packer.words()
        for i, word in enumerate(words):
            self.output.append((1 if i == len(words) - 1 else 0, word))
        self.reports.append(report)
