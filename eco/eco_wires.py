# Wire decoding, encoding and connectivity for the metal-only change

import odb

D = odb.dbWireDecoder


def fail(message):
    print(f"eco: FAIL {message}", flush=True)
    raise SystemExit(1)


def say(message):
    print(f"eco: {message}", flush=True)


# Decode a wire into elements
# A segment is ('seg', layer, (x, y, ext), (x, y, ext), rule), a via
# ('via', name, (x, y), layer before the via, rule) and a patch ('rect', layer,
# (x, y), (dx1, dy1, dx2, dy2), rule). The decoder returns a patch only
# through reference arguments, so its four offsets are read from the wire
# data at the opcode's index.
def decode(net):
    wire = net.getWire()
    elements = []
    if wire is None:
        return elements
    decoder = D()
    decoder.begin(wire)
    junctions = {}
    layer = None
    last = None
    rule = None
    half = 0
    while True:
        operation = decoder.next()
        if operation == D.END_DECODE:
            return elements
        if operation in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            if operation == D.VWIRE:
                fail(f"{net.getName()}: virtual wire")
            layer = decoder.getLayer()
            rule = None
            half = layer.getWidth() // 2
            last = None
            if operation != D.PATH:
                junction = decoder.getJunctionValue()
                if junction not in junctions:
                    fail(f"{net.getName()}: junction {junction} not reached")
                x, y = junctions[junction]
                last = (x, y, None)
        elif operation == D.RULE:
            rule = decoder.getRule()
            half = rule.getWidth() // 2
        elif operation in (D.POINT, D.POINT_EXT):
            if operation == D.POINT:
                x, y = decoder.getPoint()[:2]
                point = (x, y, None)
            else:
                x, y, ext = decoder.getPoint_ext()[:3]
                point = (x, y, ext)
            if last is not None and (last[0], last[1]) != (x, y):
                elements.append(('seg', layer.getName(), last, point, rule))
            elif last is not None and point[2] is not None:
                elements.append(('seg', layer.getName(), last, point, rule))
            last = point
            junctions[decoder.getJunctionId()] = (x, y)
        elif operation in (D.VIA, D.TECH_VIA):
            via = decoder.getTechVia() if operation == D.TECH_VIA else decoder.getVia()
            if last is None:
                fail(f"{net.getName()}: via before any point")
            elements.append(('via', via.getName(), (last[0], last[1]), layer.getName(), rule))
            if layer.getName() == via.getBottomLayer().getName():
                layer = via.getTopLayer()
            else:
                layer = via.getBottomLayer()
            half = layer.getWidth() // 2
            last = (last[0], last[1], None)
            junctions[decoder.getJunctionId()] = (last[0], last[1])
        elif operation == D.RECT:
            if last is None:
                fail(f"{net.getName()}: patch before any point")
            index = decoder.getJunctionId()
            offsets = tuple(wire.getData(index + k) for k in range(4))
            if offsets[0] >= offsets[2] or offsets[1] >= offsets[3]:
                fail(f"{net.getName()}: unreadable patch at {index}: {offsets}")
            elements.append(('rect', layer.getName(), (last[0], last[1]), offsets, rule))
        elif operation in (D.ITERM, D.BTERM):
            pass
        else:
            fail(f"{net.getName()}: wire opcode {operation} not handled")


# Write elements as paths of their own, as the router writes them
def encode(block, net, elements, append=False):
    tech = block.getDb().getTech()
    wire = net.getWire()
    if wire is None:
        wire = odb.dbWire_create(net)
        append = False
    encoder = odb.dbWireEncoder()
    if append:
        encoder.append(wire)
    else:
        encoder.begin(wire)
    for element in elements:
        kind = element[0]
        rule = element[-1]
        if kind == 'seg':
            layer = tech.findLayer(element[1])
            if rule is not None:
                encoder.newPath(layer, "ROUTED", rule)
            else:
                encoder.newPath(layer, "ROUTED")
            for x, y, ext in (element[2], element[3]):
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext)
        elif kind == 'via':
            layer = tech.findLayer(element[3])
            via = tech.findVia(element[1])
            if via is None:
                fail(f"{net.getName()}: no tech via {element[1]}")
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint(*element[2])
            encoder.addTechVia(via)
        elif kind == 'rect':
            layer = tech.findLayer(element[1])
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint(*element[2])
            encoder.addRect(*element[3])
    encoder.end()


# Boxes of an element, each with its layer name
def element_boxes(tech, element):
    kind = element[0]
    if kind == 'seg':
        layer = tech.findLayer(element[1])
        rule = element[-1]
        width = rule.getWidth() if rule is not None else layer.getWidth()
        half = width // 2
        (x0, y0, e0), (x1, y1, e1) = element[2], element[3]
        e0 = half if e0 is None else e0
        e1 = half if e1 is None else e1
        if x0 == x1:
            if y0 <= y1:
                box = (x0 - half, y0 - e0, x0 + half, y1 + e1)
            else:
                box = (x0 - half, y1 - e1, x0 + half, y0 + e0)
        elif y0 == y1:
            if x0 <= x1:
                box = (x0 - e0, y0 - half, x1 + e1, y0 + half)
            else:
                box = (x1 - e1, y0 - half, x0 + e0, y0 + half)
        else:
            fail(f"diagonal segment {element}")
        return [(element[1], box)]
    if kind == 'via':
        via = tech.findVia(element[1])
        x, y = element[2]
        return [(b.getTechLayer().getName(), (x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax()))
                for b in via.getBoxes()]
    if kind == 'rect':
        x, y = element[2]
        dx1, dy1, dx2, dy2 = element[3]
        return [(element[1], (x + dx1, y + dy1, x + dx2, y + dy2))]
    fail(f"unknown element {element}")


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# Group a net's elements and pins into connected pieces
# Returns a list of (element indexes, pin names). Pins join on any layer that
# their shapes share with the wire.
def pieces(tech, elements, iterms):
    nodes = []
    for index, element in enumerate(elements):
        nodes.append(('e', index, element_boxes(tech, element)))
    for iterm in iterms:
        boxes = [(layer.getName(), (r.xMin(), r.yMin(), r.xMax(), r.yMax())) for layer, r in iterm.getGeometries()]
        nodes.append(('p', pin_name(iterm), boxes))
    parent = list(range(len(nodes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    by_layer = {}
    for node, (_, _, boxes) in enumerate(nodes):
        for layer, box in boxes:
            by_layer.setdefault(layer, []).append((node, box))
    for layer, items in by_layer.items():
        items.sort(key=lambda item: item[1][0])
        for i in range(len(items)):
            node_a, box_a = items[i]
            for j in range(i + 1, len(items)):
                node_b, box_b = items[j]
                if box_b[0] > box_a[2]:
                    break
                if touch(box_a, box_b):
                    ra, rb = find(node_a), find(node_b)
                    if ra != rb:
                        parent[ra] = rb
    groups = {}
    for node, (kind, key, _) in enumerate(nodes):
        group = groups.setdefault(find(node), ([], []))
        if kind == 'e':
            group[0].append(key)
        else:
            group[1].append(key)
    return list(groups.values())
