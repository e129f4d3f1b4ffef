#!/usr/bin/env python3
# Rate-control study on the test pictures

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "tests"))

import tables
import venc_model as model
from content import CameraPicture

PICTURE_SEEDS = range(20, 60)
FRAME_MBS = 40
BITS_PER_MB = 900


class UnguardedFrame(model.FrameGuard):
    def macroblock(self, codewords, block_levels):
        return codewords, block_levels


def window_estimate(trial_indices, sums, scale):
    # Give the estimate that the base-scale test puts on the window at its base scale
    first = trial_indices[0]
    last = trial_indices[-1]
    if scale <= first:
        return (2 + first - scale) * sums[0] / 2
    if scale >= last:
        return 4 * sums[-1] / (4 + scale - last)
    for i in range(len(trial_indices) - 1):
        low = trial_indices[i]
        high = trial_indices[i + 1]
        if low <= scale <= high:
            return ((high - scale) * sums[i] + (scale - low) * sums[i + 1]) / (high - low)
    raise AssertionError("scale outside the trial ranges")


def code_picture(macroblocks, trial_scales, guarded):
    encoder = model.Encoder(trial_scales)
    if not guarded:
        encoder.guard_class = UnguardedFrame
    writes = [(model.QTABLE_BASE + 4 * a, w) for a, w in enumerate(tables.quantizer_table())]
    writes += [(model.CTABLE_BASE + 4 * a, w) for a, w in enumerate(tables.code_table())]
    writes += [(model.REG_FRAME_MBS, FRAME_MBS), (model.REG_FRAME_WORDS, (BITS_PER_MB * FRAME_MBS + 63) // 64 + 1),
               (model.REG_CTRL, model.CTRL_ENABLE)]
    for address, data in writes:
        encoder.write(address, data)
    for m, samples in enumerate(macroblocks):
        for b in range(256):
            encoder.push(1 if m == 0 and b == 0 else 0, 1 if b == 255 else 0,
                         (samples[2 * b + 1] << 16) | samples[2 * b])
    encoder.finish()
    return encoder.reports[0]


def study(pictures, trial_scales, last_shift, guarded):
    model.LAST_MARGIN_SHIFT = last_shift
    indices = model.TRIAL_INDICES[trial_scales]
    fills = []
    errors = []
    last_errors = []
    overruns = 0
    ended_frames = 0
    ended_blocks = 0
    for macroblocks in pictures:
        report = code_picture(macroblocks, trial_scales, guarded)
        fills.append(report["kept_bits"] / (64 * report["frame_words"]))
        for k, window in enumerate(report["windows"]):
            estimate = window_estimate(indices, window["estimate_sums"], window["base"])
            error = window["coded"] / estimate - 1
            errors.append(abs(error))
            if k == len(report["windows"]) - 1:
                last_errors.append(error)
        overruns += report["overrun"]
        ended_frames += report["ended_blocks"] > 0
        ended_blocks += report["ended_blocks"]
    return {"fill": sum(fills) / len(fills), "fill_min": min(fills), "error": sum(errors) / len(errors),
            "last_error": sum(last_errors) / len(last_errors), "last_error_max": max(last_errors),
            "overruns": overruns, "ended_frames": ended_frames, "ended_blocks": ended_blocks}


def main():
    parser = argparse.ArgumentParser(description="Code the test pictures at several last-window margins.")
    parser.add_argument("--trial-scales", type=int, default=1, choices=(1, 2, 3))
    parser.add_argument("--shifts", default="2,3,4,5,6,8", help="last-window margin shifts, 0 for no margin")
    parser.add_argument("--unguarded", action="store_true", help="code without the frame-size guarantee")
    args = parser.parse_args()

    print("drawing %d pictures of %d macroblocks" % (len(PICTURE_SEEDS), FRAME_MBS), flush=True)
    pictures = [CameraPicture(8, 5, seed=seed).macroblocks() for seed in PICTURE_SEEDS]
    print("TRIAL_SCALES %d, %d bits a macroblock, %s" % (
        args.trial_scales, BITS_PER_MB, "without the guarantee" if args.unguarded else "with the guarantee"))
    print("shift  margin  mean fill  min fill  window error  last window error (mean, max)  "
          "overruns  frames ending blocks  blocks ended")
    for shift in [int(s) for s in args.shifts.split(",")]:
        result = study(pictures, args.trial_scales, shift if shift else 64, not args.unguarded)
        margin = "1/%d" % (1 << shift) if shift else "none"
        print("%5d  %6s  %9.3f  %8.3f  %11.1f%%  %+13.1f%%, %+6.1f%%  %16d  %20d  %12d" % (
            shift, margin, result["fill"], result["fill_min"], 100 * result["error"], 100 * result["last_error"],
            100 * result["last_error_max"], result["overruns"], result["ended_frames"], result["ended_blocks"]),
            flush=True)


if __name__ == "__main__":
    main()
