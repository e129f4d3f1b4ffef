# Copies of the RTL with a clock gate held open

import pathlib
import re
import shutil
import sys

# Each copy makes one change of the sign-off mutant draws by hand: the quantizer gate's test enable at 1 (seed 2,
# mutant 19), the window's clock request at 1 (seed 2, mutant 100) and the table request term of the quantizer's
# clock request at 1 (seed 3, mutant 108). The last puts release 1.4's hold and event terms back into the pixel
# input's clock request, which opens the gate for a beat held while the unit is idle.
CHANGES = {
    "quant_test_enable": ("venc.v",
                          r"(u_cg_quant\s*\(.*\.test_enable\()scan_en(\))",
                          r"\g<1>1'b1\g<2>"),
    "window_request": ("venc_window.v",
                       r"assign clk_req = px_mb_start [^;]*;",
                       "assign clk_req = 1'b1;"),
    "quant_request": ("venc_quant.v",
                      r"(assign clk_req = ~idle [^;]*\| )qt_req;",
                      r"\g<1>1'b1;"),
    "pixel_hold_request": ("venc_pixel_in.v",
                           r"assign clk_req = take \| busy \| \(ready_next \^ pix_tready\);",
                           "assign clk_req = take | busy | (ready_next ^ pix_tready) | hold_inside | st_input_held;"),
}

source = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])

for name, (file_name, pattern, replacement) in CHANGES.items():
    # Copy every source file
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for file in sorted(source.glob("*.v")):
        shutil.copy(file, folder / file.name)

    # Make the change, which must match exactly once
    target = folder / file_name
    text, count = re.subn(pattern, replacement, target.read_text())
    if count != 1:
        sys.exit(f"{name}: the pattern matched {count} times in {file_name}, once expected")
    target.write_text(text)
    print(f"{name}: {target} changed")
