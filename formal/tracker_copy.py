#!/usr/bin/env python3
"""Changed copies of the commit tracker"""

import argparse
import pathlib
import sys

# Each change replaces exactly one passage of the tracker
CHANGES = {
    # Mutant 6 of the default draw, which sticks bit 0 of slot 1's state at 1
    "mutant6": (
        "      fresh_near = fresh_near | ((slot_q[i] == WAIT) & active_q[i] & fresh_q[i] & (age_q[i] != 2'd2));\n",
        "      fresh_near = fresh_near | (({slot_q[i][1], slot_q[i][0] | (i == 1)} == WAIT) & active_q[i] &\n"
        "                                 fresh_q[i] & (age_q[i] != 2'd2));\n",
    ),
    # A slot that a post leaves keeps active_q
    "keep-active": (
        "          slot_q[i] <= FREE;\n"
        "        active_q[i] <= 1'b0;\n"
        "        sent_q[i] <= 1'b0;\n"
        "      end else if (own_valid_q",
        "          slot_q[i] <= FREE;\n"
        "        sent_q[i] <= 1'b0;\n"
        "      end else if (own_valid_q",
    ),
    # No reset of active_q
    "active-no-reset": (
        "        slot_q[i] <= FREE;\n"
        "        active_q[i] <= 1'b0;\n"
        "        sent_q[i] <= 1'b0;\n"
        "      end else if (accept",
        "        slot_q[i] <= FREE;\n"
        "        sent_q[i] <= 1'b0;\n"
        "      end else if (accept",
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("copy", type=pathlib.Path)
parser.add_argument("changes", nargs="+", choices=sorted(CHANGES))
args = parser.parse_args()

# Apply each change to exactly one passage
text = args.source.read_text()
for name in args.changes:
    old, new = CHANGES[name]
    if text.count(old) != 1:
        print(f"FAIL tracker_copy: {args.source} has {text.count(old)} passages for {name}, not 1")
        sys.exit(1)
    text = text.replace(old, new)
args.copy.parent.mkdir(parents=True, exist_ok=True)
args.copy.write_text(text)
print(f"tracker_copy: {args.copy} with {', '.join(args.changes)}")
