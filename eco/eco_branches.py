# Route the new branches in a scratch copy

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech
from eco_wires import decode, encode, pieces, pin_name, element_boxes, touch, say, fail

SOURCE = os.environ["ECO_CONNECTED"]
PLAN = os.environ["ECO_PLAN"]
ROUTES = os.environ["ECO_ROUTES"]
THREADS = os.environ.get("NUM_THREADS", "8")
LOW_LAYERS = {"Metal1", "Metal2", "Metal3", "Via1", "Via2"}

tech = Tech()
design = Design(tech)
design.readDb(SOURCE)
block = design.getBlock()
dbtech = block.getDb().getTech()
say(f"read {SOURCE}")

with open(PLAN) as handle:
    plan = json.load(handle)

names = sorted({c[2] for c in plan["changes"]} | {c[1] for c in plan["changes"] if c[1]})


def layers_of(elements):
    found = set()
    for element in elements:
        for layer, _ in element_boxes(dbtech, element):
            found.add(layer)
    return found


def location(term):
    return term.getInst().getLocation()


def gap(a, b):
    pa, pb = location(a), location(b)
    return abs(pa[0] - pb[0]) + abs(pa[1] - pb[1])


# Pick the pins that the router joins for each net
jobs = {}
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    terms = list(net.getITerms())
    if plan["moved"].get(name) == "reroute":
        elements = decode(net)
        high = layers_of(elements) - LOW_LAYERS
        if high:
            fail(f"{name} loses pins and has wires on {sorted(high)}, which the change may not reroute")
        jobs[name] = {"mode": "reroute" if len(terms) > 1 else "clear", "pins": [pin_name(t) for t in terms]}
        continue
    elements = decode(net)
    groups = [g for g in pieces(dbtech, elements, terms) if g[1]] if elements else []
    wired = {p for g in groups for p in g[1]}
    for term in terms:
        if pin_name(term) not in wired:
            groups.append(([], [pin_name(term)]))
    if len(groups) <= 1:
        continue
    by_name = {pin_name(t): t for t in terms}
    chosen = []
    for index, group in enumerate(groups):
        others = [by_name[p] for j, g in enumerate(groups) if j != index for p in g[1]]
        best = min(group[1], key=lambda p: (min(gap(by_name[p], o) for o in others), p))
        chosen.append(best)
    mode = "branch" if elements else "new"
    jobs[name] = {"mode": mode, "pins": chosen, "groups": len(groups)}
    say(f"{name}: {mode}, joins {len(groups)} pieces at {chosen}")

if not jobs:
    fail("nothing to route")

# Leave the router only the branch pins of each changed net
design.evalTclString(f"set_thread_count {THREADS}")
design.evalTclString("set_routing_layers -signal Metal1-Metal3 -clock Metal1-Metal3")
NEAR = 1500
shadows = []
for name, job in jobs.items():
    net = block.findNet(name)
    net.setDoNotTouch(False)
    if job["mode"] == "clear":
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        for term in list(net.getITerms()):
            term.getInst().setDoNotTouch(False)
            term.disconnect()
        continue
    # Keep the old wires as fixed shapes
    # The router routes only nets without wires. Near the pins to be joined
    # the old wires become special wires of the net itself, which its branch
    # may touch. Elsewhere they become special wires of a shadow net, which
    # every branch keeps clear of.
    old = decode(net) if job["mode"] != "reroute" else []
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    ends = [(r.xMin() - NEAR, r.yMin() - NEAR, r.xMax() + NEAR, r.yMax() + NEAR)
            for t in net.getITerms() if pin_name(t) in job["pins"] for _, r in t.getGeometries()]
    own, shadow = [], []
    for element in old:
        boxes = element_boxes(dbtech, element)
        near = any(touch(box, end) for _, box in boxes for end in ends)
        (own if near else shadow).extend(boxes)
    for holder, boxes in ((net, own), (None, shadow)):
        if not boxes:
            continue
        if holder is None:
            holder = odb.dbNet_create(block, f"eco_shadow_{len(shadows)}")
            holder.setSpecial()
            shadows.append(name)
        swire = odb.dbSWire_create(holder, "FIXED")
        for layer, box in boxes:
            odb.dbSBox_create(swire, dbtech.findLayer(layer), *box, "NONE")
    for term in list(net.getITerms()):
        term.getInst().setDoNotTouch(False)
        term.disconnect()
        if pin_name(term) in job["pins"]:
            term.connect(net)

say(f"old wires of {len(shadows)} changed nets kept as fixed shapes")

