#!/usr/bin/env python3
# Worst slack before and after a change

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Worst setup and hold slack of each mode and corner in two sign-off runs")
parser.add_argument("before", help="report.json of the run before the change")
parser.add_argument("after", help="report.json of the run after the change")
parser.add_argument("--labels", nargs=2, default=["before", "after"])
parser.add_argument("--limit-ps", type=float, default=50.0, help="loss that must be explained")
args = parser.parse_args()


def figures(path):
    try:
        with open(path) as handle:
            return json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as problem:
        print(f"slack_compare: FAIL cannot read {path}: {problem}")
        sys.exit(1)


before, after = figures(args.before), figures(args.after)
keys = sorted(k for k in before if (k.startswith("setup_slack_") or k.startswith("hold_slack_")) and k.count("_") > 3)
if not keys:
    print(f"slack_compare: FAIL no slack of a mode and corner in {args.before}")
    sys.exit(1)

rows = []
losses = []
for key in keys:
    if key not in after:
        print(f"slack_compare: FAIL {key} is missing from {args.after}")
        sys.exit(1)
    check, _, rest = key.partition("_slack_")
    mode, corner = rest[:-3].split("_", 1)
    change = (after[key] - before[key]) * 1000
    rows.append((check, mode, corner, before[key], after[key], change))
    if change < -args.limit_ps:
        losses.append(f"{check} {mode} {corner} {change:+.0f} ps")

print(f"{'Check':6} {'Mode':6} {'Corner':18} {args.labels[0]:>12} {args.labels[1]:>12} {'Change':>9}")
for check, mode, corner, old, new, change in rows:
    print(f"{check:6} {mode:6} {corner:18} {old:+12.3f} {new:+12.3f} {change:+7.0f} ps")
if losses:
    print(f"slack_compare: {len(losses)} losses over {args.limit_ps:.0f} ps, to be explained: {', '.join(losses)}")
else:
    print(f"slack_compare: no worst slack lost more than {args.limit_ps:.0f} ps")
