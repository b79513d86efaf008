#!/usr/bin/env python3
"""Power breakdown by unit and by group."""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

PAD_PREFIX = "sg13g2_IOPad"
MACRO_PREFIX = "RM_IHPSG13_"
CLOCK_PORTS = ("core_clk", "adc_clk", "ring_clk")
TEST_PORT = "test_mode"
SUM_TOLERANCE = 0.001
FANOUT_DEPTH = 64

# Order of the unit table after the RTL units
LAST_UNITS = ("resets", "pad drivers", "clock network", "pads", "macros", "unattributed", "physical cells")


class CannotRun(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", flush=True)


class Cell:
    def __init__(self):
        self.pins = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False


def read_liberty(path):
    """Pin directions, clock pins and the kind of every cell of one library."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*);?')
    cells = {}
    stack = []
    for match in token.finditer(text):
        if match[1]:
            stack.append((match[1], match[2].strip().strip('"')))
            if match[1] == "cell" and len(stack) == 2:
                cells[stack[-1][1]] = Cell()
            continue
        if match[0] == "}":
            if not stack:
                raise CannotRun(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        cell = cells[stack[1][1]]
        name, value = match[3], match[4].strip().strip('"')
        group, argument = stack[-1]

        # Keep cell-level pins and buses only, not those of a test_cell
        if len(stack) == 3 and group in ("pin", "bus") and name == "direction":
            cell.pins[re.sub(r"\[.*", "", argument)] = value
        elif len(stack) == 3 and group == "pin" and name == "clock" and value == "true":
            cell.clock_pins.add(argument)
        elif len(stack) == 2 and name == "clock_gating_integrated_cell":
            cell.gate = True
        elif len(stack) == 3 and group in ("ff", "latch") and name in ("clocked_on", "enable"):
            cell.sequential = True
            cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
    if not cells:
        raise CannotRun(f"{path} defines no cell")
    return cells


def read_netlist(path):
    """Cell and pin connections of every instance of a flat Verilog netlist."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    identifier = r"(?:\\\S+(?: \[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+)"
    instances = {}
    modules = 0
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if not words or words[0] in ("wire", "input", "output", "inout", "endmodule"):
            continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] == "assign":
            raise CannotRun(f"{path} has an assign statement, which this script does not follow: {statement.strip()[:80]}")
        cell = words[0]
        match = re.match(r"\s*(\\\S+|\S+)\s*\((.*)\)\s*$", " ".join(words[1:]), re.S)
        if not match:
            raise CannotRun(f"{path}: cannot read the instance '{statement.strip()[:80]}'")
        name = match[1].lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", match[2]):
            found = re.findall(identifier, nets)
            pins[pin] = [net.lstrip("\\") for net in found if "'" not in net]
        instances[name] = (cell, pins)
    if modules != 1:
        raise CannotRun(f"{path} holds {modules} modules, expected one flat module")
    return instances


def read_power(path):
    rows = {}
    try:
        with open(path, newline="") as stream:
            table = csv.reader(stream, delimiter="\t")
            header = next(table, None)
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise CannotRun(f"{path} has the header {header}")
            for number, row in enumerate(table, 2):
                try:
                    internal, switching, leakage, total = (float(value) for value in row[2:6])
                except (ValueError, IndexError):
                    raise CannotRun(f"{path} line {number} cannot be read: {row}")
                if len(row) != 6 or abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                    raise CannotRun(f"{path} line {number} does not add up: {row}")
                rows[row[0]] = (row[1], internal, switching, leakage)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return rows


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        items = report["checks"]["power"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"cannot read the power figures of {path}: {error}")
    total = next((item.get("text", "") for item in items if item.get("name") == "total"), "")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not match:
        raise CannotRun(f"{path}: cannot read the power item '{total}'")
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "pad_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise CannotRun(f"{path} has no figure {name}")
    return figures, f"{match[1]}, mode {match[2]}, corner {match[3]}"


def unit_of(name):
    """RTL unit of a hierarchical instance or net name, or None."""
    parts = name.split(".")
    if parts[0].startswith("u_pad_") and len(parts) == 1:
        return "pads"
    if parts[0] != "u_core" or len(parts) < 3:
        return None
    block = re.sub(r"\[.*", "", parts[1])
    if re.fullmatch(r"u_\w*rst\w*_sync", block):
        return "resets"
    if not block.startswith("u_"):
        return None
    return f"u_core.{block}"


class Design:
    def __init__(self, instances, library):
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            info = library.get(cell)
            if info is None:
                continue
            for pin, nets in pins.items():
                direction = info.pins.get(pin)
                if direction is None:
                    raise CannotRun(f"pin {pin} of {name} is not in the Liberty of {cell}")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def kind(self, name):
        cell = self.instances[name][0]
        if cell.startswith(PAD_PREFIX):
            return "pad"
        if cell.startswith(MACRO_PREFIX):
            return "macro"
        info = self.library.get(cell)
        if info is None or "output" not in info.pins.values():
            return "physical"
        if info.gate:
            return "gate"
        if info.sequential:
            return "register"
        return "logic"

    def outputs(self, name):
        cell, pins = self.instances[name]
        info = self.library[cell]
        return [net for pin, nets in pins.items() if info.pins.get(pin) == "output" for net in nets]

    def port_pad(self, port):
        """Pad instance on a chip port, and the net that it drives into the core."""
        for name, pin in self.loads.get(port, []):
            if self.kind(name) == "pad":
                outputs = self.outputs(name)
                if len(outputs) != 1:
                    raise CannotRun(f"pad {name} on port {port} drives {len(outputs)} nets")
                return name, outputs[0]
        raise CannotRun(f"no input pad on port {port}")

    def source_pad(self, net):
        """Pad behind a net through buffers and inverters, and the count of inversions."""
        inversions = 0
        for _ in range(FANOUT_DEPTH):
            if net not in self.driver:
                return None, inversions
            name, _ = self.driver[net]
            if self.kind(name) == "pad":
                return name, inversions
            cell, pins = self.instances[name]
            inputs = [nets[0] for pin, nets in pins.items() if self.library[cell].pins.get(pin) == "input" and nets]
            if len(inputs) != 1:
                return None, inversions
            inversions += "inv" in cell
            net = inputs[0]
        return None, inversions


def trace_clocks(design):
    """Clock network cells of every clock port, with their sinks."""
    test_pad, _ = design.port_pad(TEST_PORT)
    network = {}
    sinks = {}
    stray = collections.Counter()
    for port in CLOCK_PORTS:
        _, root = design.port_pad(port)
        visited = {root}
        queue = collections.deque([root])
        while queue:
            net = queue.popleft()
            for name, pin in design.loads.get(net, []):
                cell, pins = design.instances[name]
                kind = design.kind(name)
                info = design.library.get(cell)
                if kind in ("register", "macro"):
                    if pin in info.clock_pins:
                        if sinks.get(name, (port,))[0] != port:
                            raise CannotRun(f"{name} is clocked from both {sinks[name][0]} and {port}")
                        sinks[name] = (port, net)
                    else:
                        stray[f"{cell}.{pin}"] += 1
                    continue
                if kind in ("pad", "physical"):
                    stray[f"{cell}.{pin}"] += 1
                    continue
                if kind == "gate" and pin not in info.clock_pins:
                    stray[f"{cell}.{pin}"] += 1
                    continue

                # Follow a clock multiplexer only through the input that test_mode low selects
                if {"A0", "A1", "S"} <= set(pins):
                    select, inversions = design.source_pad(pins["S"][0])
                    if select != test_pad:
                        raise CannotRun(f"clock multiplexer {name} is not selected by {TEST_PORT}")
                    if pin != ("A1" if inversions % 2 else "A0"):
                        continue
                if name in network:
                    if network[name]["port"] != port:
                        raise CannotRun(f"{name} is on the trees of both {network[name]['port']} and {port}")
                    continue
                network[name] = {"port": port, "cell": cell, "input": net, "gate": kind == "gate"}
                for output in design.outputs(name):
                    if output not in visited:
                        visited.add(output)
                        queue.append(output)
    return network, sinks, stray


def clock_levels(design, network, sinks, units):
    """Level of every clock network cell and of every sink."""
    children = collections.defaultdict(list)
    for name, entry in network.items():
        driver = design.driver.get(entry["input"], (None,))[0]
        entry["parent"] = driver if driver in network else None
        if entry["parent"]:
            children[entry["parent"]].append(name)
    sink_children = collections.defaultdict(list)
    for name, (port, net) in sinks.items():
        driver = design.driver.get(net, (None,))[0]
        sink_children[driver if driver in network else None].append(name)

    # Mark cells above a gate and cells below one
    feeds_gate = {}

    def above(name):
        if name not in feeds_gate:
            feeds_gate[name] = False
            feeds_gate[name] = any(network[child]["gate"] or above(child) for child in children[name])
        return feeds_gate[name]

    sys.setrecursionlimit(10000)
    for name in network:
        above(name)
    gated_ports = {entry["port"] for entry in network.values() if entry["gate"]}

    def below(name):
        while name:
            if network[name]["gate"]:
                return True
            name = network[name]["parent"]
        return False

    def tree_level(port):
        return "ungated trees" if port in gated_ports else "tree"

    for name, entry in network.items():
        if entry["gate"]:
            entry["level"] = "gates"
        elif below(name):
            entry["level"] = "below the gates"
        elif feeds_gate[name]:
            entry["level"] = "to the gates"
        elif children[name] or sink_children[name]:
            entry["level"] = tree_level(entry["port"])
        else:
            entry["level"] = None

    # Give a dummy load the level of the cell that drives it
    for name, entry in network.items():
        if entry["level"] is None:
            parent = network.get(entry["parent"])
            if parent is None:
                entry["level"] = "to the gates" if entry["port"] in gated_ports else "tree"
            else:
                entry["level"] = "below the gates" if parent["gate"] else parent["level"]

    sink_level = {}
    for name, (port, net) in sinks.items():
        driver = design.driver.get(net, (None,))[0]
        if driver in network:
            parent = network[driver]
            sink_level[name] = (port, "below the gates" if parent["gate"] else parent["level"])
        else:
            sink_level[name] = (port, "to the gates" if port in gated_ports else "tree")

    # Count the sinks below every cell, by unit
    below_units = {}

    def spread(name):
        if name not in below_units:
            counts = collections.Counter(sink_unit(sink, units) for sink in sink_children[name])
            for child in children[name]:
                counts.update(spread(child))
            below_units[name] = counts
        return below_units[name]

    for name in network:
        spread(name)
    return sink_level, below_units


def sink_unit(name, units):
    """Unit of a sink, a macro going with the RTL unit that holds it."""
    return unit_of(name) or units[name]


def attribute(design, network):
    """Unit of every instance outside the clock network, and the rule that gave it."""
    units = {}
    rules = {}
    for name in design.instances:
        kind = design.kind(name)
        if name in network:
            units[name], rules[name] = "clock network", "clock network"
        elif kind == "pad":
            units[name], rules[name] = "pads", "pad or macro cell"
        elif kind == "macro":
            units[name], rules[name] = "macros", "pad or macro cell"
        elif kind == "physical":
            units[name], rules[name] = "physical cells", "physical cell"
        elif unit_of(name):
            units[name], rules[name] = unit_of(name), "instance name"

    # Name an unnamed cell after its output net
    for name in design.instances:
        if name in units:
            continue
        for net in design.outputs(name):
            if unit_of(net) and unit_of(net) != "pads":
                units[name], rules[name] = unit_of(net), "output net name"
                break

    # Follow the fanout of the rest to the first named register, gate, macro or pad
    # Where that depth reaches several units, the unit with most endpoints takes the cell.
    shared = []
    for name in design.instances:
        if name in units:
            continue
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        for _ in range(FANOUT_DEPTH):
            following = []
            for current in frontier:
                for net in design.outputs(current):
                    for load, _ in design.loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        kind = design.kind(load)
                        if kind in ("register", "gate", "macro"):
                            if unit_of(load):
                                found[unit_of(load)] += 1
                        elif kind == "pad":
                            found["pad drivers"] += 1
                        elif kind == "logic" and load not in network:
                            following.append(load)
            if found or not following:
                break
            frontier = following
        if found:
            best = max(found.values())
            units[name] = sorted(unit for unit, count in found.items() if count == best)[0]
            rules[name] = "fanout to a pad" if units[name] == "pad drivers" else "fanout to a register"
            if len(found) > 1:
                shared.append(name)
        else:
            units[name], rules[name] = "unattributed", "unattributed"
    return units, rules, shared


def milliwatts(power, names, columns=(1, 2, 3)):
    return 1e3 * sum(power[name][column] for name in names for column in columns)


def table(header, rows):
    """reStructuredText simple table."""
    rows = [[re.sub(r"^-(0\.0+)$", r"\1", str(cell)) for cell in row] for row in rows]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                                 for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def breakdown(folder, library, output):
    name = folder.name
    figures, window = read_report(folder)
    say(f"{name}: reading {folder / 'layout' / 'final.v'}")
    instances = read_netlist(folder / "layout" / "final.v")
    say(f"{name}: {len(instances)} instances, reading {folder / 'power' / 'instances.tsv'}")
    power = read_power(folder / "power" / "instances.tsv")

    # Match the power table with the netlist
    missing = [instance for instance in instances if instance not in power]
    if missing:
        raise CannotRun(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")
    # Add the supply pads, which the netlist without supply pins leaves out
    supply = [row for row in power if row not in instances and power[row][0].startswith(PAD_PREFIX)]
    for row in supply:
        instances[row] = (power[row][0], {})
    extra = [row for row in power if row not in instances]
    say(f"{name}: {len(supply)} supply pads and {len(extra)} physical cells are only in the power table")
    extra_mw = milliwatts(power, extra)
    if extra_mw > 0:
        raise CannotRun(f"{len(extra)} power rows are not in the netlist and draw {extra_mw:.6f} mW")
    unknown = collections.Counter()
    for instance, (cell, _) in instances.items():
        if cell not in library:
            unknown[cell] += sum(power[instance][1:])
    unknown = sorted(cell for cell, watts in unknown.items() if watts > 0)
    if unknown:
        raise CannotRun(f"cells without Liberty draw power: {', '.join(unknown)}")
    for instance, (cell, _) in instances.items():
        if power[instance][0] != cell:
            raise CannotRun(f"{instance} is {cell} in the netlist and {power[instance][0]} in the power table")

    design = Design(instances, library)
    network, sinks, stray = trace_clocks(design)
    say(f"{name}: {len(network)} clock network cells and {len(sinks)} sinks")
    if stray:
        say(f"{name}: clock nets also reach {', '.join(f'{pin} x{count}' for pin, count in stray.most_common())}")
    odd = collections.Counter(entry["cell"] for entry in network.values()
                              if not re.search(r"_(buf|inv|mux2|slgcp)_\d+$", entry["cell"]))
    if odd:
        say(f"{name}: clock network cells that are not buffers, inverters, multiplexers or gates: {dict(odd)}")
    unclocked = [instance for instance in instances if design.kind(instance) == "register" and instance not in sinks]
    if unclocked:
        raise CannotRun(f"{len(unclocked)} registers are on no clock tree, such as {unclocked[0]}")
    units, rules, shared = attribute(design, network)
    sink_level, below_units = clock_levels(design, network, sinks, units)
    say(f"{name}: {len(shared)} cells ({milliwatts(power, shared):.3f} mW) reach more than one unit "
        "at the first depth of their fanout that reaches any")

    # Groups
    kinds = collections.defaultdict(list)
    for instance in instances:
        kinds[design.kind(instance)].append(instance)
    core = [instance for instance in instances if design.kind(instance) not in ("pad", "macro", "physical")]
    clock = list(network)
    registers = kinds["register"]
    logic = [instance for instance in core if instance not in network and design.kind(instance) != "register"]
    group_rows = [
        ("Clock network", clock, (1, 2)),
        ("Registers", registers, (1, 2)),
        ("Combinational logic", logic, (1, 2)),
        ("Leakage of the core cells", core, (3,)),
    ]
    core_mw = milliwatts(power, core)
    pads_mw = milliwatts(power, kinds["pad"])
    macros_mw = milliwatts(power, kinds["macro"])
    physical_mw = milliwatts(power, kinds["physical"])
    total_mw = core_mw + pads_mw + macros_mw + physical_mw + extra_mw
    difference = total_mw - figures["power_mw"]
    say(f"{name}: core {core_mw:.3f} mW, pads {pads_mw:.3f} mW, macros {macros_mw:.3f} mW, "
        f"total {total_mw:.3f} mW against {figures['power_mw']:.3f} mW in report.json ({difference:+.6f} mW)")
    if abs(difference) > SUM_TOLERANCE * figures["power_mw"]:
        raise CannotRun(f"the instances add up to {total_mw:.3f} mW, but report.json gives {figures['power_mw']:.3f} mW")

    records = []
    lines = [f"Power breakdown of {name}", "=" * len(f"Power breakdown of {name}"), ""]
    lines += [f"Run {folder} ({window}). Powers are in mW.",
              "The core is every cell on VDD other than the pads and the macros.", ""]

    # Table by group
    rows = []
    for title, names, columns in group_rows:
        value = milliwatts(power, names, columns)
        rows.append([title, len(names), f"{value:.3f}", f"{100 * value / core_mw:.1f}%"])
        records.append(("group", title, len(names), 0, milliwatts(power, names, (1,)) if columns != (3,) else 0,
                        milliwatts(power, names, (2,)) if columns != (3,) else 0,
                        value if columns == (3,) else 0, value))
    rows.append(["Core", len(core), f"{core_mw:.3f}", "100.0%"])
    records.append(("group", "Core", len(core), 0, milliwatts(power, core, (1,)), milliwatts(power, core, (2,)),
                    milliwatts(power, core, (3,)), core_mw))
    for title, names, value in (("Pads", kinds["pad"], pads_mw), ("Macros", kinds["macro"], macros_mw)):
        rows.append([title, len(names), f"{value:.3f}", ""])
        records.append(("group", title, len(names), 0, milliwatts(power, names, (1,)), milliwatts(power, names, (2,)),
                        milliwatts(power, names, (3,)), value))
    rows.append(["Chip", len(instances), f"{total_mw:.3f}", ""])
    rows.append(["report.json power_mw", "", f"{figures['power_mw']:.3f}", ""])
    rows.append(["Chip less report.json", "", f"{difference:+.6f}", ""])
    lines += ["By group", "--------", ""]
    lines += table(["Group", "Cells", "Power", "Share of core"], rows)
    tool = {"clock": (clock, "clock_power_mw"), "registers": (registers, "sequential_power_mw"),
            "logic": (logic, "combinational_power_mw")}
    lines += ["Each group with its own leakage, against the groups of report.json:", ""]
    rows = []
    for title, (names, figure) in tool.items():
        value = milliwatts(power, names)
        rows.append([title, f"{value:.3f}", figure, f"{figures[figure]:.3f}", f"{value - figures[figure]:+.3f}"])
    lines += table(["Group", "Power", "report.json", "Figure", "Difference"], rows)

    # Table by unit
    by_unit = collections.defaultdict(list)
    for instance, unit in units.items():
        by_unit[unit].append(instance)
    order = sorted((unit for unit in by_unit if unit not in LAST_UNITS),
                   key=lambda unit: -milliwatts(power, by_unit[unit]))
    order += [unit for unit in LAST_UNITS if unit in by_unit]
    rows = []
    for unit in order:
        names = by_unit[unit]
        flops = [instance for instance in names if design.kind(instance) == "register"]
        others = [instance for instance in names if design.kind(instance) != "register"]
        value = milliwatts(power, names)
        on_vdd = unit not in ("pads", "macros", "physical cells")
        rows.append([unit, len(names), len(flops), f"{milliwatts(power, flops, (1, 2)):.3f}",
                     f"{milliwatts(power, others, (1, 2)):.3f}", f"{milliwatts(power, names, (3,)):.4f}",
                     f"{value:.3f}", f"{100 * value / core_mw:.1f}%" if on_vdd else ""])
        records.append(("unit", unit, len(names), len(flops), milliwatts(power, names, (1,)),
                        milliwatts(power, names, (2,)), milliwatts(power, names, (3,)), value))
    lines += ["By unit", "-------", ""]
    lines += ["Register and other power is given without leakage, which has its own column.", ""]
    lines += table(["Unit", "Cells", "Registers", "Register power", "Other power", "Leakage", "Total", "Share of core"], rows)

    # Attribution rules
    rows = []
    for rule in ("instance name", "output net name", "fanout to a register", "fanout to a pad", "clock network",
                 "pad or macro cell", "physical cell", "unattributed"):
        names = [instance for instance, given in rules.items() if given == rule]
        value = milliwatts(power, names)
        rows.append([rule, len(names), f"{value:.3f}"])
        records.append(("rule", rule, len(names), 0, milliwatts(power, names, (1,)), milliwatts(power, names, (2,)),
                        milliwatts(power, names, (3,)), value))
    lines += ["Cells are given to a unit by the first rule that applies, in the order of this table.", ""]
    lines += table(["Rule", "Cells", "Power"], rows)

    # Clock network by level
    rows = []
    for port in CLOCK_PORTS:
        for level in ("to the gates", "gates", "below the gates", "ungated trees", "tree"):
            names = [instance for instance, entry in network.items() if entry["port"] == port and entry["level"] == level]
            count = sum(1 for sink, given in sink_level.items() if given == (port, level))
            if not names and not count:
                continue
            rows.append([f"{port} {level}", len(names), count, f"{milliwatts(power, names, (1,)):.3f}",
                         f"{milliwatts(power, names, (2,)):.3f}", f"{milliwatts(power, names, (3,)):.4f}",
                         f"{milliwatts(power, names):.3f}"])
            records.append(("clock", f"{port} {level}", len(names), count, milliwatts(power, names, (1,)),
                            milliwatts(power, names, (2,)), milliwatts(power, names, (3,)), milliwatts(power, names)))
    rows.append(["Clock network", len(network), len(sinks), f"{milliwatts(power, clock, (1,)):.3f}",
                 f"{milliwatts(power, clock, (2,)):.3f}", f"{milliwatts(power, clock, (3,)):.4f}",
                 f"{milliwatts(power, clock):.3f}"])
    lines += ["Clock network by level", "----------------------", ""]
    lines += ["Sinks are the register and macro clock pins that each level drives directly.", ""]
    lines += table(["Level", "Cells", "Sinks", "Internal", "Switching", "Leakage", "Total"], rows)
    for port in CLOCK_PORTS:
        for level in ("to the gates", "gates", "below the gates", "ungated trees", "tree"):
            cells = collections.Counter(entry["cell"] for entry in network.values()
                                        if entry["port"] == port and entry["level"] == level)
            if cells:
                lines.append(f"* {port} {level}: " + ", ".join(f"{count} {cell}" for cell, count in cells.most_common()))
    lines.append("")

    # Clock network below the trunk, shared out by the sinks' units
    shares = collections.Counter()
    sink_count = collections.Counter(sink_unit(sink, units) for sink in sinks)
    for instance, entry in network.items():
        if entry["level"] == "to the gates":
            continue
        counts = below_units[instance]
        total = sum(counts.values())
        value = milliwatts(power, [instance])
        if not total:
            driver = entry["parent"]
            counts = below_units.get(driver) or collections.Counter({"no sink in mode func": 1})
            total = sum(counts.values())
        for unit, count in counts.items():
            shares[unit] += value * count / total
    rows = []
    for unit, value in sorted(shares.items(), key=lambda item: -item[1]):
        rows.append([unit, sink_count[unit], f"{value:.3f}"])
        records.append(("clock share", unit, 0, sink_count[unit], 0, 0, 0, value))
    trunk = [instance for instance, entry in network.items() if entry["level"] == "to the gates"]
    lines += ["Every clock cell below the trunk is shared out over the units of the sinks that it drives,",
              "in proportion to their number. The cells from the pads to the gates are not shared out.", ""]
    lines += table(["Unit of the sinks", "Sinks", "Clock power"], rows)
    lines += [f"The cells from the pads to the gates ({len(trunk)}) draw {milliwatts(power, trunk):.3f} mW.", ""]

    output.mkdir(parents=True, exist_ok=True)
    (output / f"{name}.rst").write_text("\n".join(lines))
    with open(output / f"{name}.tsv", "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["run", "table", "row", "cells", "registers_or_sinks", "internal_mw", "switching_mw",
                         "leakage_mw", "total_mw"])
        for record in records:
            writer.writerow([name, *record[:4], *(f"{value:.6f}" for value in record[4:])])
    print("\n".join(lines), flush=True)
    unattributed = [instance for instance, rule in rules.items() if rule == "unattributed"]
    say(f"{name}: {len(unattributed)} cells ({milliwatts(power, unattributed):.3f} mW) stay unattributed")
    say(f"{name}: wrote {output / (name + '.rst')} and {output / (name + '.tsv')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders with power/instances.tsv and layout/final.v")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells, for their pin directions")
    parser.add_argument("--output", required=True, help="folder for the tables")
    args = parser.parse_args()

    try:
        library = {}
        for path in args.liberty:
            cells = read_liberty(path)
            say(f"read {len(cells)} cells from {path}")
            library.update(cells)
        for run in args.runs:
            breakdown(pathlib.Path(run), library, pathlib.Path(args.output))
    except CannotRun as error:
        say(f"FAIL {error}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
