# Copies of the patched RTL with one fault in the INPUT_HELD status bit

import pathlib
import re
import shutil
import sys

HOLD = r"wire hold_inside = pix_tvalid & ~pix_tready & frame_open & ~held & ~bist_hold;"

REQUEST = r"\| \(ready_next \^ pix_tready\) \| hold_inside \| st_input_held;"

SET_AND_CLEAR = (r"if \(st_input_held\)\n(\s+)input_held <= 1'b1;\n(\s+)else if \(write_status && hx_wdata\[5\]\)\n"
                 r"\s+input_held <= 1'b0;")


def hold(term):
    return f"wire hold_inside = {term};"


# Each change: file, pattern, replacement. The pattern must match exactly once.
CHANGES = {
    "event_stuck_low": ("venc_pixel_in.v",
                        r"st_input_held <= hold_inside;",
                        "st_input_held <= 1'b0;"),
    "valid_term_dropped": ("venc_pixel_in.v", HOLD,
                           hold("~pix_tready & frame_open & ~held & ~bist_hold")),
    "ready_term_dropped": ("venc_pixel_in.v", HOLD,
                           hold("pix_tvalid & frame_open & ~held & ~bist_hold")),
    "frame_open_dropped": ("venc_pixel_in.v", HOLD,
                           hold("pix_tvalid & ~pix_tready & ~held & ~bist_hold")),
    "mb_active_for_frame_open": ("venc_pixel_in.v", HOLD,
                                 hold("pix_tvalid & ~pix_tready & mb_active & ~held & ~bist_hold")),
    "mb_active_added": ("venc_pixel_in.v", HOLD,
                        hold("pix_tvalid & ~pix_tready & (frame_open | mb_active) & ~held & ~bist_hold")),
    "held_term_dropped": ("venc_pixel_in.v", HOLD,
                          hold("pix_tvalid & ~pix_tready & frame_open & ~bist_hold")),
    "bist_term_dropped": ("venc_pixel_in.v", HOLD,
                          hold("pix_tvalid & ~pix_tready & frame_open & ~held")),
    "hold_request_dropped": ("venc_pixel_in.v", REQUEST,
                             "| (ready_next ^ pix_tready) | st_input_held;"),
    "event_request_dropped": ("venc_pixel_in.v", REQUEST,
                              "| (ready_next ^ pix_tready) | hold_inside;"),
    "clear_wins": ("venc_regs.v", SET_AND_CLEAR,
                   "if (write_status && hx_wdata[5])\n\\g<1>input_held <= 1'b0;\n"
                   "\\g<2>else if (st_input_held)\n\\g<1>input_held <= 1'b1;"),
    "clear_bit_4": ("venc_regs.v",
                    r"(else if \(write_status && hx_wdata\[)5(\]\)\n\s+input_held <= 1'b0;)",
                    r"\g<1>4\g<2>"),
    "not_sticky": ("venc_regs.v", SET_AND_CLEAR,
                   "input_held <= st_input_held;"),
    "reset_lost": ("venc_regs.v",
                   r"\n\s+input_held <= 1'b0;(\n\s+frame_count <= 16'd0;)",
                   r"\g<1>"),
    "read_leg_zero": ("venc_regs.v",
                      r"\{26'd0, input_held, fifo_full,",
                      "{26'd0, 1'b0, fifo_full,"),
    "read_leg_bit_6": ("venc_regs.v",
                       r"\{26'd0, input_held, fifo_full,",
                       "{25'd0, input_held, 1'b0, fifo_full,"),
    "read_leg_every_register": ("venc_regs.v",
                                r"hx_rdata <= read_data;",
                                "hx_rdata <= read_data | {26'd0, input_held, 5'd0};"),
    "bank_request_dropped": ("venc_regs.v",
                             r"\| st_fifo_full \| st_input_held \| core_in_reset;",
                             "| st_fifo_full | core_in_reset;"),
}

source = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])

failed = []
for name, (file_name, pattern, replacement) in CHANGES.items():
    # Copy every source file
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for file in sorted(source.glob("*.v")):
        shutil.copy(file, folder / file.name)

    # Make the change, which must match exactly once
    target = folder / file_name
    if not target.exists():
        print(f"{name}: {file_name} is missing")
        failed.append(name)
        continue
    text, count = re.subn(pattern, replacement, target.read_text())
    if count != 1:
        print(f"{name}: the pattern matched {count} times in {file_name}, once expected")
        failed.append(name)
        continue
    target.write_text(text)
    print(f"{name}: {target} changed")

if failed:
    sys.exit(f"{len(failed)} of {len(CHANGES)} changes could not be made: {' '.join(failed)}")
print(f"{len(CHANGES)} copies written in {out}")
