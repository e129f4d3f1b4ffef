#!/usr/bin/env python3
"""Scan netlist of the ECO

Gives the synthesized netlist of the patched RTL the scan structure of the frozen layout: each flop of the frozen
chains becomes a scan flop on its chain, with the lockup latches and the gated scan outputs under the frozen
layout's names. Each new flop goes into a chain just ahead of a named flop of the same unit and clock, so that
the layout can place it beside that flop on the same clock leaf. Writes the netlist and the new chain list.
"""

import argparse
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def parse_chains(path):
    chains = {}
    headers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain":
                headers[int(words[1])] = line.rstrip("\n")
                chains[int(words[1])] = []
                continue
            chain, position, inst, clock, kind = words
            chains[int(chain)].append([unescape(inst), clock, kind])
    return headers, chains


def read_cells(text):
    """Cell instances as (start, end, master, name, pins) in the module text."""
    cells = []
    pattern = re.compile(r"^  (sg13g2_\w+|RM_\w+) (\\\S+ |\S+) \((.*?)\n  \);\n", re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        cells.append((match.start(), match.end(), match.group(1), match.group(2).strip(), pins))
    return cells


def verilog_name(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--insert", nargs="+", required=True,
                        help="NEW_FLOP:BEFORE_FLOP pairs, register names without the cell suffix")
    parser.add_argument("--out", required=True)
    parser.add_argument("--out-chains", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    headers, chains = parse_chains(args.chains)
    cells = read_cells(text)
    by_name = {cell[3].lstrip("\\"): cell for cell in cells}
    print(f"Read {len(cells)} cells and {sum(len(c) for c in chains.values())} chain elements")

    # Find the new flops and put each ahead of its neighbour
    flops = {name: cell for name, cell in by_name.items() if cell[2] == "sg13g2_dfrbpq_1"}
    chained = {element[0] for chain in chains.values() for element in chain}
    new_flops = sorted(set(flops) - chained)
    for pair in args.insert:
        new, before = pair.split(":")
        new_cell = [name for name in new_flops if name.split("$")[0] == new]
        if len(new_cell) != 1:
            sys.exit(f"FAIL: the netlist has no single new flop {new} ({new_cell})")
        placed = False
        for chain in chains.values():
            for index, element in enumerate(chain):
                if element[0].split("$")[0] == before:
                    chain.insert(index, [new_cell[0], element[1], "flop"])
                    placed = True
                    break
            if placed:
                break
        if not placed:
            sys.exit(f"FAIL: no chain holds {before}")
        new_flops.remove(new_cell[0])
        print(f"New flop {new_cell[0]} goes ahead of {before}")
    if new_flops:
        sys.exit(f"FAIL: flops outside every chain: {new_flops}")
    lengths = [len([e for e in chain if e[2] == "flop"]) for chain in chains.values()]
    if max(lengths) - min(lengths) > 1:
        sys.exit(f"FAIL: chains of {lengths} flops are not balanced within one")
    print(f"Chain lengths {lengths}")

    # Tie for the lockup resets, and the cells that hold the scan outputs low
    tie_net = next(cell[4]["L_HI"] for cell in cells if cell[2] == "sg13g2_tiehi")
    removed = set()
    for cell in cells:
        if cell[2].startswith("sg13g2_buf") and re.fullmatch(r"scan_out\[\d\]", cell[4].get("X", "")):
            removed.add(cell[3])

    # Rewrite the flops and drop the scan output drivers
    pieces = []
    extra_wires = []
    extra_cells = []
    last = 0
    q_net = {}
    for start, end, master, name, pins in cells:
        if name.lstrip("\\") in flops and "Q" in pins:
            if not pins["Q"]:
                wire = f"eco_q_{len(extra_wires)}"
                extra_wires.append(wire)
                pins["Q"] = wire
            q_net[name.lstrip("\\")] = pins["Q"]
    scan_in = {}
    for chain_index, chain in chains.items():
        previous_net = f"scan_in[{chain_index}]"
        previous = None
        for inst, clock, kind in chain:
            if kind == "lockup":
                clock_net = flops[previous][4]["CLK"]
                out = f"scan_net_{inst.split('_')[-1]}"
                extra_wires.append(out)
                extra_cells.append(f"  sg13g2_dllrq_1 {verilog_name(inst)} (\n    .D({previous_net}),\n"
                                   f"    .GATE_N({clock_net}),\n    .RESET_B({tie_net}),\n    .Q({out})\n  );\n")
                previous_net = out
                continue
            scan_in[inst] = previous_net
            previous_net = q_net[inst]
            previous = inst
        out_gate = f"scan_out_gate_{chain_index}"
        extra_cells.append(f"  sg13g2_and2_1 {out_gate} (\n    .A({previous_net}),\n    .B(scan_en),\n"
                           f"    .X(scan_out[{chain_index}])\n  );\n")

    for start, end, master, name, pins in cells:
        pieces.append(text[last:start])
        last = end
        bare = name.lstrip("\\")
        if name in removed:
            continue
        if bare in scan_in:
            body = "".join(f"    .{pin}({net}),\n" for pin, net in pins.items())
            pieces.append(f"  sg13g2_sdfrbpq_1 {name} (\n{body}    .SCD({scan_in[bare]}),\n    .SCE(scan_en)\n  );\n")
            continue
        pieces.append(text[start:end])
    tail = text[last:]
    tail = tail.replace("endmodule", "".join(extra_cells) + "endmodule", 1)
    head = "".join(pieces)
    declarations = "".join(f"  wire {wire};\n" for wire in extra_wires)
    head = re.sub(r"(\n  wire )", "\n" + declarations.rstrip("\n").replace("\n", "\n") + r"\1", head, count=1)
    with open(args.out, "w") as handle:
        handle.write(head + tail)
    print(f"Wrote {args.out}: {len(scan_in)} scan flops, {len(removed)} scan output drivers removed, "
          f"{len(extra_cells)} lockup and gate cells")

    with open(args.out_chains, "w") as handle:
        handle.write("# Scan chains of the ECO layout: chain, position, instance, clock, kind\n")
        for chain_index, chain in chains.items():
            length = len([e for e in chain if e[2] == "flop"])
            words = headers[chain_index].split()
            words[3] = str(length)
            handle.write(" ".join(words) + "\n")
            for position, (inst, clock, kind) in enumerate(chain):
                escaped = inst.replace("[", "\\[").replace("]", "\\]")
                handle.write(f"{chain_index} {position} {escaped} {clock} {kind}\n")
    print(f"Wrote {args.out_chains}")


if __name__ == "__main__":
    main()
