#!/usr/bin/env python3
"""Timing view assembled from the main model, the arcs written again for some ports, and the leakage."""
import re
import sys


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    at = text.index("{", start)
    depth = 0
    while True:
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1


def pin_span(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"No pin {pin} in the model")
    return start, group_end(text, start)


def timing_groups(text, span):
    """Each timing group inside span as (start, end, related pin, timing type)."""
    groups = []
    at = span[0]
    while True:
        start = text.find("timing()", at, span[1])
        if start < 0:
            return groups
        end = group_end(text, start)
        body = text[start:end]
        related = re.search(r'related_pin : "([^"]+)";', body)
        kind = re.search(r"timing_type : (\w+);", body)
        if not kind:
            sys.exit(f"Unparsed timing group: {body[:200]}")
        line_start = text.rfind("\n", 0, start) + 1
        groups.append((line_start, end + 1 if text[end:end + 1] == "\n" else end,
                       related.group(1) if related else "", kind.group(1)))
        at = end


def pins(text):
    return re.findall(r'pin\("([^"]+)"\)', text)


class Model:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.templates = {name: body for body, name in re.findall(r"(  lu_table_template\((\w+)\) \{.*?\n  \}\n)",
                                                                   self.text, re.S)}

    def groups(self, pin, keep):
        span = pin_span(self.text, pin)
        return [self.text[start:end] for start, end, related, kind in timing_groups(self.text, span)
                if keep(related, kind)]


def main():
    raw, manifest, out = sys.argv[1:4]
    text = open(raw).read()
    leakage = None
    replacements = []
    for line in open(manifest):
        words = line.split()
        if words[:1] == ["leakage"] and len(words) == 2:
            leakage = float(words[1])
        elif words[:1] == ["bounded"] and len(words) == 4:
            replacements.append(("bounded", words[1], words[2], words[3]))
        elif words[:1] == ["free"] and len(words) == 3:
            replacements.append(("free", words[1], None, words[2]))
        else:
            sys.exit(f"Unparsed line in {manifest}: {line.strip()}")
    if leakage is None:
        sys.exit(f"No leakage in {manifest}")

    models = {}
    models_index = {}
    added_templates = {}
    inserts = {}
    removals = []

    def take(model, groups):
        """Give the groups' templates names of their own in the view."""
        tag = models_index[model.path]
        renamed = []
        for group in groups:
            for name in set(re.findall(r"\((template_\d+)\)", group)):
                new = f"{name}_{tag}"
                if new not in added_templates:
                    added_templates[new] = model.templates[name].replace(f"({name})", f"({new})", 1)
                group = group.replace(f"({name})", f"({new})")
            renamed.append(group)
        return renamed

    for kind, pin, clock, source in replacements:
        if source not in models:
            models[source] = Model(source)
            models_index[source] = f"m{len(models_index) + 1}"
        model = models[source]
        span = pin_span(text, pin)

        # A bounded input's flat bound is a max delay with -ignore_clock_latency, which the writer drops, giving
        # a setup arc less the insertion delay. Take its setup groups against that clock from the model written
        # with ideal clocks.
        if kind == "bounded":
            def chosen(related, timing, clock=clock):
                return related == clock and timing.startswith("setup_")
            old = [(start, end) for start, end, related, timing in timing_groups(text, span)
                   if chosen(related, timing)]
            new = model.groups(pin, chosen)
            if not old or not new:
                sys.exit(f"{pin}: {len(old)} setup groups against {clock} in the model, {len(new)} in {source}")
            removals.extend(old)
            inserts.setdefault(pin, []).extend(take(model, new))
            print(f"{pin}: {len(new)} setup groups against {clock} from {source}")

        # The mode holds a shift enable by case analysis, so the writer gives it no arc. Take every group of the
        # pin, and those of other pins related to it, from the model written with that case analysis off.
        else:
            removals.extend((start, end) for start, end, _, _ in timing_groups(text, span))
            new = model.groups(pin, lambda related, timing: True)
            inserts.setdefault(pin, []).extend(take(model, new))
            related_count = 0
            for other in pins(model.text):
                if other == pin:
                    continue
                groups = model.groups(other, lambda related, timing: related == pin)
                if groups:
                    other_span = pin_span(text, other)
                    removals.extend((start, end) for start, end, related, _ in timing_groups(text, other_span)
                                    if related == pin)
                    inserts.setdefault(other, []).extend(take(model, groups))
                    related_count += len(groups)
            if not new and not related_count:
                sys.exit(f"{pin}: no arc in {source} either")
            print(f"{pin}: {len(new)} groups of its own and {related_count} on other pins from {source}")

    # Remove the replaced groups, then add the new ones at the end of each pin
    for start, end in sorted(set(removals), reverse=True):
        text = text[:start] + text[end:]
    for pin, groups in inserts.items():
        start, end = pin_span(text, pin)
        close = text.rfind("}", start, end)
        line_start = text.rfind("\n", start, close) + 1
        text = text[:line_start] + "".join(groups) + text[line_start:]

    # Declare the templates of the new groups beside the model's own
    if added_templates:
        cell = text.index("  cell (")
        last = text.rfind("  lu_table_template(", 0, cell)
        after = text.index("\n  }\n", last) + len("\n  }\n")
        text = text[:after] + "".join(added_templates.values()) + text[after:]

    # Add the leakage to the cell in the library's unit
    if not re.search(r'leakage_power_unit\s*:\s*"?1pW"?\s*;', text):
        sys.exit("The model's leakage unit is not 1pW")
    cell = re.search(r'  cell \("[^"]+"\) \{', text)
    if not cell:
        sys.exit("The model has no cell")
    text = text[:cell.end()] + f"\n    cell_leakage_power : {leakage:.1f};" + text[cell.end():]

    if text.count("{") != text.count("}"):
        sys.exit("Unbalanced braces after the merge")
    with open(out, "w") as view:
        view.write(text)
    print(f"Replaced {len(removals)} timing groups by {sum(len(g) for g in inserts.values())} and added "
          f"{len(added_templates)} templates")


if __name__ == "__main__":
    main()
