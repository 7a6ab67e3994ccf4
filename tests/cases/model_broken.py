#!/usr/bin/env python3
"""Broken copy of a timing model: one pin's arcs of one kind scaled or shifted."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("library")
parser.add_argument("output")
parser.add_argument("--pin", required=True)
parser.add_argument("--timing-type", required=True)
parser.add_argument("--scale", type=float, default=1.0)
parser.add_argument("--add", type=float, default=0.0)
args = parser.parse_args()

text = open(args.library).read()
start = text.find(f'pin("{args.pin}")')
if start < 0:
    sys.exit(f"model_broken: no pin {args.pin} in {args.library}")

# Find the end of the pin group by counting braces
depth = 0
end = text.index("{", start)
for end in range(end, len(text)):
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
group = text[start:end + 1]


def change(match):
    numbers = re.sub(r"-?\d+(?:\.\d*)?(?:e-?\d+)?",
                     lambda number: f"{float(number.group(0)) * args.scale + args.add:.5f}",
                     match.group(2))
    return match.group(1) + numbers + match.group(3)


# Change the delay and constraint tables of each timing group of the kind, and leave slews alone
changed = 0
pieces = re.split(r"(?=\n\s*timing\(\) \{)", group)
for index, piece in enumerate(pieces):
    if f"timing_type : {args.timing_type};" not in piece:
        continue
    piece, count = re.subn(
        r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*values\()([^)]*)(\))",
        change, piece)
    pieces[index] = piece
    changed += count
if changed == 0:
    sys.exit(f"model_broken: no {args.timing_type} table at {args.pin}")
open(args.output, "w").write(text[:start] + "".join(pieces) + text[end + 1:])
print(f"model_broken: {changed} tables of {args.timing_type} at {args.pin} changed in {args.output}")
