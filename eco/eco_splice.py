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


# Join the branches to the old wire at shared points, as the router writes wires
# A branch found by the router in the scratch copy may run over a stretch of
# the old wire of its own net, or end on it between two of its points. In
# run adc-format-01 sign-off's extraction left such a branch (the pending
# flop's clock on clknet_leaf_35) apart from the rest of its net, though LVS
# and the connectivity check below found the shapes joined. Segments are
# therefore split where a point of the other side lies inside them on their
# layer (segment ends, vias, patches), and a branch shape that a segment of
# the same layer and ends already covers is left out. The union of the
# shapes stays as it was.
def seg_box(item):
    return element_boxes(dbtech, item)[0][1]


def inside(point, start, end):
    (x, y), (x0, y0), (x1, y1) = point, start, end
    if x0 == x1 == x:
        return min(y0, y1) < y < max(y0, y1)
    if y0 == y1 == y:
        return min(x0, x1) < x < max(x0, x1)
    return False


def points_of(elements):
    points = {}
    for item in elements:
        if item[0] == 'seg':
            for end in (item[2], item[3]):
                points.setdefault(item[1], set()).add((end[0], end[1]))
        elif item[0] == 'via':
            via = dbtech.findVia(item[1])
            for layer in (via.getBottomLayer(), via.getTopLayer()):
                points.setdefault(layer.getName(), set()).add(tuple(item[2]))
        else:
            points.setdefault(item[1], set()).add(tuple(item[2]))
    return points


def split_at(item, points):
    start, end = item[2], item[3]
    cuts = sorted((p for p in points.get(item[1], ()) if inside(p, start[:2], end[:2])),
                  key=lambda p: abs(p[0] - start[0]) + abs(p[1] - start[1]))
    chain = [start] + [(x, y, None) for x, y in cuts] + [end]
    return [('seg', item[1], a, b, item[4]) for a, b in zip(chain, chain[1:])]


# Old segments are split only at the branches' points, which lie on Metal1 to
# Metal3; branch segments also at the old wire's points. Only branch shapes
# are left out, never an old one, so every layer above Metal3 keeps its
# wire as it was.
def normalize(old, new):
    new_points = points_of(new)
    both_points = points_of(old + new)
    old_split = [s for item in old for s in (split_at(item, new_points) if item[0] == 'seg' else [item])]
    new_split = [s for item in new for s in (split_at(item, both_points) if item[0] == 'seg' else [item])]
    kept = list(old_split)
    dropped = 0
    for item in new_split:
        if item[0] == 'via':
            if any(o[0] == 'via' and o[1] == item[1] and tuple(o[2]) == tuple(item[2]) for o in kept):
                dropped += 1
                continue
        elif item[0] == 'seg':
            ends = {item[2][:2], item[3][:2]}
            box = seg_box(item)
            rule = item[4].getName() if item[4] is not None else None
            if any(o[0] == 'seg' and o[1] == item[1] and {o[2][:2], o[3][:2]} == ends
                   and (o[4].getName() if o[4] is not None else None) == rule
                   and all(c <= v for c, v in zip(seg_box(o)[:2], box[:2]))
                   and all(c >= v for c, v in zip(seg_box(o)[2:], box[2:])) for o in kept):
                dropped += 1
                continue
        kept.append(item)
    splits = len(old_split) + len(new_split) - len(old) - len(new)
    return kept, splits, dropped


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
        whole, splits, dropped = normalize(decode(net), elements)
        if splits or dropped:
            say(f"{name}: {splits} segments split where a branch meets them, {dropped} covered shapes left out")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        encode(block, net, whole)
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
