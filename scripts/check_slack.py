#!/usr/bin/env python3
# ============================================================================
# check_slack.py: worst slack of a stage summary against zero
# ============================================================================
# check_slack.py LEVEL SUMMARY [PENDING]. A negative worst slack fails unless
# signoff/pending lists slack_LEVEL; a listed key with no negative slack fails
# as stale.

import re
import sys

level, summary = sys.argv[1], sys.argv[2]
pending_path = sys.argv[3] if len(sys.argv) > 3 else "signoff/pending"
key = f"slack_{level}"

figures = {}
with open(summary) as stream:
    for line in stream:
        match = re.match(r"^(setup|hold) WNS (\w+) \(ns\)\s+(-?\d+(?:\.\d+)?)\s*$", line.strip())
        if match:
            figures[f"{match.group(1)} {match.group(2)}"] = float(match.group(3))
if set(figures) != {"setup ss", "hold ff"}:
    sys.exit(f"check_slack: {summary} lacks the setup ss and hold ff worst slack ({sorted(figures)})")

listed = False
try:
    with open(pending_path) as stream:
        listed = any(line.split()[:1] == [key] for line in stream)
except FileNotFoundError:
    pass

negative = {name: value for name, value in figures.items() if value < 0}
for name, value in figures.items():
    print(f"{level} {name} worst slack {value:+.3f} ns")
if negative and not listed:
    print(f"SLACK FAIL {level}: negative slack not listed as {key}")
    sys.exit(1)
if listed and not negative:
    print(f"SLACK FAIL {level}: {key} is listed but no slack is negative")
    sys.exit(1)
print(f"SLACK {'OPEN' if negative else 'PASS'} {level}")
