# Copy of the RTL with named clock gates replaced by wires

import pathlib
import re
import shutil
import sys

source = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
gates = sys.argv[3:]

# Copy every source file
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)
for file in sorted(source.glob("*.v")):
    shutil.copy(file, out / file.name)

# Drive each gate's output from its clock input; the instance must stand exactly once
top = out / "venc.v"
text = top.read_text()
for gate in gates:
    pattern = re.compile(r"venc_clock_gate\s+" + re.escape(gate) + r"\s*\((.*?)\);", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"{gate}: {len(found)} instances in {top}, one expected")
    pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", found[0]))
    if "clk" not in pins or "gclk" not in pins:
        sys.exit(f"{gate}: no clk or gclk connection")
    text = pattern.sub(f"assign {pins['gclk'].strip()} = {pins['clk'].strip()};", text)
    print(f"{gate}: {pins['gclk'].strip()} driven by {pins['clk'].strip()} in {top}")
top.write_text(text)
