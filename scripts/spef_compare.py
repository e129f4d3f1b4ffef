#!/usr/bin/env python3
"""Net-by-net comparison of two SPEF files."""
import argparse
import re
import sys

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                   "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
BUCKETS = [0.001, 0.005, 0.01, 0.02, 0.05, 0.10]


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("total", "ground", "coupling")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(text):
    # Take the typical value of a min:typ:max triplet
    parts = text.split(":")
    if len(parts) == 3:
        text = parts[1]
    elif len(parts) != 1:
        raise ValueError(text)
    return float(text)


def read_spef(path):
    print(f"Reading {path}", flush=True)
    names = {}
    nets = {}
    unit = None
    section = "header"
    net = None
    with open(path) as spef:
        for count, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            try:
                if keyword == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in CAP_UNITS:
                        raise ValueError("unit")
                    unit = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                elif section == "header" and keyword in HEADER_KEYWORDS:
                    pass
                elif keyword in ("*NAME_MAP", "*PORTS"):
                    section = keyword
                elif keyword in ("*POWER_NETS", "*GROUND_NETS"):
                    section = "header"
                elif keyword == "*D_NET":
                    if unit is None:
                        raise SpefError("*D_NET before *C_UNIT")
                    if len(fields) != 3 or net is not None:
                        raise ValueError("*D_NET")
                    name = unescape(names.get(fields[1], fields[1]))
                    if name in nets:
                        raise SpefError(f"net {name} is listed twice")
                    net = nets[name] = Net(number(fields[2]) * unit)
                    section = "*D_NET"
                elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC") and net is not None:
                    section = keyword
                elif keyword == "*END" and net is not None:
                    net = None
                    section = "nets"
                elif section == "*NAME_MAP" and len(fields) == 2 and keyword.startswith("*"):
                    names[keyword] = fields[1]
                elif section == "*PORTS" and len(fields) >= 2 and not keyword.startswith("*D_"):
                    pass
                elif section == "*CONN" and keyword in ("*P", "*I", "*N"):
                    pass
                elif section == "*CAP" and len(fields) == 3:
                    net.ground += number(fields[2]) * unit
                elif section == "*CAP" and len(fields) == 4:
                    net.coupling += number(fields[3]) * unit
                elif section in ("*RES", "*INDUC") and len(fields) == 4:
                    number(fields[3])
                else:
                    raise ValueError("line")
            except (ValueError, IndexError) as error:
                raise SpefError(f"{path} line {count}: cannot parse '{line.strip()}' ({error})")
    if net is not None:
        raise SpefError(f"{path} ends inside a *D_NET")
    if not nets:
        raise SpefError(f"{path} holds no *D_NET")
    print(f"  {len(nets)} nets, {sum(one.total for one in nets.values()):.2f} pF in total", flush=True)
    return nets


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="SPEF that the other is held to")
    parser.add_argument("candidate")
    parser.add_argument("--threshold-ff", type=float, default=10.0,
                        help="compare nets above this capacitance in either file")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest relative difference of a net")
    parser.add_argument("--by", choices=("total", "sum"), default="total",
                        help="the *D_NET total, or the sum of the net's ground and coupling capacitances")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--label", default="")
    parser.add_argument("--table", help="file for every compared net")
    args = parser.parse_args()
    label = f"{args.label}: " if args.label else ""

    try:
        reference = read_spef(args.reference)
        candidate = read_spef(args.candidate)
    except (OSError, SpefError) as error:
        print(f"FAIL  {label}{error}")
        return 2

    # Report the gap between each net's total and its capacitances
    failures = []
    for side, nets in (("reference", reference), ("candidate", candidate)):
        gaps = [(abs(net.total - net.ground - net.coupling), name) for name, net in nets.items()]
        gap, name = max(gaps)
        print(f"{label}{side}: largest gap between a *D_NET total and its capacitances {gap * 1e3:.4f} fF ({name})")

    # Match the nets by name
    missing = sorted(set(reference) - set(candidate))
    extra = sorted(set(candidate) - set(reference))
    for name in missing[:10]:
        failures.append(f"net {name} is missing from the candidate")
    for name in extra[:10]:
        failures.append(f"net {name} is missing from the reference")
    if len(missing) > 10 or len(extra) > 10:
        failures.append(f"{len(missing)} nets missing from the candidate and {len(extra)} from the reference")

    def value(net):
        return net.total if args.by == "total" else net.ground + net.coupling

    rows = []
    threshold = args.threshold_ff * 1e-3
    for name in set(reference) & set(candidate):
        ours, theirs = value(candidate[name]), value(reference[name])
        if max(ours, theirs) <= threshold:
            continue
        difference = (ours - theirs) / theirs if theirs > 0 else float("inf")
        rows.append((abs(difference), difference, name, theirs, ours))
    if not rows:
        failures.append(f"no net above {args.threshold_ff} fF")
    rows.sort(reverse=True)

    # Report the totals
    shared = set(reference) & set(candidate)
    for title, pick in (("total", lambda net: net.total), ("ground", lambda net: net.ground),
                        ("coupling", lambda net: net.coupling)):
        theirs = sum(pick(reference[name]) for name in reference)
        ours = sum(pick(candidate[name]) for name in candidate)
        print(f"{label}{title:8s} reference {theirs:9.2f} pF over {len(reference)} nets, "
              f"candidate {ours:9.2f} pF over {len(candidate)} nets, "
              f"{(ours - theirs) / theirs * 100 if theirs else 0.0:+.2f}%")
    theirs = sum(reference[name].total for name in shared)
    ours = sum(candidate[name].total for name in shared)
    print(f"{label}total on the {len(shared)} shared nets: reference {theirs:.2f} pF, candidate {ours:.2f} pF, "
          f"{(ours - theirs) / theirs * 100:+.2f}%")

    # Report the distribution over the nets above the threshold
    if rows:
        signed = [row[1] for row in rows]
        print(f"{label}{len(rows)} nets above {args.threshold_ff:g} fF, difference of the candidate (%):")
        print("  " + "  ".join(f"{name} {percentile(signed, share) * 100:+.3f}" for name, share in
                               (("min", 0), ("p1", 0.01), ("p5", 0.05), ("p25", 0.25), ("median", 0.5),
                                ("p75", 0.75), ("p95", 0.95), ("p99", 0.99), ("max", 1))))
        low = 0.0
        counts = []
        for high in BUCKETS + [float("inf")]:
            counts.append(f"{low * 100:g} to {high * 100:g}%: {sum(low <= row[0] < high for row in rows)}"
                          if high != float("inf") else f"over {low * 100:g}%: {sum(row[0] >= low for row in rows)}")
            low = high
        print("  |difference| " + ", ".join(counts))
        over = [row for row in rows if row[0] > args.tolerance]
        print(f"{label}{len(over)} nets differ by more than {args.tolerance * 100:g}%, "
              f"the largest by {rows[0][1] * 100:+.3g}% ({rows[0][2]})")
        for row in over[:10]:
            failures.append(f"{row[2]}: reference {row[3] * 1e3:.3f} fF, candidate {row[4] * 1e3:.3f} fF, "
                            f"{row[1] * 100:+.3f}%")

        print(f"{label}worst {args.worst} nets:")
        print(f"  {'net':48s} {'ref fF':>9s} {'cand fF':>9s} {'diff':>8s} "
              f"{'ref gnd':>8s} {'ref cc':>8s} {'cand gnd':>8s} {'cand cc':>8s}")
        for _, difference, name, theirs, ours in rows[:args.worst]:
            print(f"  {name:48s} {theirs * 1e3:9.3f} {ours * 1e3:9.3f} {difference * 100:+8.3f}% "
                  f"{reference[name].ground * 1e3:8.3f} {reference[name].coupling * 1e3:8.3f} "
                  f"{candidate[name].ground * 1e3:8.3f} {candidate[name].coupling * 1e3:8.3f}")

    if args.table:
        with open(args.table, "w") as table:
            for _, difference, name, theirs, ours in sorted(rows, key=lambda row: row[2]):
                table.write(f"{name} {theirs * 1e3:.4f} {ours * 1e3:.4f} {difference * 100:+.3f}\n")

    for failure in failures:
        print(f"FAIL  {label}{failure}")
    print(f"SPEF {label}{'FAILED' if failures else 'PASSED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
