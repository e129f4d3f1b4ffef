# Copies of the RTL with one fault in the FIFO_FULL or INPUT_HELD status bit

import pathlib
import re
import shutil
import sys

HELD_FULL = r"wire        held_full = pk_valid & ~bist_hold & \(full \| \(pk_last & marks_full\)\);"

FULL_SET_AND_CLEAR = (r"if \(st_fifo_full\)\n(\s+)fifo_full <= 1'b1;\n(\s+)else if \(write_status && hx_wdata\[4\]\)\n"
                      r"\s+fifo_full <= 1'b0;")

# The first-beat term came after the merged RTL, so the pattern takes the hold with and without it
HOLD = (r"wire hold_inside = pix_tvalid & ~pix_tready & (?P<first>~pix_tuser & )?frame_open & ~held & "
        r"~bist_hold;")

EVENT = r"st_input_held <= hold_inside;"

HELD_SET_AND_CLEAR = (r"if \(st_input_held\)\n(\s+)input_held <= 1'b1;\n(\s+)else if \(write_status && hx_wdata\[5\]\)\n"
                      r"\s+input_held <= 1'b0;")

STATUS = r"\{26'd0, input_held, fifo_full, shortened,"


# A changed hold keeps the first-beat term where the source has it
def hold(term):
    return f"wire hold_inside = {term};".replace("{first}", r"\g<first>")


