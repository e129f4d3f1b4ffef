# Copies of the RTL with one fault in the March of the memory BIST

import pathlib
import re
import shutil
import sys

# The first three are the survivors 23, 22 and 28 of the derivative's default mutant draw, made by hand in its
# branch of the BIST: the down elements cut to one word, the FIFO engine done after its first access, and the window
# SRAMs' BIST_REN taken without the engine's busy flag. The last cuts the table engine's down elements to one word in
# the base channel, where the window engine still sets the run length and the tables still end on the checkerboard.
CHANGES = {
    "down_stuck_low": (r"(top_address = FIFO_TOP;\n\s+end\n\s+down = )step >= 3'd3;",
                       r"\g<1>1'b0;"),
    "fifo_final_stuck_high": (r"(\(here == 10'd0\) : \(here == top_address\);\n\s+op_final\[g\] = )",
                              r"\g<1>(g == 2) || "),
    "window_read_busy_stuck_high": (r"(e = engine_of\(i\);\n\s+mb_wen\[i\] <= busy\[e\] & bist_mode & op_write\[e\];\n"
                                    r"\s+mb_ren\[i\] <= )busy\[e\]",
                                    r"\g<1>(busy[e] | (e == 0))"),
    "checkerboard_odd_stuck": (r"(op_pattern\[2\*g\+1\] = value \^ \(background\[g\] & )~here\[0\]\);"
                               r"(\n\n\s+// Step the address, or start the next element or background\n"
                               r"\s+if \(!op_last\[g\]\)\n\s+advance_address\[10\*g)",
                               r"\g<1>((g == 0) ? 1'b0 : ~here[0]));\g<2>"),
    "table_down_stuck_low": (r"(top_address = \(g == 0\) \? LONG_TOP : SHORT_TOP;\n\s+down = )step >= 3'd3;",
                             r"\g<1>(g == 0) && step >= 3'd3;"),
}

source = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
names = sys.argv[3:] or list(CHANGES)

for name in names:
    pattern, replacement = CHANGES[name]

    # Copy every source file
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for file in sorted(source.glob("*.v")):
        shutil.copy(file, folder / file.name)

    # Make the change in the BIST, which must match exactly once
    target = folder / "venc_bist.v"
    text, count = re.subn(pattern, replacement, target.read_text())
    if count != 1:
        sys.exit(f"{name}: the pattern matched {count} times in venc_bist.v, once expected")
    target.write_text(text)
    print(f"{name}: {target} changed")
