#!/usr/bin/env python3
"""A resolved mode SDC holds plain SDC commands with numbers, and the mode's case analysis."""
import fnmatch
import os
import re
import sys

COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
            "set_propagated_clock", "set_clock_latency", "set_clock_groups", "set_max_delay", "set_min_delay",
            "set_false_path", "set_multicycle_path", "set_input_delay", "set_output_delay", "set_load",
            "set_driving_cell", "set_input_transition", "set_case_analysis", "set_disable_timing",
            "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
            "set_clock_transition", "set_units"}


def commands(path):
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def case_analysis(path):
    found = set()
    for _, line in commands(path):
        match = re.match(r"set_case_analysis (\S+) \[get_(ports|pins) \{?([^\]\}]+)\}?\]", line)
        if match:
            found.add((match.group(1), match.group(2), match.group(3).strip()))

        # Follow a file that this one sources from its own folder, as a grade's file sources the mode's
        included = re.match(r"source \[file join (?:\[file dirname \[info script\]\]|\$constraints) (\S+)\]$", line)
        if included:
            found |= case_analysis(os.path.join(os.path.dirname(path), included.group(1)))
    return found


def main():
    resolved, source = sys.argv[1], sys.argv[2]
    failures = []
    count = 0
    for number, line in commands(resolved):
        count += 1
        word = line.split()[0]
        if word not in COMMANDS:
            failures.append(f"line {number}: {word} is no SDC constraint")
        # Strip braced names, which may hold a dollar sign, before looking for variables and expressions
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if "$" in bare or "expr" in bare or "source" in bare:
            failures.append(f"line {number}: unresolved text: {line[:100]}")
    if count == 0:
        failures.append("no constraint at all")

    # Compare the case analysis with the mode's own file, whose pin names may be patterns
    wanted = case_analysis(source)
    written = case_analysis(resolved)
    for value, kind, pattern in sorted(wanted):
        if not any(v == value and k == kind and fnmatch.fnmatchcase(name, pattern) for v, k, name in written):
            failures.append(f"case analysis {value} on {kind} {pattern} is missing")
    if len(written) != len(wanted):
        failures.append(f"{len(written)} case analysis lines, the mode's file has {len(wanted)}")

    print(f"Read {count} constraints from {resolved}, case analysis {sorted(written)}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"SDC SYNTAX {'FAILED' if failures else 'PASSED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
