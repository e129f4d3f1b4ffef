#!/usr/bin/env python3
# Trial pin moves on a routed DEF

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "metal"))
from def_geometry import DefFile, NetStatement  # noqa: E402

source, changes, out = sys.argv[1:4]
definition = DefFile(source)
nets = definition.nets
owner = {}
for name, text in nets.items():
    for pin in NetStatement(text).pins:
        owner[pin] = name

# Move each listed pin onto its net, which is made when it is new
pins = {name: NetStatement(text).pins for name, text in nets.items()}
for line in open(changes):
    words = line.split("#", 1)[0].split()
    if not words:
        continue
    instance, pin, net = words
    if instance not in definition.components:
        sys.exit(f"no component {instance}")
    old = owner.get((instance, pin))
    if old is not None:
        pins[old].remove((instance, pin))
    pins.setdefault(net, []).append((instance, pin))
    owner[(instance, pin)] = net
    print(f"Moved {instance}/{pin} from {old} to {net}")

# Write the statements with their new pins and the old wiring
for name, members in pins.items():
    if name not in nets:
        nets[name] = f"    - {name} {' '.join(f'( {i} {p} )' for i, p in members)} + USE SIGNAL ;\n"
        continue
    statement = NetStatement(nets[name])
    if set(members) == set(statement.pins):
        continue
    if not members:
        del nets[name]
        print(f"Removed {name}, which has no pin left")
        continue
    wiring = nets[name][len(statement.head):]
    nets[name] = statement.with_pins(members) + wiring
definition.write(out)
print(f"Wrote {out}")
