#!/usr/bin/env python3
"""Top netlist with one instance of a block, written from the block's abstract."""
import re
import sys


def lef_pins(path):
    pins = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL"}
            elif name and words[:1] == ["DIRECTION"]:
                pins[name]["direction"] = words[1]
            elif name and words[:1] == ["USE"]:
                pins[name]["use"] = words[1]
            elif name and words[:2] == ["END", name]:
                name = None
    return pins


def main():
    lef, block, top, out = sys.argv[1:5]
    pins = lef_pins(lef)
    buses = {}
    for pin, info in pins.items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(base, {"direction": info["direction"], "indices": []})
        if entry["direction"] != info["direction"]:
            sys.exit(f"Bus {base} mixes directions")
        if index is not None:
            entry["indices"].append(index)
    keyword = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    lines = [f"// Top with one {block}, generated from its abstract by scripts/handoff_top.py",
             f"module {top} ("]
    lines.append(",\n".join(f"    {base}" for base in sorted(buses)))
    lines.append(");")
    for base in sorted(buses):
        entry = buses[base]
        if entry["direction"] not in keyword:
            sys.exit(f"Pin {base} has no direction")
        width = f" [{max(entry['indices'])}:{min(entry['indices'])}]" if entry["indices"] else ""
        lines.append(f"    {keyword[entry['direction']]}{width} {base};")
    lines.append(f"    {block} u_{block} (")
    lines.append(",\n".join(f"        .{base}({base})" for base in sorted(buses)))
    lines.append("    );")
    lines.append("endmodule")
    with open(out, "w") as netlist:
        netlist.write("\n".join(lines) + "\n")
    print(f"Wrote {out}: {len(buses)} ports of {block}, {sum(1 for p in pins.values() if p['use'] not in ('POWER', 'GROUND'))} bits")


if __name__ == "__main__":
    main()
