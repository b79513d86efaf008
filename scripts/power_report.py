#!/usr/bin/env python3
"""Power report of the chip, written as doc/power.rst."""

import argparse
import csv
import json
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from em_check import DERATING  # noqa: E402

LOAD_SCALE = 1.25
CORE_VOLTS = 1.2
IO_VOLTS = 3.3
IR_LIMIT_PCT = 2.0
EM_SHARE_PCT = 70.0
SUM_TOLERANCE = 0.01
IO_PAIRS = 4

# Release comparison
WINDOWS = {"b_pulse": "B pulse", "idle": "Idle between bearings", "bist": "BIST interval"}
GROUPS = ("Clock network", "Registers", "Combinational logic", "Leakage of the core cells", "Core", "Pads", "Macros")
BREAKDOWN_HEADER = ["run", "table", "row", "cells", "registers_or_sinks", "internal_mw", "switching_mw",
                    "leakage_mw", "total_mw"]
BREAKDOWN_TOLERANCE = 0.001
IDLE_CORE_SHARE = 0.5
PRI_US = (250.0, 1000.0)
SWEEP_SAMPLES = 2048 + 64 - 1
SAMPLE_NS = 25.0
WINDOW_SLACK_NS = 1000.0
DSP_CLK_HZ = 60e6
BOARD_LOAD_F = 10e-12

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CannotRun(Exception):
    pass


def say(text):
    print(f"power_report: {text}", flush=True)


def read_report(folder):
    path = pathlib.Path(folder) / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


def figure(report, name, folder):
    value = report.get("figures", {}).get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CannotRun(f"{folder}/report.json has no readable figure {name}: {value!r}")
    return value


def read_tsv(path):
    try:
        with open(path, newline="") as stream:
            return list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def power_window(report, folder):
    """Power, window length and the run that the power check names."""
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise CannotRun(f"{folder}/report.json has no passing power check")
    total = next((item["text"] for item in check["items"] if item["name"] == "total"), None)
    match = re.search(r"on the run (\S+),", total or "")
    if not match:
        raise CannotRun(f"{folder}/report.json: cannot read the power item '{total}'")
    return figure(report, "power_mw", folder), figure(report, "workload_ns", folder), match[1]


def bench_window(folder):
    """The window as the activity run was started, or the whole run."""
    command = pathlib.Path(folder) / "activity" / "run.log.cmd"
    try:
        text = command.read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {command}: {error}")
    start = re.search(r"\+so_from_ns=([\d.]+)", text)
    end = re.search(r"\+so_to_ns=([\d.]+)", text)
    if start and end:
        return f"{float(start[1]) / 1e3:,.1f} to {float(end[1]) / 1e3:,.1f} us"
    return "the whole run"


def pad_currents(folder, pads, net):
    """Current that leaves each bond pad of a net, from the ir check's segment currents."""
    boxes = [(row["pad"], *(float(row[key]) for key in ("x0", "y0", "x1", "y1"))) for row in pads if row["net"] == net]
    if not boxes:
        raise CannotRun(f"no supply pads of {net}")
    path = pathlib.Path(folder) / "ir" / f"{net}.current.csv"

    def holder(x, y):
        for name, x0, y0, x1, y1 in boxes:
            if x0 - 0.01 <= x <= x1 + 0.01 and y0 - 0.01 <= y <= y1 + 0.01:
                return name
        return None

    # Sum the segments that cross a bond pad's outline
    # The solver ties every layer under a source to it, so a segment on any
    # layer that leaves the outline carries the pad's current.
    amperes = {name: 0.0 for name, *_ in boxes}
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != HEADER:
                raise CannotRun(f"{path} does not have the header {HEADER}")
            for number, row in enumerate(rows, 2):
                try:
                    first = holder(float(row[1]), float(row[2]))
                    second = holder(float(row[4]), float(row[5]))
                    current = abs(float(row[6]))
                except (ValueError, IndexError):
                    raise CannotRun(f"{path} line {number} cannot be read: {row}")
                if first != second:
                    for name in (first, second):
                        if name:
                            amperes[name] += current
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return amperes


