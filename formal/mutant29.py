#!/usr/bin/env python3
"""Mutant 29 on a copy of the bank"""

import argparse
import pathlib
import sys

# Hold path of the second request place, in the unrolled loop
HOLD_LINE = "        hs_tag[j] <= hs_tag[src];\n"
MUTANT_LINE = "        hs_tag[j] <= (j == 1) ? '1 : hs_tag[src];\n"

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("copy", type=pathlib.Path)
args = parser.parse_args()

# Apply the mutant to exactly one line
text = args.source.read_text()
if text.count(HOLD_LINE) != 1:
    print(f"FAIL mutant29: {args.source} has {text.count(HOLD_LINE)} lines to mutate, not 1")
    sys.exit(1)
args.copy.parent.mkdir(parents=True, exist_ok=True)
args.copy.write_text(text.replace(HOLD_LINE, MUTANT_LINE))
print(f"mutant29: {args.copy} holds hs_tag[1] at 1")
