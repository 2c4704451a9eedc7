#!/usr/bin/env python3
import argparse
import sys

SIGNALS = ["gnt_valid", "gnt_queue", "act_ready", "reg_ack"]


def read_changes(path):
    changes = []
    with open(path) as log:
        for line in log:
            if line.startswith("PORT "):
                fields = line.split()
                changes.append((int(fields[1]), fields[2:6]))
    if not changes:
        sys.exit(f"compare_port_lines: {path} has no PORT lines")
    return changes


# Values of every cycle from the first line to the last, each line holding until the next one
def expand(changes):
    values = []
    first = changes[0][0]
    for (cycle, fields), following in zip(changes, changes[1:] + [(changes[-1][0] + 1, None)]):
        values.extend([fields] * (following[0] - cycle))
    return first, values


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("other")
arguments = parser.parse_args()

reference_first, reference = expand(read_changes(arguments.reference))
other_first, other = expand(read_changes(arguments.other))
status = 0
if reference_first != other_first or len(reference) != len(other):
    print(f"span: {reference_first} to {reference_first + len(reference) - 1} against "
          f"{other_first} to {other_first + len(other) - 1}")
    status = 1

# A value that either run holds as unknown is counted apart. The RTL's outputs are unknown in the first cycles of
# the power-up reset in a four-state simulator, until its reset synchronizers fill.
start = max(reference_first, other_first)
end = min(reference_first + len(reference), other_first + len(other))
for index, name in enumerate(SIGNALS):
    differing = []
    unknown = []
    for cycle in range(start, end):
        pair = (reference[cycle - reference_first][index], other[cycle - other_first][index])
        if "x" in pair[0] or "x" in pair[1]:
            unknown.append(cycle)
        elif pair[0] != pair[1]:
            differing.append(cycle)
    known = end - start - len(unknown)
    unknown_text = f", unknown in {len(unknown)} up to cycle {unknown[-1]}" if unknown else ""
    if differing:
        cycle = differing[0]
        print(f"{name}: differs in {len(differing)} of {known} known cycles{unknown_text}, first in cycle {cycle} "
              f"({reference[cycle - reference_first][index]} against {other[cycle - other_first][index]})")
        status = 1
    else:
        print(f"{name}: equal in all {known} known cycles{unknown_text}")
sys.exit(status)
