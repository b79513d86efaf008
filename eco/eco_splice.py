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


# Land a branch on the old via where both reach the same pin
# The router in the scratch copy may choose another access point on a pin
# that the old wire already reaches, and two cuts side by side on one pin
# break the cut rules. Such a new via is left out, and the branch's pad on
# the via's upper layer is joined to the old via's pad instead.
def snap_vias(old_elements, new_elements):
    old_vias = [e for e in old_elements if e[0] == 'via']
    result, snapped = [], 0
    for item in new_elements:
        if item[0] != 'via':
            result.append(item)
            continue
        via = dbtech.findVia(item[1])
        cut = via.getBottomLayer().getUpperLayer() if hasattr(via.getBottomLayer(), "getUpperLayer") else None
        reach = 2 * max(b.xMax() - b.xMin() for b in via.getBoxes() if b.getTechLayer().getType() == "CUT") \
            + (cut.getSpacing() if cut is not None else 0)
        near = [o for o in old_vias if dbtech.findVia(o[1]).getBottomLayer().getName() == via.getBottomLayer().getName()
                and abs(o[2][0] - item[2][0]) + abs(o[2][1] - item[2][1]) <= reach]
        if not near:
            result.append(item)
            continue
        target = min(near, key=lambda o: abs(o[2][0] - item[2][0]) + abs(o[2][1] - item[2][1]))
        upper = via.getTopLayer().getName()
        (x0, y0), (x1, y1) = item[2], target[2]
        if (x0, y0) != (x1, y1):
            corner = (x1, y0)
            if (x0, y0) != corner:
                result.append(('seg', upper, (x0, y0, None), (corner[0], corner[1], None), None))
            if corner != (x1, y1):
                result.append(('seg', upper, (corner[0], corner[1], None), (x1, y1, None), None))
        snapped += 1
    return result, snapped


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
        elements, snapped = snap_vias(decode(net), elements)
        if snapped:
            say(f"{name}: {snapped} new vias landed on the old via of the same pin")
        routes[name]["elements"] = [list(e[:-1]) for e in elements]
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
