# Offset-binary input on the spare cells

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from openroad import Design, Tech
from eco_wires import decode, encode, pin_name, element_boxes, say, fail

LOW = {"Metal1", "Metal2", "Metal3", "Via1", "Via2"}
from eco_split import split, NoCut

START = os.environ["ECO_START"]
OUT = os.environ["ECO_OUT"]
PLAN = os.environ["ECO_PLAN"]
CELLS = os.environ["ECO_CELLS"]
FANOUT = 8

tech = Tech()
design = Design(tech)
design.readDb(START)
block = design.getBlock()
dbtech = block.getDb().getTech()
say(f"read {START}")

insts = {i.getName().replace("\\", ""): i for i in block.getInsts()}


def inst(name):
    if name not in insts:
        fail(f"no instance {name}")
    return insts[name]


def iterm(name, pin):
    term = inst(name).findITerm(pin)
    if term is None:
        fail(f"no pin {name}/{pin}")
    return term


def loads(net):
    return [t for t in net.getITerms() if t.isInputSignal()]


def driver(net):
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def where(item):
    if isinstance(item, __import__("odb").dbITerm):
        item = item.getInst()
    x, y = item.getLocation()
    return x, y


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Spare clusters
clusters = {}
for name, instance in insts.items():
    match = re.match(r"spare_(\d+_\d+)_(.+)$", name)
    if match:
        clusters.setdefault(match.group(1), {})[match.group(2)] = instance
