# Add the routed branches to the changed database

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech
from eco_wires import decode, encode, pieces, pin_name, element_boxes, touch, say, fail

SOURCE = os.environ["ECO_CONNECTED"]
ROUTES = os.environ["ECO_ROUTES"]
OUT = os.environ["ECO_OUT"]
REPORT = os.environ["ECO_REPORT"]

tech = Tech()
design = Design(tech)
design.readDb(SOURCE)
block = design.getBlock()
dbtech = block.getDb().getTech()
say(f"read {SOURCE}")

with open(ROUTES) as handle:
    routes = json.load(handle)


def element(item):
    kind = item[0]
    if kind == 'seg':
        return ('seg', item[1], tuple(item[2]), tuple(item[3]), None)
    if kind == 'via':
        return ('via', item[1], tuple(item[2]), item[3], None)
    return ('rect', item[1], tuple(item[2]), tuple(item[3]), None)


lines = ["net\tmode\told_elements\told_wire\tnew_elements\tpins"]
for name in sorted(routes):
    route = routes[name]
    if route["high"]:
        fail(f"{name}: the branch uses {route['high']}")
    net = block.findNet(name)
    elements = [element(e) for e in route["elements"]]
    before = len(decode(net))
    if route["mode"] in ("reroute", "neighbour", "clear"):
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if elements:
            encode(block, net, elements)
        before_text = "replaced"
    else:
        encode(block, net, elements, append=net.getWire() is not None)
        before_text = "kept"
    lines.append(f"{name}\t{route['mode']}\t{before}\t{before_text}\t{len(elements)}\t{len(net.getITerms())}")

# Check the new wires against the wires of every other net
# The scratch copy routed the branches with the old wires of the changed nets
# as fixed shapes and every other wire in place, but the router may have
# moved a neighbour there. Here each new wire must keep the layer's spacing
# from the wires of every other net as they stand in this database.
def boxes_of(elements):
    found = []
    for item in elements:
        found.extend(element_boxes(dbtech, item))
    return found


new_boxes = []
for name, route in routes.items():
    for layer, box in boxes_of([element(e) for e in route["elements"]]):
        space = dbtech.findLayer(layer).getSpacing()
        new_boxes.append((name, layer, box, (box[0] - space + 1, box[1] - space + 1, box[2] + space - 1, box[3] + space - 1)))
area = (min(b[3][0] for b in new_boxes), min(b[3][1] for b in new_boxes),
        max(b[3][2] for b in new_boxes), max(b[3][3] for b in new_boxes))
clashes = []
compared = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    others = [b for b in boxes_of(decode(net)) if touch(b[1], area)]
    if not others:
        continue
    compared += 1
    for name, layer, box, grown in new_boxes:
        if name == net.getName():
            continue
        for other_layer, other_box in others:
            if other_layer == layer and touch(grown, other_box):
                clashes.append(f"{name} {layer} {box} with {net.getName()} {other_box}")
if clashes:
    fail(f"{len(clashes)} new wires come closer than the spacing to wires of other nets: {'; '.join(clashes[:8])}")
say(f"no new wire comes closer than the spacing to a wire of another net ({compared} nets near the branches compared)")

# Check that each changed net joins all its pins in one piece
open_nets = []
for name in sorted(routes):
    net = block.findNet(name)
    terms = list(net.getITerms())
    if len(terms) < 2:
        continue
    groups = [g for g in pieces(dbtech, decode(net), terms) if g[1]]
    joined = {p for g in groups for p in g[1]}
    if len(groups) != 1 or joined != {pin_name(t) for t in terms}:
        open_nets.append(f"{name} ({len(groups)} pieces, {len(terms) - len(joined)} pins off the wire)")
if open_nets:
    fail(f"{len(open_nets)} changed nets are not joined: {', '.join(open_nets)}")
say(f"{len(routes)} changed nets each join all their pins")

design.writeDb(OUT)
with open(REPORT, "w") as handle:
    handle.write("\n".join(lines) + "\n")
say(f"wrote {OUT} and {REPORT}")

# Leave without tearing the database down
sys.stdout.flush()
os._exit(0)
