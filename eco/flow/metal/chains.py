#!/usr/bin/env python3
"""Scan chains of the metal-only ECO

Takes the chains of the level before and the mapping table, whose 'chain' lines put a used spare flop into a
chain ahead of a named flop, and writes the new chains. A chain may take one spare only where it holds the fewest
flops, so that the chains stay within one flop of each other.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, chains, info = [], {}, {}
    for line in open(args.chains):
        words = line.split()
        if not words or line.startswith("#"):
            header.append(line)
        elif words[0] == "chain":
            info[words[1]] = words
        else:
            chains.setdefault(words[0], []).append(words[2:])

    # Insert each spare flop ahead of its neighbour
    inserts = [line.split()[1:] for line in open(args.table) if line.startswith("chain ")]
    if not inserts:
        sys.exit("CHAINS FAIL: the mapping table puts no spare flop into a chain")
    flops = {chain: sum(1 for element in elements if element[-1] == "flop") for chain, elements in chains.items()}
    fewest = min(flops.values())
    for spare, word, neighbour in inserts:
        if word != "before":
            sys.exit(f"CHAINS FAIL: unreadable chain line for {spare}")
        found = [(chain, position) for chain, elements in chains.items()
                 for position, element in enumerate(elements) if element[0] == neighbour]
        if len(found) != 1:
            sys.exit(f"CHAINS FAIL: {neighbour} stands in {len(found)} chains")
        chain, position = found[0]
        if flops[chain] != fewest:
            sys.exit(f"CHAINS FAIL: chain {chain} holds {flops[chain]} flops, more than the fewest ({fewest})")
        clock = chains[chain][position][1]
        chains[chain].insert(position, [spare, clock, "flop"])
        flops[chain] += 1
        print(f"Spare flop {spare} joins chain {chain} ahead of {neighbour}: {flops[chain]} flops")

    with open(args.out, "w") as handle:
        handle.write("# Scan chains of the metal-only ECO: chain, position, instance, clock, kind\n")
        for chain in sorted(chains, key=int):
            words = info[chain]
            words[3] = str(flops[chain])
            handle.write(" ".join(words) + "\n")
            for position, element in enumerate(chains[chain]):
                handle.write(f"{chain} {position} {' '.join(element)}\n")
    print(f"Chains of {', '.join(str(flops[c]) for c in sorted(flops, key=int))} flops")


if __name__ == "__main__":
    main()