# Each change: file, pattern, replacement; the pattern must match exactly once. The fifo_full set holds release
# 1.3's mutants and the input_held set release 1.4's, with the patterns of the merged register bank.
CHANGES = {
    "fifo_full.event_stuck_low": ("venc_out_fifo.v", r"st_fifo_full <= held_full;", "st_fifo_full <= 1'b0;"),
    "fifo_full.bist_term_dropped": ("venc_out_fifo.v", HELD_FULL,
                                    "wire        held_full = pk_valid & (full | (pk_last & marks_full));"),
    "fifo_full.marks_term_dropped": ("venc_out_fifo.v", HELD_FULL,
                                     "wire        held_full = pk_valid & ~bist_hold & full;"),
    "fifo_full.words_term_dropped": ("venc_out_fifo.v", HELD_FULL,
                                     "wire        held_full = pk_valid & ~bist_hold & (pk_last & marks_full);"),
    "fifo_full.event_from_ready": ("venc_out_fifo.v", HELD_FULL, "wire        held_full = pk_valid & ~pk_ready;"),
    "fifo_full.event_reset_lost": ("venc_out_fifo.v", r"\n\s+st_fifo_full <= 1'b0;", ""),
    "fifo_full.clear_wins": ("venc_regs.v", FULL_SET_AND_CLEAR,
                             "if (write_status && hx_wdata[4])\n\\g<1>fifo_full <= 1'b0;\n"
                             "\\g<2>else if (st_fifo_full)\n\\g<1>fifo_full <= 1'b1;"),
    "fifo_full.clear_bit_3": ("venc_regs.v",
                              r"(else if \(write_status && hx_wdata\[)4(\]\)\n\s+fifo_full <= 1'b0;)",
                              r"\g<1>3\g<2>"),
    "fifo_full.not_sticky": ("venc_regs.v", FULL_SET_AND_CLEAR, "fifo_full <= st_fifo_full;"),
    "fifo_full.reset_lost": ("venc_regs.v", r"\n\s+fifo_full <= 1'b0;(\n\s+input_held <= 1'b0;)", r"\g<1>"),
    "fifo_full.read_leg_zero": ("venc_regs.v", STATUS, "{26'd0, input_held, 1'b0, shortened,"),
    "fifo_full.read_leg_every_register": ("venc_regs.v", r"hx_rdata <= read_data;",
                                          "hx_rdata <= read_data | {27'd0, fifo_full, 4'd0};"),
    "fifo_full.clock_request_dropped": ("venc_regs.v", r"\| st_fifo_full \| st_input_held", "| st_input_held"),

    "input_held.event_stuck_low": ("venc_pixel_in.v", EVENT, "st_input_held <= 1'b0;"),
    "input_held.valid_term_dropped": ("venc_pixel_in.v", HOLD,
                                      hold("~pix_tready & {first}frame_open & ~held & ~bist_hold")),
    "input_held.ready_term_dropped": ("venc_pixel_in.v", HOLD,
                                      hold("pix_tvalid & {first}frame_open & ~held & ~bist_hold")),
    "input_held.frame_open_dropped": ("venc_pixel_in.v", HOLD,
                                      hold("pix_tvalid & ~pix_tready & {first}~held & ~bist_hold")),
    "input_held.mb_active_for_frame_open": ("venc_pixel_in.v", HOLD,
                                            hold("pix_tvalid & ~pix_tready & {first}mb_active & ~held & ~bist_hold")),
    "input_held.mb_active_added": ("venc_pixel_in.v", HOLD,
                                   hold("pix_tvalid & ~pix_tready & {first}(frame_open | mb_active) & ~held & "
                                        "~bist_hold")),
    "input_held.held_term_dropped": ("venc_pixel_in.v", HOLD,
                                     hold("pix_tvalid & ~pix_tready & {first}frame_open & ~bist_hold")),
    "input_held.bist_term_dropped": ("venc_pixel_in.v", HOLD,
                                     hold("pix_tvalid & ~pix_tready & {first}frame_open & ~held")),
    "input_held.first_beat_term_dropped": ("venc_pixel_in.v", HOLD,
                                           hold("pix_tvalid & ~pix_tready & frame_open & ~held & ~bist_hold")),

    # The pixel input's clock request no longer carries the hold and the event, since the event flop runs on the
    # ungated clock. Each request mutant becomes the same sampling written as the flop's enable: the flop then
    # takes the hold only in cycles where the unit's own request or the remaining term would have opened the
    # gate. The gate's forced opening (reset, BIST hold, STRESS) is not seen inside the unit and is left out.
    "input_held.hold_request_dropped": ("venc_pixel_in.v", EVENT,
                                        "if (clk_req | st_input_held)\n            st_input_held <= hold_inside;"),
    "input_held.event_request_dropped": ("venc_pixel_in.v", EVENT,
                                         "if (clk_req | hold_inside)\n            st_input_held <= hold_inside;"),

    "input_held.clear_wins": ("venc_regs.v", HELD_SET_AND_CLEAR,
                              "if (write_status && hx_wdata[5])\n\\g<1>input_held <= 1'b0;\n"
                              "\\g<2>else if (st_input_held)\n\\g<1>input_held <= 1'b1;"),
    "input_held.clear_bit_4": ("venc_regs.v",
                               r"(else if \(write_status && hx_wdata\[)5(\]\)\n\s+input_held <= 1'b0;)",
                               r"\g<1>4\g<2>"),
    "input_held.not_sticky": ("venc_regs.v", HELD_SET_AND_CLEAR, "input_held <= st_input_held;"),
    "input_held.reset_lost": ("venc_regs.v", r"\n\s+input_held <= 1'b0;(\n\s+frame_count <= 16'd0;)", r"\g<1>"),
    "input_held.read_leg_zero": ("venc_regs.v", STATUS, "{26'd0, 1'b0, fifo_full, shortened,"),
    "input_held.read_leg_bit_6": ("venc_regs.v", STATUS, "{25'd0, input_held, 1'b0, fifo_full, shortened,"),
    "input_held.read_leg_every_register": ("venc_regs.v", r"hx_rdata <= read_data;",
                                           "hx_rdata <= read_data | {26'd0, input_held, 5'd0};"),
    "input_held.bank_request_dropped": ("venc_regs.v", r"\| st_fifo_full \| st_input_held \| core_in_reset;",
                                        "| st_fifo_full | core_in_reset;"),

    # The event flop on the pixel input's gated clock leaf instead of the ungated one
    "input_held.event_on_gated_clock": ("venc.v", r"\.clk_free        \(clk\),", ".clk_free        (clk_pixel),"),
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
