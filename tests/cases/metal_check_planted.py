#!/usr/bin/env python3
# Planted faults for the metal-only layout checks, one copy of the excerpt's final DEF per fault

import os
import re
import sys

source, out = sys.argv[1:3]
text = open(source).read()
die_top = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text, re.M).group(1))


def statement(net):
    begin = text.index(f"\n    - {net} ") + 1
    return begin, text.index(";\n", begin) + 2


def run(net, layer):
    """First straight run of a net on a layer along x: x1, x2 and y."""
    begin, end = statement(net)
    match = re.search(rf"{layer} \( (\d+) (\d+) \) \( (\d+) \* \)", text[begin:end])
    if not match:
        sys.exit(f"no {layer} run along x on {net}")
    return int(match.group(1)), int(match.group(3)), int(match.group(2))


def plant(case, net, edit, what):
    begin, end = statement(net)
    changed = edit(text[begin:end])
    if changed == text[begin:end]:
        sys.exit(f"{case}: nothing changed on {net}")
    with open(os.path.join(out, f"{case}.def"), "w") as handle:
        handle.write(text[:begin] + changed + text[end:])
    print(f"{case}: {what}")


def add(anchor, lines):
    """Add wiring lines after the line that holds anchor."""
    def edit(statement_text):
        match = re.search(rf"^.*{re.escape(anchor)}.*\n", statement_text, re.M)
        if not match:
            sys.exit(f"no wiring line with {anchor}")
        added = "".join(f"      NEW {line}\n" for line in lines)
        return statement_text[:match.end()] + added + statement_text[match.end():]
    return edit


os.makedirs(out, exist_ok=True)
with open(os.path.join(out, "clean.def"), "w") as handle:
    handle.write(text)
print("clean: the excerpt as routed")

# Take all wiring off one net
net = "input_held_next"
begin, end = statement(net)
head = text[begin:end].split("\n")[0]
plant("open", net, lambda statement_text: head + " ;\n", f"{net} without its wiring")

# Run a wire past its via
net = "input_held_read_n"
x1, x2, y = run(net, "Metal3")
plant("dead_end", net, add(f"Metal3 ( {x1} {y} ) ( {x2} * )", [f"Metal3 ( {x2} {y} ) ( {x2 + 1920} * )"]),
      f"{net} with its Metal3 run 1.92 um past its via")

# Close a ring, draw a wire twice and leave a patch apart, on a net whose gate lies at the west end of its run
net = "input_held_clear_n"
x1, x2, y = run(net, "Metal3")
anchor = f"Metal3 ( {x1} {y} ) ( {x2} * )"
plant("loop", net, add(anchor, [f"Metal4 ( {x1} {y} ) ( {x2} * )", f"Metal3 ( {x1} {y} ) Via3_XY",
                                 f"Metal3 ( {x2} {y} ) Via3_XY"]),
      f"{net} with a Metal4 run beside its Metal3 run, joined at both ends")
plant("overlap", net, add(anchor, [anchor]), f"{net} with its Metal3 run drawn twice")
middle = (x1 + x2) // 960 * 480
plant("loose_patch", net, add(anchor, [f"Metal3 ( {middle} {y + 14000} ) RECT ( -300 -300 300 300 )"]),
      f"{net} with a Metal3 patch 14 um away that touches nothing")

# Stop a wire on its via's metal but off the via's center
climb = re.compile(rf"(Metal2 \( {x2} \d+ \) \( \* ){y} \)")
plant("tie", net, lambda statement_text: climb.sub(rf"\g<1>{y - 40} )", statement_text, count=1),
      f"{net} with its Metal2 climb 40 nm short of the via to its Metal3 run")

# Draw wiring past the die and on TopMetal2
plant("off_die", net, add(anchor, [f"Metal4 ( {x1} {y} ) ( * {die_top + 100} )", f"Metal3 ( {x1} {y} ) Via3_XY"]),
      f"{net} with a Metal4 wire past the top of the die")
plant("top_metal", net, add(anchor, [f"TopMetal2 ( {x1 + 4000} {y + 52000} ) ( * {y + 72000} )"]),
      f"{net} with a TopMetal2 wire that touches nothing")

# Widen the run to within 0.12 um of the wire on the next track
plant("spacing", net, add(anchor, [f"Metal3 ( {middle} {y} ) RECT ( -200 -100 200 200 )"]),
      f"{net} with a Metal3 patch 0.12 um from the wire on the next track")

# Lift the gate's side to a 400 um Metal4 run that meets the driver's side on Metal5 only
hop = y + 400260
detour = "\n      NEW ".join([
    f"Metal3 ( {x1} {y} ) ( {x1 + 960} * )", f"Metal3 ( {x1 + 1920} {y} ) ( {x2} * )",
    f"Metal4 ( {x1 + 960} {y} ) ( * {hop} )", f"Metal5 ( {x1 + 960} {hop} ) ( {x1 + 1920} * )",
    f"Metal4 ( {x1 + 1920} {y} ) ( * {hop} )", f"Metal3 ( {x1 + 960} {y} ) Via3_XY",
    f"Metal3 ( {x1 + 1920} {y} ) Via3_XY", f"Metal4 ( {x1 + 960} {hop} ) Via4_YX",
    f"Metal4 ( {x1 + 1920} {hop} ) Via4_YX"])
plant("antenna", net, lambda statement_text: statement_text.replace(anchor, detour, 1),
      f"{net} with its gate on a 400 um Metal4 run that meets the driver on Metal5")
