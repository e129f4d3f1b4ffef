#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file, for an RC corner derived from the nominal extraction."""
import sys


def main():
    source, factor, target, label = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
    print(f"Scaling the capacitance of {source} by {factor} for the {label} corner")
    section = None
    nets = 0
    with open(source) as infile, open(target, "w") as out:
        for line in infile:
            if line.startswith("*D_NET"):
                keyword, net, total = line.split()
                line = f"{keyword} {net} {float(total) * factor:.6g}\n"
                nets += 1
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            elif line.startswith("*DESIGN_FLOW"):
                out.write(line)
                line = f"// Capacitance of the {label} RC corner, {factor} times the nominal extraction\n"
            out.write(line)
    if nets == 0:
        sys.exit(f"No *D_NET in {source}")
    print(f"Wrote {target} with {nets} nets")


if __name__ == "__main__":
    main()
