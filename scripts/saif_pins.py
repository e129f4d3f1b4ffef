#!/usr/bin/env python3
"""Net activity of a netlist simulation spread to the cell pins of the layout."""

import argparse
import re
import sys

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def plain(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_saif(path, scope):
    """Return the header lines and the nets of the scope, by name without escapes."""
    header = []
    nets = {}
    stack = []
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(line.split()[1])
            elif line == "(NET":
                stack.append("(NET")
            elif line == ")":
                if stack:
                    stack.pop()
            elif stack[-1:] == ["(NET"]:
                match = NET_LINE.match(line)
                if not match:
                    raise SystemExit(f"SAIF PINS FAIL: unread line in {path}: {line}")
                if stack[:-1] == scope:
                    nets[plain(match.group(1))] = match.group(2, 3, 4, 5)
            elif not stack and line.startswith("(") and not line.startswith("(SAIFILE"):
                header.append(line)
    return header, nets


def read_def_nets(path):
    """Yield each signal net of the DEF with its (instance, pin) connections; PIN marks a block port."""
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                break
        else:
            raise SystemExit(f"SAIF PINS FAIL: no NETS section in {path}")
        name = None
        pins = []
        done = False
        for line in layout:
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if tokens[:1] == ["-"]:
                if name is not None:
                    yield name, pins
                name = tokens[1]
                pins = []
                done = False
                tokens = tokens[2:]
            if done or name is None:
                continue
            index = 0
            while index < len(tokens):
                if tokens[index] == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                    pins.append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                elif tokens[index] in ("+", ";"):
                    done = True
                    break
                else:
                    index += 1
        if name is not None:
            yield name, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="activity of the simulation, by net")
    parser.add_argument("--scope", required=True, help="instance path of the design in it, such as venc_tb/dut")
    parser.add_argument("--def", dest="layout", required=True, help="layout whose nets give the pins")
    parser.add_argument("--out", required=True, help="activity by cell pin, for read_saif with the same scope")
    args = parser.parse_args()

    scope = args.scope.split("/")
    try:
        header, nets = read_saif(args.saif, scope)
    except OSError as error:
        print(f"SAIF PINS FAIL: {error}")
        return 1
    if not nets:
        print(f"SAIF PINS FAIL: no net of {args.scope} in {args.saif}")
        return 1
    duration = [line for line in header if line.startswith("(DURATION")]
    if not duration or int(duration[0].split()[1].rstrip(")")) <= 0:
        print(f"SAIF PINS FAIL: {args.saif} has no window (DURATION)")
        return 1

    # Give each pin its net's record
    by_instance = {}
    ports = {}
    missing = []
    layout_nets = 0
    try:
        connections = list(read_def_nets(args.layout))
    except OSError as error:
        print(f"SAIF PINS FAIL: {error}")
        return 1
    for name, pins in connections:
        if not pins:
            continue
        layout_nets += 1
        record = nets.get(plain(name))
        if record is None:
            missing.append(name)
            continue
        for instance, pin in pins:
            if instance == "PIN":
                ports[pin] = record
            else:
                by_instance.setdefault(instance, []).append((pin, record))

    with open(args.out, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        for level in scope:
            out.write(f"(INSTANCE {level}\n")
        out.write("(NET\n")
        for port, record in sorted(ports.items()):
            out.write("({} (T0 {}) (T1 {}) (TX {}) (TC {}))\n".format(escape(port), *record))
        out.write(")\n")
        for instance in sorted(by_instance):
            out.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, record in by_instance[instance]:
                out.write("({} (T0 {}) (T1 {}) (TX {}) (TC {}))\n".format(escape(pin), *record))
            out.write(")\n)\n")
        for _ in scope:
            out.write(")\n")
        out.write(")\n")

    # Count the nets that were unknown in the window, whose transitions to and from X count as none
    span = int(duration[0].split()[1].rstrip(")"))
    unknown = [int(record[2]) for record in nets.values() if int(record[2]) > 0]
    print(f"{len(unknown)} of {len(nets)} nets unknown for part of the window, "
          f"{100.0 * sum(unknown) / (span * len(nets)):.2f}% of the net time")
    print(f"{layout_nets} nets of the layout, {layout_nets - len(missing)} with activity, "
          f"{sum(len(pins) for pins in by_instance.values())} cell pins and {len(ports)} ports written to {args.out}")
    for name in missing[:10]:
        print(f"  no activity for net {name}")
    if missing:
        print(f"SAIF PINS FAIL: {len(missing)} nets of the layout have no activity in {args.saif}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