def read_breakdown(path):
    """Comment lines and totals of a table of power_breakdown.py, by run, table and row."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    comments = []
    tables = {}
    header = False
    for number, line in enumerate(lines, 1):
        if line.startswith("#") and not header:
            comments.append(line[1:].strip())
            continue
        cells = line.split("\t")
        if not header:
            if cells != BREAKDOWN_HEADER:
                raise CannotRun(f"{path} line {number} is not the header {BREAKDOWN_HEADER}")
            header = True
            continue
        try:
            if len(cells) != len(BREAKDOWN_HEADER) or not all(cells[:3]):
                raise ValueError
            int(cells[3]), int(cells[4])
            total = float(cells[8])
            if not all(math.isfinite(float(cell)) for cell in cells[5:]):
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path} line {number} cannot be read: {line}")
        rows = tables.setdefault(cells[0], {}).setdefault(cells[1], {})
        if cells[2] in rows:
            raise CannotRun(f"{path} line {number} repeats the {cells[1]} row {cells[2]} of run {cells[0]}")
        rows[cells[2]] = total
    if not header:
        raise CannotRun(f"{path} has no header line")
    return comments, tables


def run_breakdown(tables, run, path):
    """Tables of one run, with every group and at least one unit."""
    found = tables.get(run)
    if found is None:
        raise CannotRun(f"{path} has no rows of run {run}")
    missing = [row for row in GROUPS if row not in found.get("group", {})]
    if missing:
        raise CannotRun(f"{path} has no group {', '.join(missing)} for run {run}")
    for kind in ("unit", "clock share"):
        if not any(row.startswith("u_core.") for row in found.get(kind, {})):
            raise CannotRun(f"{path} has no {kind} rows of the core units for run {run}")
    return found


def chip_mw(found):
    return sum(found["group"][row] for row in ("Core", "Pads", "Macros"))


def check_sum(found, milliwatts, run, path):
    """The breakdown must add up to the power check's total."""
    if abs(chip_mw(found) - milliwatts) > BREAKDOWN_TOLERANCE * milliwatts:
        raise CannotRun(f"{path}: run {run} adds up to {chip_mw(found):.3f} mW, "
                        f"but its report.json gives {milliwatts:.3f} mW")


def activity_window(report, folder):
    """The note of the power check that gives the counted interval."""
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    note = next((note for note in notes if re.match(r"activity is counted from [\d.]+ to [\d.]+ ns", note)), None)
    if note is None:
        raise CannotRun(f"{folder}/report.json gives no interval of counted activity")
    return note


def collect(args):
    """Write the committed table of the release-1.1 breakdown."""
    folders = {"b_pulse": args.signoff, "idle": args.idle, "bist": args.bist}
    names = {key: pathlib.Path(folder).name for key, folder in folders.items()}
    lines = [f"# scripts/power_breakdown.py generated this table from the {args.layout} runs {names['b_pulse']}, "
             f"{names['idle']} and {names['bist']} of a clean clone of commit {args.commit}"]
    rows = []
    for key, folder in folders.items():
        report = read_report(folder)
        milliwatts, nanoseconds, workload = power_window(report, folder)
        note = activity_window(report, folder)
        path = pathlib.Path(args.breakdown) / f"{names[key]}.tsv"
        _, tables = read_breakdown(path)
        if list(tables) != [names[key]]:
            raise CannotRun(f"{path} holds the runs {', '.join(tables)}, expected {names[key]} alone")
        check_sum(run_breakdown(tables, names[key], path), milliwatts, names[key], path)
        lines.append(f"# {key} {names[key]}: report.json power_mw {milliwatts:.6f}, workload_ns {nanoseconds:.1f}, "
                     f"{workload}, {note}")
        rows += path.read_text().splitlines()[1:]
        say(f"{key}: {names[key]}, {milliwatts:.3f} mW over {nanoseconds:.0f} ns, {len(rows)} rows so far")
    lines += ["\t".join(BREAKDOWN_HEADER)] + rows
    pathlib.Path(args.collect).write_text("\n".join(lines) + "\n")

    # Read the table back as the report will
    read_before(args.collect)
    say(f"wrote {args.collect}")


