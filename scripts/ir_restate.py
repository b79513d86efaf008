#!/usr/bin/env python3
"""Static IR drop restated at 1.25 times peak power."""

import argparse
import csv
import json
import re
import sys

LOAD_SCALE = 1.25
LIMIT_PCT = 2.0


def say(text):
    print(f"ir_restate: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run with the ir check")
    parser.add_argument("--table", help="TSV of each rail's drop for the power report")
    args = parser.parse_args()

    # Read the ir check of the run
    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        say(f"FAIL cannot read {args.report}: {error}")
        return 1
    check = report.get("checks", {}).get("ir")
    if not check:
        say(f"FAIL {args.report} has no ir check; run sign-off with the ir group")
        return 1
    rails = [item for item in check.get("items", []) if item.get("name", "").startswith("drop/")]
    if not rails:
        say(f"FAIL the ir check in {args.report} has no drop item per rail (status {check.get('status')})")
        return 1

    # Scale each rail's drop with its current
    # The drop is static and linear in the load current, so it scales by the
    # same factor as the power.
    failures = 0
    worst = 0.0
    table = []
    for item in rails:
        net = item["name"].removeprefix("drop/")
        text = item.get("text", "")
        match = re.match(r"\s*([\d.eE+-]+) %", text)
        if item.get("status") == "error" or not match:
            say(f"{net} FAIL no drop was measured: {text}")
            failures += 1
            continue
        measured = float(match[1])
        restated = LOAD_SCALE * measured
        volts = re.search(r"([\d.eE+-]+) mV", text)
        place = re.search(r"mV at (.+)$", text)
        millivolts = f"{float(volts[1]):.2f} mV at peak, {LOAD_SCALE * float(volts[1]):.2f} mV at {LOAD_SCALE} times, " if volts else ""
        where = place[1].strip() if place else "not given in the report"
        worst = max(worst, restated)
        verdict = "FAIL" if restated > LIMIT_PCT else "ok  "
        failures += restated > LIMIT_PCT
        say(f"{net} {verdict} {measured:.3f}% at peak power is {restated:.3f}% at {LOAD_SCALE} times, "
            f"limit {LIMIT_PCT:g}%")
        say(f"{net} worst {millivolts}at {where}")
        table.append([net, f"{measured:.4f}", f"{restated:.4f}", f"{float(volts[1]):.3f}" if volts else "",
                      f"{LIMIT_PCT:g}", where])

    # Cross-check the run's own figure
    # The rail items print five significant digits, so the figure may lie
    # above the largest of them by that rounding.
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is not None and LOAD_SCALE * figure > worst * (1 + 1e-4) + 1e-6:
        say(f"FAIL the run's ir_drop_pct of {figure:.3f}% is above every rail item")
        failures += 1

    # Write the table for the power report
    if args.table:
        with open(args.table, "w", newline="") as stream:
            writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
            writer.writerow(["net", "peak_pct", "scaled_pct", "peak_mv", "limit_pct", "where"])
            writer.writerows(table)
        say(f"wrote {args.table}")

    if failures:
        say(f"{failures} rails over the limit or not measured")
        return 1
    say(f"all {len(rails)} rails within {LIMIT_PCT:g}% at {LOAD_SCALE} times peak power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