# Guide every net on Metal1 to Metal3 only
# The detailed router routes only the nets without wires, the changed ones
# here, and keeps every other wire. Guides above Metal3 would stop it, since
# the branches may use only the layers that the change may alter. The other
# nets' guides overflow these three layers, which does not matter, because
# those nets are not routed again.
design.evalTclString("global_route -allow_congestion -congestion_iterations 2")
# Drop every guide above Metal3
# The global router turns a changed net's kept wires on Metal4 and Metal5
# into guides too, and the detailed router stops at a guide outside its
# layers. Those wires are kept as they are, so the guides are not needed.
dropped = 0
for net in block.getNets():
    high = [g for g in net.getGuides() if g.getLayer().getRoutingLevel() > 3]
    if not high:
        continue
    if net.getName() in jobs:
        for guide in high:
            odb.dbGuide_destroy(guide)
    else:
        net.clearGuides()
    dropped += 1
say(f"guides above Metal3 dropped on {dropped} nets")

# Guide the changed nets that the global router left out
# The global router gives no guide to some nets whose kept wires are special
# wires, so such a net gets one guide on each of Metal1 to Metal3 over the box
# of its pins, two global cells wider on every side.
GCELL = 7200
for name, job in jobs.items():
    net = block.findNet(name)
    if job["mode"] == "clear" or net.getGuides():
        continue
    boxes = [r for t in net.getITerms() for _, r in t.getGeometries()]
    low_x = (min(r.xMin() for r in boxes) // GCELL - 2) * GCELL
    low_y = (min(r.yMin() for r in boxes) // GCELL - 2) * GCELL
    high_x = (max(r.xMax() for r in boxes) // GCELL + 3) * GCELL
    high_y = (max(r.yMax() for r in boxes) // GCELL + 3) * GCELL
    for layer in ("Metal1", "Metal2", "Metal3"):
        layer = dbtech.findLayer(layer)
        odb.dbGuide_create(net, layer, layer, odb.Rect(low_x, low_y, high_x, high_y), False)
    say(f"{name}: guides over ({low_x / 1000:.1f}, {low_y / 1000:.1f}) to ({high_x / 1000:.1f}, {high_y / 1000:.1f}) um")
# Note every other wire before routing
# The detailed router may move a neighbour to make room. Such a net is taken
# over whole, as long as it moved only on the layers that the change may alter.
before = {}
for net in block.getNets():
    if net.getName() not in jobs and net.getWire() is not None:
        before[net.getName()] = decode(net)
say(f"noted the wires of {len(before)} other nets")

# Stop the router after 16 rounds
# The old wires are fixed shapes here, split where they leave a pin's
# neighbourhood, and the router reads some such splits as spacing faults
# with a neighbour that the layout itself does not have. It cannot mend
# them, so more rounds only move more neighbours. eco_splice.py judges the
# branches against the real wires, and sign-off's deck judges the layout.
design.evalTclString(f"detailed_route -output_drc {ROUTES}.drc.rpt -drc_report_iter_step 1 -droute_end_iter 16 -verbose 1")

design.writeDb(ROUTES.replace(".json", "") + "_scratch.odb")
routes = {}
empty = []
for name, job in jobs.items():
    net = block.findNet(name)
    elements = decode(net)
    for element in elements:
        if element[-1] is not None:
            fail(f"{name}: the router used a non-default rule")
    if job["mode"] != "clear" and not elements:
        empty.append(f"{name} ({len(net.getITerms())} pins)")
    high = layers_of(elements) - LOW_LAYERS
    routes[name] = {"mode": job["mode"], "pins": job["pins"], "high": sorted(high),
                    "elements": [list(e[:-1]) for e in elements]}
    say(f"{name}: {len(elements)} elements routed{' on ' + ', '.join(sorted(high)) if high else ''}")

if empty:
    fail(f"the router left {len(empty)} nets without wires: {', '.join(empty)}")

moved = []
for name, elements in before.items():
    net = block.findNet(name)
    after = decode(net)
    if after == elements:
        continue
    high = sorted({layer for e in set(map(str, after)) ^ set(map(str, elements))
                   for layer in LOW_LAYERS | {"Via3", "Metal4", "Via4", "Metal5"} if f"'{layer}" in e} - LOW_LAYERS)
    if any(e[-1] is not None for e in after):
        fail(f"{name}: the router gave a moved neighbour a non-default rule")
    if high:
        say(f"{name}: moved by the router on {', '.join(high)}, kept as it was")
        continue
    routes[name] = {"mode": "neighbour", "pins": [], "high": high, "elements": [list(e[:-1]) for e in after]}
    moved.append(name)
    say(f"{name}: moved by the router to make room, taken over whole")
say(f"{len(moved)} neighbours moved")

with open(ROUTES, "w") as handle:
    json.dump(routes, handle, indent=1)
say(f"wrote {ROUTES}")

# Leave without tearing the database down, which can hang after routing
sys.stdout.flush()
os._exit(0)