def read_before(path):
    """Release, commit, windows and tables of the committed release-1.1 breakdown."""
    comments, tables = read_breakdown(path)
    match = re.fullmatch(r"scripts/power_breakdown\.py generated this table from the (\S+) runs .* "
                         r"of a clean clone of commit (\w+)", comments[0] if comments else "")
    if not match:
        raise CannotRun(f"{path} does not begin with the line that names its runs and commit")
    before = {"release": match[1], "commit": match[2], "windows": {}}
    for comment in comments[1:]:
        found = re.fullmatch(r"(\w+) (\S+): report\.json power_mw ([\d.]+), workload_ns ([\d.]+), (\S+), "
                             r"activity is counted from ([\d.]+) to ([\d.]+) ns.*", comment)
        if not found or found[1] not in WINDOWS:
            raise CannotRun(f"{path}: cannot read the comment line '{comment}'")
        key, run = found[1], found[2]
        before["windows"][key] = {
            "run": run, "tag": f"{match[1]} {run}", "power": float(found[3]), "ns": float(found[4]),
            "text": f"{found[5]} from {float(found[6]) / 1e3:,.1f} to {float(found[7]) / 1e3:,.1f} us",
            "table": run_breakdown(tables, run, path)}
        check_sum(before["windows"][key]["table"], float(found[3]), run, path)
    missing = [key for key in WINDOWS if key not in before["windows"]]
    if missing:
        raise CannotRun(f"{path} gives no run for the windows {', '.join(missing)}")
    return before


def sweep_length(nanoseconds, tag):
    """The B-pulse window must hold one sweep and little else."""
    sweep_ns = SWEEP_SAMPLES * SAMPLE_NS
    if not sweep_ns <= nanoseconds <= sweep_ns + WINDOW_SLACK_NS:
        raise CannotRun(f"the B-pulse window of run {tag} is {nanoseconds / 1e3:.2f} us, which is not one sweep "
                        f"of {SWEEP_SAMPLES:,} samples ({sweep_ns / 1e3:.2f} us)")
    return nanoseconds


def average_mw(sweep_mw, idle_mw, sweep_ns, interval_us):
    interval_ns = 1e3 * interval_us
    return (sweep_mw * sweep_ns + idle_mw * (interval_ns - sweep_ns)) / interval_ns


def pad_power(folder, instance):
    """Internal, switching and total power of one pad, in mW."""
    path = pathlib.Path(folder) / "power" / "instances.tsv"
    try:
        with open(path, newline="") as stream:
            for number, row in enumerate(csv.DictReader(stream, delimiter="\t"), 2):
                if row.get("instance") != instance:
                    continue
                try:
                    values = [1e3 * float(row[key]) for key in ("internal_w", "switching_w", "total_w")]
                except (ValueError, TypeError, KeyError):
                    raise CannotRun(f"{path} line {number} cannot be read: {row}")
                if not all(math.isfinite(value) for value in values):
                    raise CannotRun(f"{path} line {number} cannot be read: {row}")
                return values
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    raise CannotRun(f"{path} has no row of {instance}")


def signed(value, digits=3):
    """A change with its sign, and no sign where it rounds to zero."""
    text = f"{value:+.{digits}f}"
    return text[1:] if float(text) == 0 else text