centres = {}
for key, cells in clusters.items():
    points = [c.getLocation() for c in cells.values()]
    centres[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
say(f"{len(clusters)} spare clusters")

used = {}


# Take free cells of the given kinds from the cluster nearest a point
def take(part, kinds, point, *more):
    points = (point,) + more
    for key in sorted(centres, key=lambda k: (sum(distance(centres[k], p) for p in points), k)):
        cells = clusters[key]
        names = [f"spare_{key}_{kind}" for kind in kinds]
        if all(kind in cells for kind in kinds) and not any(n in used for n in names):
            for name in names:
                used[name] = part
            say(f"{part}: cluster spare_{key}, {sum(distance(centres[key], p) for p in points) / 1000:.1f} um from the logic")
            return [cells[kind] for kind in kinds]
    fail(f"{part}: no cluster has free {kinds}")


def centroid(pattern):
    points = [i.getLocation() for n, i in insts.items() if re.fullmatch(pattern, n)]
    if not points:
        fail(f"no instance matches {pattern}")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def is_buffer(master):
    return re.fullmatch(r"sg13g2_buf_\d+", master.getName()) is not None


# Follow a buffered signal to its whole tree of nets
def buffer_tree(net):
    while True:
        source = driver(net)
        if source is None or not is_buffer(source.getInst().getMaster()):
            break
        net = source.getInst().findITerm("A").getNet()
    root = net
    tree, todo = [], [root]
    while todo:
        current = todo.pop()
        tree.append(current)
        for load in loads(current):
            if is_buffer(load.getInst().getMaster()):
                out = [t for t in load.getInst().getITerms() if t.isOutputSignal()][0].getNet()
                if out is not None:
                    todo.append(out)
    return root, tree


# Tap the copy of a signal nearest a point that has room for one more load
# Where every copy is at the fanout limit, the cluster's buffer takes over the
# load nearest the point together with the new one.
def tap(signal, net, point):
    root, tree = buffer_tree(net)
    room = [n for n in tree if len(loads(n)) < FANOUT]
    if room:
        best = min(room, key=lambda n: (min(distance(where(t), point) for t in n.getITerms()), n.getName()))
        say(f"{signal}: tap {best.getName()} ({len(loads(best))} loads) of the tree from {root.getName()}")
        return best
    (buffer,) = take(f"{signal} buffer", ["buf"], point)
    relief = new_net(f"adc_format_{signal.replace(' ', '_')}")
    options = sorted(((distance(where(t), point), pin_name(t), n) for n in tree for t in loads(n)), key=lambda o: o[:2])
    for _, name, full in options:
        if can_split(full, {name}):
            break
    else:
        fail(f"{signal}: no load of the tree from {root.getName()} can be cut off its wire")
    say(f"{signal}: every copy is at the fanout limit, {buffer.getName()} takes {name} off {full.getName()}")
    move_pins(full, {name}, relief, f"{signal} through a spare buffer")
    connect(buffer.findITerm("A"), full, f"{signal} through a spare buffer")
    connect(buffer.findITerm("X"), relief, f"{signal} through a spare buffer")
    return relief


# Clock leaf of a root with room, nearest a point
def clock_leaf(root_pattern, point, gated_ok=False):
    best = None
    for net in block.getNets():
        name = net.getName()
        if not name.startswith("clknet_leaf_") or not re.search(root_pattern, name):
            continue
        sinks = [t for t in loads(net) if t.getInst().getMaster().isSequential()]
        if not sinks or len(loads(net)) >= FANOUT:
            continue
        gap = min(distance(where(t), point) for t in sinks)
        if best is None or (gap, name) < best[0]:
            best = ((gap, name), net)
    if best is None:
        fail(f"no clock leaf of {root_pattern} with room")
    net = best[1]
    say(f"clock leaf {net.getName()} ({len(loads(net))} loads), {best[0][0] / 1000:.1f} um away")
    return net


changes = []
tapped = set()
new_nets = set()
moved = {}


def connect(term, net, why):
    instance = term.getInst()
    instance.setDoNotTouch(False)
    old = term.getNet()
    if old is not None:
        old.setDoNotTouch(False)
        term.disconnect()
    term.connect(net)
    changes.append((pin_name(term), old.getName() if old is not None else "", net.getName(), why))


def new_net(name):
    net = block.findNet(name)
    if net is not None:
        fail(f"net {name} exists already")
    net = __import__("odb").dbNet_create(block, name)
    new_nets.add(name)
    return net


# Sort the loads of a sample bit into DC removal and the rest
def reaches(instance, seen):
    if instance.getMaster().isSequential() or instance.getMaster().isBlock():
        return {instance.getName().replace("\\", "")}
    if instance.getName() in seen:
        return set()
    seen.add(instance.getName())
    found = set()
    for term in instance.getITerms():
        if term.isOutputSignal() and term.getNet() is not None:
            for load in loads(term.getNet()):
                found |= reaches(load.getInst(), seen)
    return found


def in_dc_remove(term):
    instance = term.getInst()
    if instance.getMaster().isSequential():
        return False
    registers = reaches(instance, set())
    dc = {r for r in registers if r.startswith("u_core.u_dc_remove.")}
    if dc and dc != registers:
        return None
    return bool(dc)


def can_split(net, move):
    keep = {pin_name(t) for t in net.getITerms()} - move
    try:
        split(dbtech, net.getName(), decode(net), list(net.getITerms()), keep, move)
    except NoCut:
        return False
    return True


# Move some pins of a net to a new net, splitting its wire
def move_pins(net, move, new, why):
    keep = {pin_name(t) for t in net.getITerms()} - move
    elements = decode(net)
    terms = list(net.getITerms())

    # Reroute a net whole where it has no wire above Metal3
    # Only the masks that the change may alter move then, and no cut of the
    # old wire is needed.
    if not {layer for e in elements for layer, _ in element_boxes(dbtech, e)} - LOW:
        for term in list(net.getITerms()):
            if pin_name(term) in move:
                connect(term, new, why)
        __import__("odb").dbWire_destroy(net.getWire())
        say(f"{net.getName()}: {len(move)} pins move to {new.getName()}, {len(keep)} stay; "
            "both rerouted whole, since the old wire has nothing above Metal3")
        moved[net.getName()] = "reroute"
        moved[new.getName()] = {"from": net.getName(), "elements": 0}
        return
    try:
        kept, gone, removed, dropped = split(dbtech, net.getName(), elements, terms, keep, move)
    except NoCut as problem:
        fail(str(problem))
    say(f"{net.getName()}: {len(move)} pins move to {new.getName()}, {len(keep)} stay; "
        f"cut {removed[1]} {removed[2][:2]}-{removed[3][:2]}, {dropped} loose pieces dropped")
    for term in list(net.getITerms()):
        if pin_name(term) in move:
            connect(term, new, why)
    __import__("odb").dbWire_destroy(net.getWire())
    encode(block, net, kept)
    encode(block, new, gone)
    moved[net.getName()] = {"cut": [removed[1], list(removed[2][:2]), list(removed[3][:2])], "kept": len(kept)}
    moved[new.getName()] = {"from": net.getName(), "elements": len(gone)}


# Move the DC removal loads of a net to a new net
def move_loads(net, new, why):
    move, shared = set(), []
    for term in loads(net):
        side = in_dc_remove(term)
        if side is None:
            shared.append(term)
        elif side:
            move.add(pin_name(term))
    move_pins(net, move, new, why)
    return shared


# Liberty functions of the cells, for the polarity of a load select
def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def evaluate(text, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|[01]", text)
    position = 0

    def atom():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1 - atom()
        if token == "(":
            value = either()
            position += 1
            return value
        if token in "01":
            return int(token)
        return values[token]

    def both():
        nonlocal position
        value = atom()
        while position < len(tokens) and (tokens[position] == "*" or tokens[position] not in "+^)"):
            if tokens[position] == "*":
                position += 1
            value &= atom()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in "+^":
            operator = tokens[position]
            position += 1
            other = both()
            value = value | other if operator == "+" else value ^ other
        return value

    return either()


FUNCTIONS = liberty_functions(os.path.join(os.environ["PLATFORM_DIR"], "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))


# Find the select value at which a register's D input follows a given net
# The D cone is evaluated back to the select, to register outputs and to
# three gates deep, for every value of the other nets that it reaches.
def follow_value(register, select, follow):
    import itertools
    leaves = []
    copies = buffer_tree(select)[1]

    def walk(net, depth):
        if net in copies or net == follow or net in leaves:
            return
        source = driver(net)
        if source is None or depth == 0 or source.getInst().getMaster().isSequential():
            leaves.append(net)
            return
        for term in source.getInst().getITerms():
            if term.isInputSignal() and term.getNet() is not None:
                walk(term.getNet(), depth - 1)

    d_net = register.findITerm("D").getNet()
    walk(d_net, 3)

    def value(net, known):
        if net in known:
            return known[net]
        source = driver(net)
        master = source.getInst().getMaster().getName()
        function = FUNCTIONS[master][source.getMTerm().getName()]
        pins = {t.getMTerm().getName(): value(t.getNet(), known)
                for t in source.getInst().getITerms() if t.isInputSignal() and t.getNet() is not None}
        return evaluate(function, pins)

    found = []
    for level in (0, 1):
        if all(value(d_net, dict(zip(leaves + copies + [follow], combo + (level,) * len(copies) + (f,))))
               == f for combo in itertools.product((0, 1), repeat=len(leaves)) for f in (0, 1)):
            found.append(level)
    if len(found) != 1:
        fail(f"{register.getName()}: D follows {follow.getName()} at select values {found} of {select.getName()}")
    return found[0]


# Find the logic in the frozen netlist
frame41 = inst("u_core.u_ring.frame[41]")
frame42_q = iterm("u_core.u_ring.frame[42]", "Q").getNet()
frame41_q = frame41.findITerm("Q").getNet()
old_frame_d = frame41.findITerm("D").getNet()
frame_d_gate = driver(old_frame_d)
if frame_d_gate is None or frame_d_gate.getInst().getMaster().getName() != "sg13g2_nor2b_1":
    fail("frame[41] D is not driven by the nor2b of ring_load and frame[42]")
if frame_d_gate.getInst().findITerm("B_N").getNet() != frame42_q:
    fail("frame[41] D gate does not read frame[42]")
ring_load_net = frame_d_gate.getInst().findITerm("A").getNet()

# Holding register select: the o21ai ahead of holding_config[36] (dsp_select)
holding_d_gate = driver(iterm("u_core.u_ring.holding_config[36]", "D").getNet())
accept_net = holding_d_gate.getInst().findITerm("A2").getNet()

# Pending and active selects, from bit 0 of each register
pending_d_gate = driver(iterm("u_core.u_ring_cdc.config_pending[0]", "D").getNet())
copy_net = pending_d_gate.getInst().findITerm("A2").getNet()
active_d_gate = driver(iterm("u_core.u_sweep.config_active[0]", "D").getNet())
start_net = active_d_gate.getInst().findITerm("A2").getNet()
for gate in (holding_d_gate, pending_d_gate, active_d_gate):
    if gate is None or gate.getInst().getMaster().getName() != "sg13g2_o21ai_1":
        fail("a configuration bit's D input is not the o21ai load multiplexer")

pending_reset = iterm("u_core.u_ring_cdc.config_pending[0]", "RESET_B").getNet()
active_reset = iterm("u_core.u_sweep.config_active[0]", "RESET_B").getNet()

# Holding bit and frame reload
holding_point = centroid(r"u_core\.u_ring\.holding_config\[\d+\]")
holding_ff, holding_mux, holding_inv = take("holding bit", ["ff_0", "mux2", "inv_0"], holding_point)
(frame_mux,) = take("frame reload", ["mux2"], where(frame41))
pending_ff, pending_mux = take("pending bit", ["ff_0", "mux2"], centroid(r"u_core\.u_ring_cdc\.config_pending\[\d+\]"))
active_ff, active_mux = take("active bit", ["ff_0", "mux2"], centroid(r"u_core\.u_sweep\.config_active\[\d+\]"))

holding_d = new_net("adc_format_holding_d")
holding_q = new_net("u_core.holding_config\\[165\\]")
holding_reset = new_net("adc_format_holding_reset_n")
frame_d = new_net("adc_format_frame_d")
pending_d = new_net("adc_format_pending_d")
pending_q = new_net("u_core.config_pending\\[165\\]")
active_d = new_net("adc_format_active_d")
active_q = new_net("u_core.config_active\\[165\\]")

ring_leaf = clock_leaf(r"ring_clk", where(holding_ff))
connect(holding_ff.findITerm("CLK"), ring_leaf, "ring_clk leaf")
connect(holding_inv.findITerm("Y"), holding_reset, "reset held off by the inverted tie")
connect(holding_ff.findITerm("RESET_B"), holding_reset, "no reset")
connect(holding_ff.findITerm("D"), holding_d, "holding bit")
connect(holding_ff.findITerm("Q"), holding_q, "holding bit")
# Mux inputs by the select's polarity in the frozen logic
def mux_inputs(name, register, select, follow):
    level = follow_value(register, select, follow)
    say(f"{name}: {register.getName()} follows {follow.getName()} with {select.getName()} at {level}")
    return ("A1", "A0") if level else ("A0", "A1")


hold_pin, load_pin = mux_inputs("accept", iterm("u_core.u_ring.holding_config[36]", "D").getInst(), accept_net,
                                iterm("u_core.u_ring.holding_config[36]", "Q").getNet())
connect(holding_mux.findITerm("X"), holding_d, "load at an accepted write")
connect(holding_mux.findITerm(hold_pin), holding_q, "hold")
connect(holding_mux.findITerm(load_pin), frame41_q, "frame bit 41")
connect(holding_mux.findITerm("S"), tap("accept", accept_net, where(holding_mux)), "accepted write")

shift_pin, reload_pin = mux_inputs("ring_load", frame41, ring_load_net, frame42_q)
connect(frame_mux.findITerm("X"), frame_d, "frame bit 41 reload")
connect(frame_mux.findITerm(shift_pin), frame42_q, "shift from bit 42")
connect(frame_mux.findITerm(reload_pin), holding_d, "reload the holding bit's next value")
connect(frame_mux.findITerm("S"), tap("ring_load", ring_load_net, where(frame_mux)), "ring_load")
connect(frame41.findITerm("D"), frame_d, "frame bit 41 reload")
moved[old_frame_d.getName()] = "reroute"

# Pending and active bits on ungated core_clk leaves
ungated = r"_core_clk_pad_regs$"
connect(pending_ff.findITerm("CLK"), clock_leaf(ungated, where(pending_ff)), "ungated core_clk leaf")
connect(pending_ff.findITerm("RESET_B"), tap("core reset", pending_reset, where(pending_ff)), "core reset")
connect(pending_ff.findITerm("D"), pending_d, "pending bit")
connect(pending_ff.findITerm("Q"), pending_q, "pending bit")
hold_pin, load_pin = mux_inputs("copy", iterm("u_core.u_ring_cdc.config_pending[0]", "D").getInst(), copy_net,
                                iterm("u_core.u_ring_cdc.config_pending[0]", "Q").getNet())
connect(pending_mux.findITerm("X"), pending_d, "copy when the core sees the toggle")
connect(pending_mux.findITerm(hold_pin), pending_q, "hold")
connect(pending_mux.findITerm(load_pin), holding_q, "holding bit")
connect(pending_mux.findITerm("S"), tap("copy", copy_net, where(pending_mux)), "copy")

connect(active_ff.findITerm("CLK"), clock_leaf(ungated, where(active_ff)), "ungated core_clk leaf")
connect(active_ff.findITerm("RESET_B"), tap("core reset", active_reset, where(active_ff)), "core reset")
connect(active_ff.findITerm("D"), active_d, "active bit")
connect(active_ff.findITerm("Q"), active_q, "active bit")
hold_pin, load_pin = mux_inputs("bearing start", iterm("u_core.u_sweep.config_active[36]", "D").getInst(), start_net,
                                iterm("u_core.u_sweep.config_active[36]", "Q").getNet())
connect(active_mux.findITerm("X"), active_d, "load at a bearing start")
connect(active_mux.findITerm(hold_pin), active_q, "hold")
connect(active_mux.findITerm(load_pin), pending_q, "pending bit")
connect(active_mux.findITerm("S"), tap("bearing start", start_net, where(active_mux)), "bearing start")


def sample_register(channel):
    return inst(f"u_core.u_sweep.sample_{channel}[13]")


for channel in ("i", "q"):
    sample = iterm(f"u_core.u_sweep.sample_{channel}[13]", "Q").getNet()
    dc_loads = [t for t in loads(sample) if in_dc_remove(t)]
    dc_point = (sum(where(t)[0] for t in dc_loads) / len(dc_loads), sum(where(t)[1] for t in dc_loads) / len(dc_loads))
    xor, inverter = take(f"sample {channel.upper()} bit 13", ["xor2", "inv_1"], where(sample_register(channel)), dc_point)
    dc = new_net(f"adc_format_sample_{channel}")
    dc_n = new_net(f"adc_format_sample_{channel}_n")
    shared = move_loads(sample, dc, f"DC removal input, sample {channel.upper()} bit 13")
    if len(shared) != 1 or shared[0].getInst().getMaster().getName() != "sg13g2_inv_1":
        fail(f"sample {channel} bit 13: expected one shared inverter, found {[pin_name(t) for t in shared]}")
    inverted = [t for t in shared[0].getInst().getITerms() if t.isOutputSignal()][0].getNet()
    rest = move_loads(inverted, dc_n, f"DC removal input, sample {channel.upper()} bit 13 inverted")
    if rest:
        fail(f"{inverted.getName()}: loads in DC removal and the hold path {[pin_name(t) for t in rest]}")
    connect(xor.findITerm("A"), sample, "sample bit 13")
    connect(xor.findITerm("B"), active_q, "active format")
    connect(xor.findITerm("X"), dc, "inverted for offset binary")
    connect(inverter.findITerm("A"), dc, "inverted for offset binary")
    connect(inverter.findITerm("Y"), dc_n, "inverted for offset binary")

# Check the fanout of every changed net
for net_name in sorted({c[2] for c in changes} | {c[1] for c in changes if c[1]}):
    net = block.findNet(net_name)
    if len(loads(net)) > FANOUT:
        fail(f"{net_name} has {len(loads(net))} loads, over {FANOUT}")

# Keep the used cells fixed and untouchable
for name in used:
    insts[name].setDoNotTouch(True)

design.writeDb(OUT)
say(f"wrote {OUT}")

# Tapped nets keep their wires and get a branch to the new pin
old_nets = {c[1] for c in changes if c[1]}
for name in {c[2] for c in changes} - new_nets - set(moved):
    tapped.add(name)
for name in old_nets - tapped - new_nets - set(moved):
    moved[name] = "reroute"

with open(PLAN, "w") as handle:
    json.dump({"changes": changes, "tapped": sorted(tapped), "new": sorted(new_nets), "moved": moved,
               "used": used}, handle, indent=1)

# Used cells and the nets of their pins
with open(CELLS, "w") as handle:
    handle.write("# Generated by eco/eco_connect.py: each signal pin of the spare cells that the change uses, and its net\n")
    handle.write("instance\tpin\tnet\n")
    for name in sorted(used):
        for term in insts[name].getITerms():
            net = term.getNet()
            if term.getSigType() in ("POWER", "GROUND") or net is None:
                continue
            handle.write(f"{name}\t{term.getMTerm().getName()}\t{net.getName()}\n")
say(f"{len(used)} spare cells used, {len(changes)} pin changes, table in {CELLS}")

# Leave without tearing the database down
sys.stdout.flush()
os._exit(0)
