# Reset crossings on the spare cells

import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "eco"))

import odb
from openroad import Design, Tech
from eco_wires import decode, encode, pin_name, element_boxes, pieces, touch, say, fail
from eco_split import split, NoCut

LOW = {"Metal1", "Metal2", "Metal3", "Via1", "Via2"}
FANOUT = 8

START = os.environ["ECO_START"]
OUT = os.environ["ECO_OUT"]
PLAN = os.environ["ECO_PLAN"]
CELLS = os.environ["ECO_CELLS"]
EARLIER = os.environ["ECO_EARLIER_CELLS"]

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
    if isinstance(item, odb.dbITerm):
        item = item.getInst()
    return item.getLocation()


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Spare clusters, without the cells of release 1.4
earlier = set()
with open(EARLIER) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if not line.startswith("#") and fields[0] != "instance":
            earlier.add(fields[0])
clusters = {}
for name, instance in insts.items():
    match = re.match(r"spare_(\d+_\d+)_(.+)$", name)
    if match:
        clusters.setdefault(match.group(1), {})[match.group(2)] = instance
centres = {}
for key, cells in clusters.items():
    points = [c.getLocation() for c in cells.values()]
    centres[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
say(f"{len(clusters)} spare clusters, {len(earlier)} cells used by release 1.4")

used = {}


# A spare cell is free when release 1.4 left it alone and its outputs are open
def free(name, cell):
    if name in earlier or name in used:
        return False
    return all(t.getNet() is None for t in cell.getITerms() if t.isOutputSignal())


# Take free cells of the given kinds from the cluster nearest a point
def take(part, kinds, point):
    for key in sorted(centres, key=lambda k: (distance(centres[k], point), k)):
        cells = clusters[key]
        names = [f"spare_{key}_{kind}" for kind in kinds]
        if all(kind in cells for kind in kinds) and all(free(n, cells[k]) for n, k in zip(names, kinds)):
            for name in names:
                used[name] = part
            say(f"{part}: cluster spare_{key}, {distance(centres[key], point) / 1000:.1f} um from the logic")
            return [cells[kind] for kind in kinds]
    fail(f"{part}: no cluster has free {kinds}")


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


# Tap the copy of a signal nearest a point that has room for the new loads
def tap(signal, net, point, count=1):
    root, tree = buffer_tree(net)
    room = [n for n in tree if len(loads(n)) + count <= FANOUT]
    if not room:
        fail(f"{signal}: no copy of the tree from {root.getName()} has room for {count} more loads")
    best = min(room, key=lambda n: (min(distance(where(t), point) for t in n.getITerms()), n.getName()))
    say(f"{signal}: tap {best.getName()} ({len(loads(best))} loads) of the tree from {root.getName()}")
    return best


# Clock leaf of a root with room for the new sinks, nearest a point
def clock_leaf(root_pattern, point, count):
    best = None
    for net in block.getNets():
        name = net.getName()
        if not name.startswith("clknet_leaf_") or not re.search(root_pattern, name):
            continue
        sinks = [t for t in loads(net) if t.getInst().getMaster().isSequential()]
        if not sinks or len(loads(net)) + count > FANOUT:
            continue
        gap = min(distance(where(t), point) for t in sinks)
        if best is None or (gap, name) < best[0]:
            best = ((gap, name), net)
    if best is None:
        fail(f"no clock leaf of {root_pattern} with room for {count}")
    net = best[1]
    say(f"clock leaf {net.getName()} ({len(loads(net))} loads), {best[0][0] / 1000:.1f} um away")
    return net


changes = []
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
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    net = odb.dbNet_create(block, name)
    new_nets.add(name)
    return net


# Remove the wire elements that reach only one pin
# Elements on Metal1 to Metal3 are taken from the pin outwards while the other
# pins stay joined in one piece, until the pin is parted from them. This
# serves a pin whose via stack lands on a trunk that passes over it, where no
# segment is long enough to cut.
def strip(old, term, elements, keep):
    name = pin_name(term)
    terms = list(old.getITerms())
    removed = set()

    def low(element):
        return all(layer in LOW for layer, _ in element_boxes(dbtech, element))

    def state(without):
        rest = [e for i, e in enumerate(elements) if i not in without]
        index = [i for i in range(len(elements)) if i not in without]
        groups = pieces(dbtech, rest, terms)
        joined = [g for g in groups if set(g[1]) & keep]
        loose = [index[i] for g in groups if not g[1] for i in g[0]]
        parted = not any(name in g[1] for g in joined)
        whole = len(joined) == 1 and keep <= set(joined[0][1])
        return whole, parted, loose

    reach = [r for _, r in term.getGeometries()]
    touched = [(r.xMin(), r.yMin(), r.xMax(), r.yMax()) for r in reach]
    # Go on past the parting point, so that no dead end stays on the old net
    for _ in range(len(elements)):
        near = [i for i, e in enumerate(elements) if i not in removed and low(e)
                and any(touch(box, other) for _, box in element_boxes(dbtech, e) for other in touched)]
        for index in sorted(near, key=lambda i: elements[i][0] != 'via'):
            if state(removed | {index})[0]:
                removed.add(index)
                touched += [box for _, box in element_boxes(dbtech, elements[index])]
                break
        else:
            if not state(removed)[1]:
                fail(f"{old.getName()}: no element near {name} can go without parting the other pins")
            break
    whole, parted, loose = state(removed)
    if not (whole and parted):
        fail(f"{old.getName()}: stripping did not part {name} from the other pins")
    if any(not low(elements[i]) for i in loose):
        fail(f"{old.getName()}: stripping {name} leaves a loose piece above Metal3")
    removed |= set(loose)
    return [e for i, e in enumerate(elements) if i not in removed]


# Move a pin from its routed net to another net
# The old wire is cut on Metal1 to Metal3 where that parts the pin from the
# rest, and the piece that reaches the pin goes with it, so that no shape
# above Metal3 changes. An old net with nothing above Metal3 is rerouted whole.
def move_pin(term, net, why):
    old = term.getNet()
    name = pin_name(term)
    elements = decode(old)
    if not {layer for e in elements for layer, _ in element_boxes(dbtech, e)} - LOW:
        connect(term, net, why)
        if old.getWire() is not None:
            odb.dbWire_destroy(old.getWire())
        moved[old.getName()] = "reroute"
        say(f"{old.getName()}: {name} moves to {net.getName()}; rerouted whole, since it has nothing above Metal3")
        return
    keep = {pin_name(t) for t in old.getITerms()} - {name}
    try:
        kept, gone, removed, dropped = split(dbtech, old.getName(), elements, list(old.getITerms()), keep, {name})
    except NoCut as problem:
        say(f"{problem}; stripping the pin's own branch instead")
        kept = strip(old, term, elements, keep)
        connect(term, net, why)
        odb.dbWire_destroy(old.getWire())
        encode(block, old, kept)
        moved[old.getName()] = {"stripped": name, "kept": len(kept)}
        say(f"{old.getName()}: {name} moves to {net.getName()}; {len(elements) - len(kept)} wire elements "
            "that reached only the pin removed")
        return
    connect(term, net, why)
    odb.dbWire_destroy(old.getWire())
    encode(block, old, kept)
    if gone:
        encode(block, net, gone, append=net.getWire() is not None)
    moved[old.getName()] = {"cut": [removed[1], list(removed[2][:2]), list(removed[3][:2])], "kept": len(kept)}
    say(f"{old.getName()}: {name} moves to {net.getName()} with {len(gone)} wire elements; "
        f"cut {removed[1]} {removed[2][:2]}-{removed[3][:2]}, {dropped} loose pieces dropped")


# Find the reset logic in the released netlist
ring_pin = iterm("u_core.u_ring_rst_sync.u_sync.sync_stage0", "RESET_B").getNet()
test_mode = iterm("u_core.u_ring_rst_sync.u_bypass", "S").getNet()
core_pin = iterm("u_core.u_core_rst_ring_sync.u_sync.sync_stage0", "RESET_B").getNet()
ring_high = iterm("u_core.u_ring_rst_sync.u_sync.sync_stage0", "D").getNet()
core_rst_sync = iterm("u_core.u_core_rst_sync.u_bypass", "X").getNet()
core_rst_ring = iterm("u_core.u_core_rst_ring_sync.u_bypass", "X").getNet()
ring_rst_sync = iterm("u_core.u_ring_rst_sync.u_bypass", "X").getNet()
if driver(ring_high) is None or driver(ring_high).getInst().getMaster().getName() != "sg13g2_tiehi":
    fail("the ring reset synchronizer's first stage does not take its D from a tie-high cell")

# Gates that read the ring's resets
ring_and = [t for t in loads(ring_rst_sync) if not t.getInst().getMaster().isSequential()
            and not is_buffer(t.getInst().getMaster())]
accept = [t for t in loads(core_rst_ring) if t.getInst().getMaster().getName() != "sg13g2_nand2_1"]
status_and = [t for t in loads(core_rst_ring) if t.getInst().getMaster().getName() == "sg13g2_nand2_1"]
if len(ring_and) != 1 or len(status_and) != 1 or ring_and[0].getInst() != status_and[0].getInst():
    fail("ring_xrst_n is not one nand2 of the two ring-domain resets")
if len(accept) != 1:
    fail(f"core_rst_ring_n reaches {len(accept)} gates besides ring_xrst_n, expected the accept logic alone")
say(f"ring_xrst_n gate {pin_name(ring_and[0])}, accept gate {pin_name(accept[0])}")

# Configuration toggle pair on the core reset alone
for name in ("u_core.u_ring_cdc.u_config_sync.sync_stage0", "u_core.u_ring_cdc.u_config_sync.later_stages",
             "u_core.u_ring_cdc.toggle_last"):
    if "core_xrst_n" not in iterm(name, "RESET_B").getNet().getName():
        fail(f"{name} is not cleared by core_xrst_n")
point = where(inst("u_core.u_ring_cdc.toggle_last"))
copy_reset = tap("core reset", core_rst_sync, point, 3)
for name in ("u_core.u_ring_cdc.u_config_sync.sync_stage0", "u_core.u_ring_cdc.u_config_sync.later_stages",
             "u_core.u_ring_cdc.toggle_last"):
    move_pin(iterm(name, "RESET_B"), copy_reset, "configuration toggle pair on the core reset alone")

# Configuration toggle on the core reset alone
toggle = iterm("u_core.u_ring.config_toggle", "RESET_B")
if "ring_xrst_n" not in toggle.getNet().getName():
    fail("config_toggle is not cleared by ring_xrst_n")
move_pin(toggle, core_rst_ring, "configuration toggle on the core reset alone")

# Ring reset of the frame at the first ring_clk edge
move_pin(iterm("u_core.u_ring_rst_sync.u_sync.later_stages", "RESET_B"), ring_high,
         "second stage without a clear, so the frame clears at a ring_clk edge")

# Ring reset of the status crossing, asserted at once
status_point = where(ring_and[0])
status_first, status_second, status_bypass, status_high = take(
    "status reset synchronizer", ["ff_0", "ff_1", "mux2", "inv_0"], status_point)
status_leaf = clock_leaf(r"ring_clk", where(status_first), 2)
status_stage = new_net("reset_crossing_status_stage")
status_released = new_net("reset_crossing_status_released_n")
status_reset = new_net("reset_crossing_ring_rst_status_n")
status_one = new_net("reset_crossing_status_high")
connect(status_high.findITerm("Y"), status_one, "high from the inverted tie")
for flop in (status_first, status_second):
    connect(flop.findITerm("CLK"), status_leaf, "ring_clk leaf")
    connect(flop.findITerm("RESET_B"), ring_pin, "ring reset pin")
connect(status_first.findITerm("D"), status_one, "released level")
connect(status_first.findITerm("Q"), status_stage, "first stage")
connect(status_second.findITerm("D"), status_stage, "first stage")
connect(status_second.findITerm("Q"), status_released, "second stage")
connect(status_bypass.findITerm("A0"), status_released, "synchronized reset")
connect(status_bypass.findITerm("A1"), ring_pin, "reset pin in scan test")
connect(status_bypass.findITerm("S"), tap("test_mode", test_mode, where(status_bypass)), "test_mode")
connect(status_bypass.findITerm("X"), status_reset, "ring reset of the status crossing")
move_pin(ring_and[0], status_reset, "ring_xrst_n from the status reset synchronizer")

# Hold ring_sdo low from the moment ring_rst_n falls
# The frame clears only at the next ring_clk edge, so the pad takes frame bit
# 0 through a gate with the status synchronizer's second stage, which clears
# at once. The gate takes that stage before the scan bypass: in scan test no
# path runs from the reset pin through logic to ring_sdo.
sdo_pin = iterm("u_pad_ring_sdo", "c2p")
sdo_frame = sdo_pin.getNet()
if driver(sdo_frame) is None or driver(sdo_frame).getInst().getName().replace("\\", "") != "u_core.u_ring.frame[0]":
    fail("the ring_sdo pad is not driven by frame bit 0")
(sdo_gate,) = take("ring_sdo gate", ["and2"], where(sdo_pin))
sdo_out = new_net("reset_crossing_ring_sdo")
move_pin(sdo_pin, sdo_out, "ring_sdo through the gate")
connect(sdo_gate.findITerm("A"), sdo_frame, "frame bit 0")
connect(sdo_gate.findITerm("B"), status_released, "status synchronizer's second stage, cleared at once")
connect(sdo_gate.findITerm("X"), sdo_out, "ring_sdo, low in a ring reset")

# Core reset of the accept logic at the first ring_clk edge
# The register follows the ring's core reset synchronizer by one edge, so that
# writes are accepted only once the configuration toggle has left reset.
accept_point = where(accept[0])
accept_flop, accept_bypass, accept_high = take("accept reset register", ["ff_0", "mux2", "inv_0"], accept_point)
accept_leaf = clock_leaf(r"ring_clk", where(accept_flop), 1)
accept_released = new_net("reset_crossing_accept_released_n")
accept_reset = new_net("reset_crossing_core_rst_accept_n")
accept_one = new_net("reset_crossing_accept_high")
core_tap = tap("core reset pin", core_pin, where(accept_bypass), 1)
connect(accept_high.findITerm("Y"), accept_one, "high from the inverted tie")
connect(accept_flop.findITerm("CLK"), accept_leaf, "ring_clk leaf")
connect(accept_flop.findITerm("RESET_B"), accept_one, "no clear, so the reset asserts at a ring_clk edge")
connect(accept_flop.findITerm("D"), core_rst_ring, "the ring's core reset")
connect(accept_flop.findITerm("Q"), accept_released, "one edge later")
connect(accept_bypass.findITerm("A0"), accept_released, "registered reset")
connect(accept_bypass.findITerm("A1"), core_tap, "reset pin in scan test")
connect(accept_bypass.findITerm("S"), tap("test_mode", test_mode, where(accept_bypass)), "test_mode")
connect(accept_bypass.findITerm("X"), accept_reset, "core reset of the accept logic")
move_pin(accept[0], accept_reset, "accept and refuse from the edge-aligned core reset")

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

# Nets that gain a pin keep their wires and get a branch to it
tapped = {c[2] for c in changes} - new_nets - set(moved)
for name in {c[1] for c in changes if c[1]} - tapped - new_nets - set(moved):
    moved[name] = "reroute"

with open(PLAN, "w") as handle:
    json.dump({"changes": changes, "tapped": sorted(tapped), "new": sorted(new_nets), "moved": moved,
               "used": used}, handle, indent=1)

# Used cells and the nets of their pins
with open(CELLS, "w") as handle:
    handle.write("# Generated by eco2/eco_connect.py: each signal pin of the spare cells that the change uses, and its net\n")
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