def table(header, rows):
    """reStructuredText simple table, whose header cells can hold line breaks."""
    header = [str(cell).split("\n") for cell in header]
    depth = max(len(cell) for cell in header)
    header = [cell + [""] * (depth - len(cell)) for cell in header]
    widths = [max(len(line) for line in cell) for cell in header]
    for row in rows:
        widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    lines += ["  ".join(cell[level].ljust(width) for cell, width in zip(header, widths)).rstrip()
              for level in range(depth)]
    lines += [rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off run of the routed chip, with the B-pulse workload")
    parser.add_argument("--bist", required=True, help="sign-off power run over the BIST interval")
    parser.add_argument("--idle", required=True, help="sign-off power run between bearings")
    parser.add_argument("--own", help="folder of the own checks' outputs")
    parser.add_argument("--breakdown", required=True, help="folder of the power_breakdown.py tables of the runs")
    parser.add_argument("--before", help="committed breakdown of release 1.1")
    parser.add_argument("--layout", required=True, help="name of the layout run, such as route-01")
    parser.add_argument("--commit", required=True, help="commit that the runs were made from")
    parser.add_argument("--output")
    parser.add_argument("--collect", metavar="TABLE", help="write the breakdown of the runs as TABLE instead of a report")
    args = parser.parse_args()
    if args.collect:
        try:
            collect(args)
        except CannotRun as error:
            say(f"FAIL {error}")
            return 1
        return 0
    for name in ("own", "before", "output"):
        if getattr(args, name) is None:
            parser.error(f"--{name} is required for a report")

    try:
        own = pathlib.Path(args.own)
        runs = {"b_pulse": args.signoff, "bist": args.bist, "idle": args.idle}
        names = {key: pathlib.Path(folder).resolve().name for key, folder in runs.items()}
        tag = {key: f"{args.layout} {names[key]}" for key in runs}
        reports = {key: read_report(folder) for key, folder in runs.items()}
        say(f"runs {', '.join(f'{key} {folder}' for key, folder in runs.items())}, commit {args.commit}")
        before = read_before(args.before)
        say(f"{before['release']} from {args.before}: "
            + ", ".join(f"{key} {window['run']}" for key, window in before["windows"].items()))

        # Power per window
        power_rows = []
        titles = {"b_pulse": "Peak workload, full-scale sea clutter", "bist": "BIST interval",
                  "idle": "Idle between bearings"}
        for key in ("b_pulse", "bist", "idle"):
            milliwatts, nanoseconds, workload = power_window(reports[key], runs[key])
            macros = figure(reports[key], "macro_power_mw", runs[key])
            pads = figure(reports[key], "pad_power_mw", runs[key])
            power_rows.append([titles[key], f"{milliwatts:.2f}", f"{macros:.2f}", f"{pads:.2f}",
                               f"{workload}, {bench_window(runs[key])} ({nanoseconds / 1e3:,.1f} us)", tag[key]])
            say(f"{key}: {milliwatts:.2f} mW over {nanoseconds:.0f} ns of {workload}")
        peak_mw = figure(reports["b_pulse"], "power_mw", runs["b_pulse"])
        peak_pads_mw = figure(reports["b_pulse"], "pad_power_mw", runs["b_pulse"])

        # Breakdown of the runs
        after = {}
        for key, folder in runs.items():
            run = pathlib.Path(folder).name
            path = pathlib.Path(args.breakdown) / f"{run}.tsv"
            _, tables = read_breakdown(path)
            after[key] = run_breakdown(tables, run, path)
            check_sum(after[key], figure(reports[key], "power_mw", folder), run, path)
            say(f"{key}: breakdown {path}, core {after[key]['group']['Core']:.3f} mW, "
                f"{before['release']} {before['windows'][key]['table']['group']['Core']:.3f} mW")

        # Release targets
        chip = {"before": {key: window["power"] for key, window in before["windows"].items()},
                "after": {key: figure(reports[key], "power_mw", runs[key]) for key in runs}}
        core = {"before": {key: window["table"]["group"]["Core"] for key, window in before["windows"].items()},
                "after": {key: after[key]["group"]["Core"] for key in runs}}
        windows = before["windows"]
        targets = [
            ("Idle core power", IDLE_CORE_SHARE * core["before"]["idle"],
             f"half of {core['before']['idle']:.2f} in {windows['idle']['tag']}", core["after"]["idle"], "idle"),
            ("B-pulse chip power", chip["before"]["b_pulse"], windows["b_pulse"]["tag"], chip["after"]["b_pulse"],
             "b_pulse"),
            ("BIST chip power", chip["before"]["bist"], windows["bist"]["tag"], chip["after"]["bist"], "bist"),
        ]
        target_rows = []
        missed = 0
        for title, limit, source, value, key in targets:
            verdict = "pass" if value <= limit else "fail"
            target_rows.append([title, f"{limit:.2f}", source, f"{value:.2f}", tag[key], signed(limit - value),
                                verdict])
            say(f"{'ok  ' if verdict == 'pass' else 'FAIL'} {title} {value:.4f} mW in {tag[key]}, "
                f"at most {limit:.4f} mW")
            missed += verdict == "fail"

        # Average over a pulse repetition interval
        if bench_window(runs["b_pulse"]) == "the whole run":
            raise CannotRun(f"run {tag['b_pulse']} sets no power window, so it gives no sweep power")
        sweep_ns = {"before": sweep_length(windows["b_pulse"]["ns"], windows["b_pulse"]["tag"]),
                    "after": sweep_length(figure(reports["b_pulse"], "workload_ns", runs["b_pulse"]), tag["b_pulse"])}
        average_rows = []
        for title, figures in (("Chip", chip), ("Core", core)):
            for interval in PRI_US:
                earlier, later = (average_mw(figures[side]["b_pulse"], figures[side]["idle"], sweep_ns[side], interval)
                                  for side in ("before", "after"))
                average_rows.append([title, f"{interval:,.0f}", f"{earlier:.2f}", f"{later:.2f}",
                                     f"{signed(later - earlier, 2)} ({signed(100 * (later - earlier) / earlier, 0)}%)"])
                say(f"{title.lower()} average at {interval:.0f} us: {earlier:.2f} mW before, {later:.2f} mW after")

        # Display clock pad
        dsp_internal, dsp_switching, dsp_total = pad_power(runs["idle"], "u_pad_dsp_clk")
        gapped_mw = 1e3 * BOARD_LOAD_F * IO_VOLTS ** 2 * DSP_CLK_HZ
        say(f"u_pad_dsp_clk draws {dsp_total:.3f} mW in {tag['idle']}, of which {dsp_switching:.3f} mW switching, "
            f"against {gapped_mw:.3f} mW for 10 pF at 60 MHz")

        # Static drop per rail
        ir_rows = []
        for row in read_tsv(own / "ir_restate.tsv"):
            verdict = "pass" if float(row["scaled_pct"]) <= IR_LIMIT_PCT else "fail"
            ir_rows.append([row["net"], f"{float(row['peak_pct']):.3f}%", f"{float(row['scaled_pct']):.3f}%",
                            f"{LOAD_SCALE * float(row['peak_mv']):.2f} mV", row["where"], verdict])
        if not ir_rows:
            raise CannotRun(f"{own / 'ir_restate.tsv'} holds no rail")

        # Current density per rail and layer
        em_rows = {}
        for row in read_tsv(own / "em_check.tsv"):
            em_rows.setdefault(row["workload"], []).append(row)
        for key in ("b_pulse", "bist"):
            if key not in em_rows:
                raise CannotRun(f"{own / 'em_check.tsv'} has no rows for {key}")
        layers = list(dict.fromkeys((row["kind"], row["layer"]) for rows in em_rows.values() for row in rows))
        density_rows = []
        for kind, layer in layers:
            cells = [kind, layer]
            for key in ("b_pulse", "bist"):
                for net in ("VDD", "VSS"):
                    found = [row for row in em_rows[key] if (row["kind"], row["layer"], row["net"]) == (kind, layer, net)]
                    cells.append(f"{float(found[0]['percent']):.1f}%" if found else "none")
            density_rows.append(cells)
        worst = max((row for rows in em_rows.values() for row in rows), key=lambda row: float(row["percent"]))

        # Current per core supply pad
        pads = read_tsv(own / "pads.tsv")
        supply_rows = []
        for net in ("VDD", "VSS"):
            amperes = pad_currents(runs["b_pulse"], pads, net)
            expected = (peak_mw - peak_pads_mw) / 1e3 / CORE_VOLTS
            total = sum(amperes.values())
            if abs(total - expected) > SUM_TOLERANCE * expected:
                raise CannotRun(f"{net} pads carry {1e3 * total:.2f} mA, but the cells draw {1e3 * expected:.2f} mA")
            say(f"{net}: {len(amperes)} pads carry {1e3 * total:.2f} mA at peak, the cells draw {1e3 * expected:.2f} mA")
            for name, value in sorted(amperes.items()):
                supply_rows.append([name, net, f"{1e3 * value:.2f}", f"{1e3 * LOAD_SCALE * value:.2f}"])
        if len(supply_rows) != 12:
            raise CannotRun(f"found {len(supply_rows)} core supply pads, expected six VDD and six VSS")

        # Output pads on the I/O supply
        instances = read_tsv(pathlib.Path(runs["b_pulse"]) / "power" / "instances.tsv")
        output_pads = {row["pad"] for row in pads if "Out" in row["master"]}
        display = sum(float(row["total_w"]) for row in instances if row["instance"] in output_pads
                      and row["instance"].startswith("u_pad_dsp_"))
        other = sum(float(row["total_w"]) for row in instances if row["instance"] in output_pads
                    and not row["instance"].startswith("u_pad_dsp_"))
        found = sum(row["instance"] in output_pads for row in instances)
        if found != len(output_pads) or not output_pads:
            raise CannotRun(f"the power table has {found} of the {len(output_pads)} output pads")
        io_rows = []
        for title, watts in (("Display port (18 pads)", display), (f"Other outputs ({len(output_pads) - 18} pads)", other),
                             ("All outputs", display + other)):
            milliamperes = 1e3 * watts / IO_VOLTS
            io_rows.append([title, f"{1e3 * watts:.2f}", f"{milliamperes:.2f}",
                            f"{LOAD_SCALE * milliamperes / IO_PAIRS:.2f}"])
        io_pairs = sum(row["net"] == "IOVDD" for row in pads)
        if io_pairs != IO_PAIRS:
            raise CannotRun(f"found {io_pairs} IOVDD pads, expected {IO_PAIRS}")

        # TopMetal2 spacing
        spacing = None
        log = own / "tm2_spacing.log"
        try:
            text = log.read_text()
        except OSError as error:
            raise CannotRun(f"cannot read {log}: {error}")
        if match := re.search(r"(ok  |FAIL) TM2\.bR: .*?closest ([\d.]+) um", text):
            spacing = (match[1].strip(), float(match[2]))
        elif match := re.search(r"FAIL TM2\.bR: (\d+) places", text):
            spacing = ("FAIL", None)
        if spacing is None:
            raise CannotRun(f"{log} has no TM2.bR verdict")

        # Pad ring bus shapes that the grid analysis uses
        ring_rows = []
        for row in read_tsv(own / "grid_b_pulse_pad_ring.tsv"):
            ring_rows.append([row["net"], row["layer"], row["shape"], f"{float(row['ma']):.2f}", row["width"],
                              f"{float(row['percent']) / DERATING:.1f}%"])
        if not ring_rows:
            raise CannotRun(f"{own / 'grid_b_pulse_pad_ring.tsv'} holds no pad ring shape")
    except CannotRun as error:
        say(f"FAIL {error}")
        return 1

    # Write the document
    signoff, bist = tag["b_pulse"], tag["bist"]
    lines = [
        "Baguio-PC power report",
        "======================",
        "",
        "This page is generated by scripts/power_report.py (``make power-report``), so edit the script and",
        f"not the page. The figures come from layout run {args.layout} at commit {args.commit}, and each names",
        "the sign-off run folder that measured it. Power is at the typical corner (1.2 V core, 3.3 V I/O,",
        "25 C) on the final netlist with extracted parasitics. The core grid is fed only from the six VDD",
        "and six VSS core pads.",
        "",
        "Power per window",
        "----------------",
        "",
        "Pad power is almost all the output pads' power, drawn from the 3.3 V I/O supply. The rest is drawn",
        "from VDD. Macro power rests on the kit's typical SRAM Liberty model, so it is an estimate.",
        "",
    ]
    lines += table(["Window", "Power (mW)", "Macros (mW)", "Pads (mW)", "Testbench run and window", "Run"], power_rows)
    release = before["release"]
    lines += [
        "Release 1.2 targets",
        "-------------------",
        "",
        "Release 1.2 gates the clock of every data path unit and of each FIFO word, so that the core draws",
        f"little power between bearings. Its idle core power must be at most half of {release}'s, and its",
        f"B-pulse and BIST chip power must not exceed {release}'s. Core power is the power of every cell on",
        "VDD other than the pads and the macros, as scripts/power_breakdown.py adds it up. Chip power is the",
        f"power check's total. The {release} figures come from the committed breakdown described below.",
        "",
    ]
    lines += table(["Figure", "Limit (mW)", "Limit from", "Measured (mW)", "Run", "Margin (mW)", "Result"],
                   target_rows)
    if abs(sweep_ns["before"] - sweep_ns["after"]) < 10:
        length = f"{sweep_ns['after'] / 1e3:.2f} us in both {windows['b_pulse']['tag']} and {tag['b_pulse']}"
    else:
        length = (f"{sweep_ns['before'] / 1e3:.2f} us in {windows['b_pulse']['tag']} and "
                  f"{sweep_ns['after'] / 1e3:.2f} us in {tag['b_pulse']}")
    sweep_us = SWEEP_SAMPLES * SAMPLE_NS / 1e3
    lines += [
        "Average power",
        "-------------",
        "",
        "The chip is idle between sweeps for most of each pulse repetition interval (PRI), so its average",
        "power lies close to the idle figure. The table assumes one sweep in every interval and the chip",
        "idle for the rest of it, with BIST not run. Each average is",
        "",
        ".. code-block:: text",
        "",
        "   P_average = (P_sweep x t_sweep + P_idle x (PRI - t_sweep)) / PRI",
        "",
        "where P_sweep is the power of the B-pulse window and P_idle that of the idle window. t_sweep is the",
        "length of the B-pulse window, from the trigger of the last B pulse of the workload run to the last",
        f"display word of its bearing. It is {length}.",
        f"That is the {SWEEP_SAMPLES:,} samples of the sweep at 40 MS/s ({sweep_us:.3f} us) and "
        f"{sweep_ns['after'] / 1e3 - sweep_us:.2f} us of latency",
        "from the ADC pins to the display port.",
        "",
    ]
    lines += table(["Average", "PRI (us)",
                    f"{release}\n{windows['b_pulse']['run']} and {windows['idle']['run']} (mW)",
                    f"{args.layout}\n{names['b_pulse']} and {names['idle']} (mW)", "Change (mW)"], average_rows)
    lines += [
        f"Breakdown against {release}",
        "-" * len(f"Breakdown against {release}"),
        "",
        "scripts/power_breakdown.py breaks each window down from the instance powers and the final netlist",
        f"of its run (``make power-breakdown``). The {release} side is the committed table",
        f"{args.before}, which the script made from the {release} runs {windows['b_pulse']['run']},",
        f"{windows['idle']['run']} and {windows['bist']['run']} of commit {before['commit']}. make does not "
        "rebuild those runs, so you",
        "regenerate the table from their folders with ``make power-breakdown-before BEFORE_RUNS=...``.",
        "Each column names its run, and powers are in mW.",
        "",
        "The core groups are given without leakage, which has a row of its own, and register power includes",
        "the clock pins. A unit's own cells are its cells outside the clock network. Its clock share is its",
        "part of every clock cell below the trunk, in proportion to the number of sinks that the cell drives",
        "in the unit. The cells from the clock pads to the gates are not shared out. A row that one run",
        "lacks reads \"none\" there.",
        "",
    ]
    for key in ("b_pulse", "idle", "bist"):
        old_tag, new_tag = windows[key]["tag"], tag[key]
        old_table, new_table = windows[key]["table"], after[key]
        lines += [WINDOWS[key], "~" * len(WINDOWS[key]), "",
                  f"Run {old_tag} counts {windows[key]['text']},",
                  f"and run {new_tag} counts {power_window(reports[key], runs[key])[2]} from {bench_window(runs[key])}.",
                  ""]
        rows = []
        for group in GROUPS:
            rows.append([group, f"{old_table['group'][group]:.3f}", f"{new_table['group'][group]:.3f}",
                         signed(new_table["group"][group] - old_table["group"][group])])
        rows.append(["Chip", f"{chip_mw(old_table):.3f}", f"{chip_mw(new_table):.3f}",
                     signed(chip_mw(new_table) - chip_mw(old_table))])
        lines += table(["Group", old_tag, new_tag, "Change"], rows)
        order = list(dict.fromkeys([*new_table["unit"], *old_table["unit"], *new_table["clock share"],
                                    *old_table["clock share"]]))
        rows = []
        for unit in order:
            cells = [unit]
            for kind in ("unit", "clock share"):
                for mine, other in ((old_table, new_table), (new_table, old_table)):
                    if unit in mine[kind]:
                        cells.append(f"{mine[kind][unit]:.3f}")
                    else:
                        cells.append("none" if unit in other[kind] else "")
            rows.append(cells)
        lines += table(["Unit", f"{old_tag}\nown cells", f"{new_tag}\nown cells", f"{old_tag}\nclock share",
                        f"{new_tag}\nclock share"], rows)
    idle_mw = chip["after"]["idle"]
    agrees = abs(dsp_switching - gapped_mw) <= 0.02 * gapped_mw
    lines += [
        "Display clock pad",
        "-----------------",
        "",
        "dsp_clk runs whenever the core is out of reset, between bearings too, because the display processor",
        "of the inherited board expects a free-running clock. The chip does not stop it. In the idle window",
        f"of run {tag['idle']} its pad ``u_pad_dsp_clk`` draws {dsp_total:.2f} mW ({dsp_internal:.2f} mW internal "
        f"and {dsp_switching:.2f} mW",
        f"switching), {dsp_total / idle_mw:.0%} of the chip's idle power. On a board whose display processor "
        "accepts a gapped",
        "clock, stopping dsp_clk between bearings would save the pad's switching into the 10 pF load:",
        "",
        ".. code-block:: text",
        "",
        f"   {BOARD_LOAD_F * 1e12:g} pF x ({IO_VOLTS:g} V)^2 x {DSP_CLK_HZ / 1e6:g} MHz = {gapped_mw:.2f} mW",
        "",
        f"The power check's switching power of the pad, {dsp_switching:.2f} mW, "
        + ("agrees with it." if agrees else f"differs from it by {dsp_switching - gapped_mw:+.2f} mW."),
        "",
    ]
    lines += [
        "Static IR drop",
        "--------------",
        "",
        f"The drop is static, so it scales with the load. The limit is {IR_LIMIT_PCT:g}% per rail at {LOAD_SCALE} times",
        f"peak power. Run {signoff}, restated by scripts/ir_restate.py.",
        "",
    ]
    lines += table(["Rail", "Peak", f"{LOAD_SCALE} x peak", f"Worst at {LOAD_SCALE} x", "Worst place", "Result"], ir_rows)
    lines += [
        "Current density",
        "---------------",
        "",
        f"Each entry is the worst wire or via of its layer at {LOAD_SCALE} times the measured currents, as a share of",
        "the DC limit at 125 C. That limit is the technology LEF's DCCURRENTDENSITY, which is the SG13G2",
        "Process Specification's table in section 2.15 (Maximum Current Densities) for 11 years at 105 C",
        f"(note A.v), times {DERATING:.3f}, its restatement at 125 C by Black's equation as the Baguio-PC",
        f"specification derives it in section Power. The target is {EM_SHARE_PCT:g}% of that limit in every power wire and via.",
        "",
        f"B pulse from run {signoff}, BIST interval from run {bist}, checked by scripts/em_check.py.",
        "",
    ]
    lines += table(["Kind", "Layer", "B pulse VDD", "B pulse VSS", "BIST VDD", "BIST VSS"], density_rows)
    lines += [
        f"The worst entry is a {worst['kind']} on {worst['layer']} of {worst['net']} in the "
        f"{'B pulse' if worst['workload'] == 'b_pulse' else 'BIST interval'}, at {worst['where']}.",
        "",
        "Supply pads",
        "-----------",
        "",
        "Each pad's current is the sum of the segment currents that leave its bond pad in the grid analysis",
        f"of run {signoff}, and the twelve add up to the cells' current within {SUM_TOLERANCE:.0%}. The kit's I/O library",
        "(its README and the cell library datasheets at each corner, sections SG13G2_IOPADVDD and",
        "SG13G2_IOPADVSS) and its Liberty give no current rating for ``sg13g2_IOPadVdd`` or",
        "``sg13g2_IOPadVss``, so no rating is compared.",
        "",
    ]
    lines += table(["Pad", "Net", "At peak (mA)", f"At {LOAD_SCALE} x (mA)"], supply_rows)
    north = sum(float(row[2]) for row in supply_rows if "_north_" in row[0])
    both = sum(float(row[2]) for row in supply_rows)
    lines += [
        f"The three north pairs carry {north:.2f} mA of the {both:.2f} mA on both rails together "
        f"({100 * north / both:.0f}%).",
        "",
        "The pad cells' supply buses run through the whole pad ring, and the grid analysis takes the pads'",
        "supply pin shapes as wires. The worst of them per net and layer, at "
        f"{LOAD_SCALE} times the B-pulse currents of run {signoff},",
        "as a share of the DC limit at 125 C (scripts/grid_hotspots.py):",
        "",
    ]
    lines += table(["Net", "Layer", "Shape", f"At {LOAD_SCALE} x (mA)", "Width (um)", "Share of limit"], ring_rows)
    lines += [
        "The output pads draw from the I/O ring, which runs through every pad cell and is fed by four",
        "IOVDD and IOVSS pairs. The sign-off does not analyse that ring, so the current per pair assumes an",
        "even share. The kit gives no rating for ``sg13g2_IOPadIOVdd`` or ``sg13g2_IOPadIOVss`` either.",
        f"Run {signoff}, peak workload.",
        "",
    ]
    lines += table(["Outputs", "Power (mW)", "At 3.3 V (mA)", f"Per pair at {LOAD_SCALE} x (mA)"], io_rows)
    verdict, closest = spacing
    lines += [
        "TopMetal2 spacing",
        "-----------------",
        "",
        "TopMetal2 lines wider than 5 um keep 5 um from any line beside them for over 50 um (the kit's",
        f"TM2.bR). scripts/tm2_spacing.py reads the GDS of layout run {args.layout} and finds the closest such run",
        f"{'at ' + format(closest, '.2f') + ' um' if closest is not None else 'under 5 um'}, "
        f"which {'passes' if verdict == 'ok' else 'fails'}.",
        "",
    ]
    pathlib.Path(args.output).write_text("\n".join(lines))
    say(f"wrote {args.output}")
    if missed:
        say(f"FAIL {missed} of {len(targets)} release-1.2 targets missed")
        return 1
    say("PASS every release-1.2 target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
