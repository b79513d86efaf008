# Fill the notches between new wires and old via pads

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))

import odb
from openroad import Design, Tech
from eco_wires import decode, encode, element_boxes, touch, say, fail

SOURCE = os.environ["ECO_SPLICED"]
ROUTES = os.environ["ECO_ROUTES"]
OUT = os.environ["ECO_OUT"]
LOW = ("Metal1", "Metal2", "Metal3")

tech = Tech()
design = Design(tech)
design.readDb(SOURCE)
block = design.getBlock()
dbtech = block.getDb().getTech()
say(f"read {SOURCE}")

with open(ROUTES) as handle:
    routes = json.load(handle)


def element(item):
    if item[0] == 'seg':
        return ('seg', item[1], tuple(item[2]), tuple(item[3]), None)
    if item[0] == 'via':
        return ('via', item[1], tuple(item[2]), item[3], None)
    return ('rect', item[1], tuple(item[2]), tuple(item[3]), None)


# Widen a new segment to the pad of an old via that it meets
# A via pad is wider than a default wire. Where a new segment leaves an old
# via and turns within the layer's spacing, the pad, the segment and the turn
# enclose a notch a few nanometres wide, which the router does not flag in
# the scratch copy, where the old via is a fixed shape, but sign-off's
# checker does. A patch as wide as the pad over that stretch fills it.
patches = {}
for name, route in sorted(routes.items()):
    if route["mode"] != "branch":
        continue
    net = block.findNet(name)
    new = [element(e) for e in route["elements"]]
    new_vias = {(e[1], tuple(e[2])) for e in new if e[0] == 'via'}
    old_vias = [e for e in decode(net) if e[0] == 'via' and (e[1], tuple(e[2])) not in new_vias]
    segments = [(e, element_boxes(dbtech, e)[0][1]) for e in new if e[0] == 'seg' and e[1] in LOW]
    for via in old_vias:
        x, y = via[2]
        for layer, pad in element_boxes(dbtech, via):
            if layer not in LOW:
                continue
            space = dbtech.findLayer(layer).getSpacing()
            for segment, box in segments:
                if segment[1] != layer or not touch(box, pad):
                    continue
                vertical = segment[2][0] == segment[3][0]
                if vertical:
                    if pad[0] >= box[0] and pad[2] <= box[2]:
                        continue
                    rect = (pad[0], max(box[1], pad[1] - space), pad[2], min(box[3], pad[3] + space))
                else:
                    if pad[1] >= box[1] and pad[3] <= box[3]:
                        continue
                    rect = (max(box[0], pad[0] - space), pad[1], min(box[2], pad[2] + space), pad[3])
                if rect[0] >= rect[2] or rect[1] >= rect[3]:
                    continue
                patches.setdefault(name, set()).add(('rect', layer, (x, y), (rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y), None))

# Each patch must keep the layer's spacing from every other net
added = [(name, p) for name, items in patches.items() for p in items]
clashes = []
if added:
    grown = []
    for name, patch in added:
        layer, box = element_boxes(dbtech, patch)[0]
        space = dbtech.findLayer(layer).getSpacing()
        grown.append((name, layer, box, (box[0] - space + 1, box[1] - space + 1, box[2] + space - 1, box[3] + space - 1)))
    area = (min(g[3][0] for g in grown), min(g[3][1] for g in grown), max(g[3][2] for g in grown), max(g[3][3] for g in grown))
    for net in block.getNets():
        if net.getWire() is None:
            continue
        others = [b for e in decode(net) for b in element_boxes(dbtech, e) if touch(b[1], area)]
        for name, layer, box, zone in grown:
            if name == net.getName():
                continue
            for other_layer, other_box in others:
                if other_layer == layer and touch(zone, other_box):
                    clashes.append(f"{name} {layer} {box} with {net.getName()} {other_box}")
    for swire_net in block.getNets():
        for swire in swire_net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                other = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                for name, layer, box, zone in grown:
                    if sbox.getTechLayer().getName() == layer and touch(zone, other):
                        clashes.append(f"{name} {layer} {box} with {swire_net.getName()} {other}")
if clashes:
    fail(f"{len(clashes)} patches come closer than the spacing to other nets: {'; '.join(clashes[:6])}")

for name, items in sorted(patches.items()):
    net = block.findNet(name)
    encode(block, net, sorted(items), append=True)
    for patch in sorted(items):
        layer, box = element_boxes(dbtech, patch)[0]
        say(f"{name}: {layer} patch {tuple(round(v / 1000, 3) for v in box)} um beside an old via")
say(f"{len(added)} patches on {len(patches)} nets, none closer than the spacing to another net")

design.writeDb(OUT)
say(f"wrote {OUT}")
sys.stdout.flush()
os._exit(0)
