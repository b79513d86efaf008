# Refused writes and status reads at a core reset, on the spare cells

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


# Spare clusters, without the cells of releases 1.4 and 1.5
earlier = set()
for table in EARLIER.split():
    with open(table) as handle:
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
say(f"{len(clusters)} spare clusters, {len(earlier)} cells used by releases 1.4 and 1.5")

used = {}


# A spare cell is free when the earlier changes left it alone and its outputs are open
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


# Find the ring's core reset and the refused flag in the released netlist
core_rst_ring = iterm("u_core.u_core_rst_ring_sync.u_bypass", "X").getNet()
accept_reset = block.findNet("reset_crossing_core_rst_accept_n")
status_reset = block.findNet("reset_crossing_ring_rst_status_n")
if accept_reset is None or status_reset is None:
    fail("release 1.5's accept reset or status reset net is missing")

refused_flag = inst("u_core.u_ring.refused")
refused_next = iterm("u_core.u_ring.refused", "D").getNet()
next_gate = driver(refused_next)
if next_gate is None or next_gate.getInst().getMaster().getName() != "sg13g2_a21oi_1":
    fail("the refused flag does not take its D from one a21oi")
frame_mux = [t for t in loads(refused_next) if t.getInst() != refused_flag]
if len(frame_mux) != 1 or frame_mux[0].getInst().getMaster().getName() != "sg13g2_mux2_1":
    fail(f"refused_next reaches {len(frame_mux)} loads besides the flag, expected the frame's mux alone")
frame_bit = [t for t in loads(frame_mux[0].getInst().findITerm("X").getNet())]
if [pin_name(t).replace("\\", "") for t in frame_bit] != ["u_core.u_ring.frame[177]/D"]:
    fail(f"the refused mux drives {[pin_name(t) for t in frame_bit]}, expected frame bit 177 alone")

# The write request, inverted, as the accept gate takes it
accept_gate = loads(accept_reset)
if len(accept_gate) != 1 or accept_gate[0].getMTerm().getName() != "B_N" \
        or accept_gate[0].getInst().getMaster().getName() != "sg13g2_nor2b_2":
    fail("reset_crossing_core_rst_accept_n does not reach one nor2b accept gate")
write_n = accept_gate[0].getInst().findITerm("A").getNet()
if driver(write_n) is None or driver(write_n).getInst().getMaster().getName() != "sg13g2_nand2_1":
    fail("the accept gate's write request is not one nand2")
if "ring_sdo_core" not in [t.getNet().getName() for t in driver(write_n).getInst().getITerms() if t.isInputSignal()]:
    fail("the write request nand2 does not read frame bit 0")
if next_gate.getInst().findITerm("A2").getNet() != write_n:
    fail("refused_next is not built from the same write request")
say(f"refused_next {refused_next.getName()} from {pin_name(next_gate)}, write request {write_n.getName()}")

# Refuse a write from the moment the core reset falls
# refused_next = !((!refused & !write) | accept) takes accept at B1. With B1
# at accept & core_rst_ring_n, a write sets the flag from the moment the core
# reset falls, while the holding register and the toggle keep the
# edge-aligned accept. A fall that meets the load edge can leave the flag and
# the frame's refused bit at 0 or 1 each.
accept_pin = next_gate.getInst().findITerm("B1")
accept_net = accept_pin.getNet()
root, tree = buffer_tree(accept_net)
if root.getName() != accept_gate[0].getInst().findITerm("Y").getNet().getName():
    fail(f"refused_next's B1 is not a copy of the accept gate's output")
(refuse_gate,) = take("refuse at once", ["and2"], where(refused_flag))
accept_kept = new_net("reset_crossing_accept_kept")
move_pin(accept_pin, accept_kept, "accept, held low from the moment the core reset falls")
connect(refuse_gate.findITerm("A"), tap("accept", accept_net, where(refuse_gate)), "accept, edge-aligned")
connect(refuse_gate.findITerm("B"), tap("ring core reset", core_rst_ring, where(refuse_gate)),
        "the ring's core reset, asserted at once")
connect(refuse_gate.findITerm("X"), accept_kept, "accept while the core reset is not asserted")

# Find the status crossing's ring-end reset
status_gate = [t for t in loads(core_rst_ring) if t.getInst().getMaster().getName() == "sg13g2_nand2_1"]
if len(status_gate) != 1:
    fail(f"core_rst_ring_n reaches {len(status_gate)} nand2 gates, expected the status crossing's alone")
status_gate = status_gate[0]
if status_reset not in [t.getNet() for t in status_gate.getInst().getITerms() if t.isInputSignal()]:
    fail("the status crossing's nand2 does not read the status ring reset")
status_out = [t for t in status_gate.getInst().getITerms() if t.isOutputSignal()][0].getNet()
_, status_tree = buffer_tree(status_out)
for load in loads(status_out):
    if re.fullmatch(r"sg13g2_inv_\d+", load.getInst().getMaster().getName()):
        _, more = buffer_tree([t for t in load.getInst().getITerms() if t.isOutputSignal()][0].getNet())
        status_tree += more
handshake = ["u_core.u_ring_cdc.acknowledge", "u_core.u_ring_cdc.u_request_sync.sync_stage0",
             "u_core.u_ring_cdc.u_request_sync.later_stages"]
copies = 0
for net in status_tree:
    for load in loads(net):
        name = load.getInst().getName().replace("\\", "")
        if load.getInst().getMaster().isSequential() and name not in handshake:
            if not name.startswith("u_core.u_ring_cdc.status_copy"):
                fail(f"the status crossing's ring reset also clears {name}")
            copies += 1
# The frame takes bit 1 (refused) from the ring's own flag, so synthesis left that copy out
if copies != 63:
    fail(f"the status crossing's ring reset clears {copies} status_copy flops, expected 63")
for name in handshake:
    if iterm(name, "RESET_B").getNet() not in status_tree:
        fail(f"{name} is not cleared by the status crossing's ring reset")
say(f"status crossing's ring reset {pin_name(status_gate)} clears 63 status_copy flops and the handshake")

# Keep the handshake on the reset asserted at once
handshake_gate, = take("handshake reset", ["and2"], where(inst(handshake[0])))
handshake_reset = new_net("reset_crossing_handshake_rst_n")
connect(handshake_gate.findITerm("A"), tap("ring core reset", core_rst_ring, where(handshake_gate)),
        "the ring's core reset, asserted at once")
connect(handshake_gate.findITerm("B"), tap("status ring reset", status_reset, where(handshake_gate)),
        "the status ring reset, asserted at once")
connect(handshake_gate.findITerm("X"), handshake_reset, "ring end of the status handshake")
for name in handshake:
    move_pin(iterm(name, "RESET_B"), handshake_reset, "status handshake cleared at once")

# Clear the status copy at a ring_clk edge
move_pin(status_gate, accept_reset, "status copy cleared one ring_clk edge after the core reset falls")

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
    handle.write("# Generated by eco3/eco_connect.py: each signal pin of the spare cells that the change uses, and its net\n")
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
