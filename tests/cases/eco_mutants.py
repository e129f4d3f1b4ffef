# Copies of the ECO's RTL with one fault in the FIFO_FULL status bit

import pathlib
import re
import shutil
import sys

HELD_FULL = r"wire        held_full = pk_valid & ~bist_hold & \(full \| \(pk_last & marks_full\)\);"

SET_AND_CLEAR = (r"if \(st_fifo_full\)\n(\s+)fifo_full <= 1'b1;\n(\s+)else if \(write_status && hx_wdata\[4\]\)\n"
                 r"\s+fifo_full <= 1'b0;")

# Each change: file, pattern, replacement. The pattern must match exactly once.
CHANGES = {
    "event_stuck_low": ("venc_out_fifo.v",
                        r"st_fifo_full <= held_full;",
                        "st_fifo_full <= 1'b0;"),
    "bist_term_dropped": ("venc_out_fifo.v",
                          HELD_FULL,
                          "wire        held_full = pk_valid & (full | (pk_last & marks_full));"),
    "marks_term_dropped": ("venc_out_fifo.v",
                           HELD_FULL,
                           "wire        held_full = pk_valid & ~bist_hold & full;"),
    "words_term_dropped": ("venc_out_fifo.v",
                           HELD_FULL,
                           "wire        held_full = pk_valid & ~bist_hold & (pk_last & marks_full);"),
    "event_from_ready": ("venc_out_fifo.v",
                         HELD_FULL,
                         "wire        held_full = pk_valid & ~pk_ready;"),
    "event_reset_lost": ("venc_out_fifo.v",
                         r"\n\s+st_fifo_full <= 1'b0;",
                         ""),
    "clear_wins": ("venc_regs.v",
                   SET_AND_CLEAR,
                   "if (write_status && hx_wdata[4])\n\\g<1>fifo_full <= 1'b0;\n"
                   "\\g<2>else if (st_fifo_full)\n\\g<1>fifo_full <= 1'b1;"),
    "clear_bit_3": ("venc_regs.v",
                    r"(else if \(write_status && hx_wdata\[)4(\]\)\n\s+fifo_full <= 1'b0;)",
                    r"\g<1>3\g<2>"),
    "not_sticky": ("venc_regs.v",
                   SET_AND_CLEAR,
                   "fifo_full <= st_fifo_full;"),
    "reset_lost": ("venc_regs.v",
                   r"\n\s+fifo_full <= 1'b0;(\n\s+frame_count <= 16'd0;)",
                   r"\g<1>"),
    "read_leg_zero": ("venc_regs.v",
                      r"\{27'd0, fifo_full, shortened,",
                      "{27'd0, 1'b0, shortened,"),
    "read_leg_every_register": ("venc_regs.v",
                                r"hx_rdata <= read_data;",
                                "hx_rdata <= read_data | {27'd0, fifo_full, 4'd0};"),
    "clock_request_dropped": ("venc_regs.v",
                              r"\| st_fifo_full \| core_in_reset;",
                              "| core_in_reset;"),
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
