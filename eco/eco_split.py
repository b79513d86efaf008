# Split a routed net between the pins that stay and the pins that move

from eco_wires import element_boxes, pieces, fail

CUT_LAYERS = ("Metal1", "Metal2", "Metal3")


class NoCut(Exception):
    pass


# Break each segment where a via or the end of another segment sits on it
def break_segments(tech, elements):
    stops = {}
    for element in elements:
        if element[0] == 'via':
            x, y = element[2]
            stops.setdefault(element[3], set()).add((x, y))
            via = tech.findVia(element[1])
            other = via.getTopLayer().getName() if via.getBottomLayer().getName() == element[3] else via.getBottomLayer().getName()
            stops.setdefault(other, set()).add((x, y))
        elif element[0] == 'seg':
            for point in (element[2], element[3]):
                stops.setdefault(element[1], set()).add((point[0], point[1]))
    result = []
    for element in elements:
        if element[0] != 'seg':
            result.append(element)
            continue
        _, layer, start, end, rule = element
        horizontal = start[1] == end[1]
        axis = 0 if horizontal else 1
        low, high = sorted((start[axis], end[axis]))
        cuts = sorted({p[axis] for p in stops.get(layer, ()) if p[1 - axis] == start[1 - axis] and low < p[axis] < high})
        if not cuts:
            result.append(element)
            continue
        first, last = (start, end) if start[axis] <= end[axis] else (end, start)
        points = [first] + [((c, first[1], None) if horizontal else (first[0], c, None)) for c in cuts] + [last]
        for a, b in zip(points, points[1:]):
            result.append(('seg', layer, a, b, rule))
    return result


def seg_length(element):
    (x0, y0, _), (x1, y1, _) = element[2], element[3]
    return abs(x1 - x0) + abs(y1 - y0)


# Find one piece of Metal1 to Metal3 whose removal parts the two pin sets
# The removed piece must leave the layer's spacing between the ends that
# remain, since those ends now belong to two nets.
def split(tech, net_name, elements, iterms, keep, move):
    elements = break_segments(tech, elements)
    whole = pieces(tech, elements, iterms)
    joined = [p for p in whole if set(p[1]) & (keep | move)]
    if len(joined) != 1:
        fail(f"{net_name}: the wire joins its pins in {len(joined)} pieces before the change")
    candidates = []
    for index, element in enumerate(elements):
        if element[0] != 'seg' or element[1] not in CUT_LAYERS:
            continue
        layer = tech.findLayer(element[1])
        width = element[-1].getWidth() if element[-1] is not None else layer.getWidth()
        if seg_length(element) < 2 * stub_length(layer, width) + width + 2 * layer.getSpacing():
            continue
        rest = elements[:index] + elements[index + 1:]
        groups = pieces(tech, rest, iterms)
        keep_groups = [g for g in groups if set(g[1]) & keep]
        move_groups = [g for g in groups if set(g[1]) & move]
        if len(keep_groups) != 1 or len(move_groups) != 1 or keep_groups[0] is move_groups[0]:
            continue
        if not keep <= set(keep_groups[0][1]) or not move <= set(move_groups[0][1]):
            continue
        loose = [i for g in groups if g is not keep_groups[0] and g is not move_groups[0] for i in g[0]]
        if any(rest[i][0] != 'seg' or rest[i][1] not in CUT_LAYERS for i in loose):
            continue
        candidates.append((len(loose), -seg_length(element), index, rest, keep_groups[0], move_groups[0]))
    if not candidates:
        raise NoCut(f"{net_name}: no single piece on {', '.join(CUT_LAYERS)} parts {sorted(move)} from {sorted(keep)}")
    candidates.sort(key=lambda c: c[:3])
    _, _, index, rest, keep_group, move_group = candidates[0]
    removed = elements[index]
    kept = [rest[i] for i in sorted(keep_group[0])]
    moved = [rest[i] for i in sorted(move_group[0])]
    dropped = len(rest) - len(kept) - len(moved)

    # Leave a stub at each end of the cut
    # A via pad alone is under the layer's minimum area, so each side keeps a
    # piece of the removed segment long enough for it.
    _, layer_name, start, end, rule = removed
    layer = tech.findLayer(layer_name)
    width = rule.getWidth() if rule is not None else layer.getWidth()
    length = stub_length(layer, width)
    for anchor, other in ((start, end), (end, start)):
        step = [0, 0]
        axis = 0 if start[1] == end[1] else 1
        step[axis] = length if other[axis] > anchor[axis] else -length
        stub = ('seg', layer_name, (anchor[0], anchor[1], None), (anchor[0] + step[0], anchor[1] + step[1], None), rule)
        side = [g for g in (kept, moved) if len(pieces(tech, g + [stub], [])) == len(pieces(tech, g, []))]
        if len(side) != 1:
            raise NoCut(f"{net_name}: the stub at {anchor[:2]} joins {len(side)} sides")
        side[0].append(stub)
    return kept, moved, removed, dropped


def stub_length(layer, width):
    needed = int(layer.getArea() / (width / 1000.0) * 1000) - width + 20
    return max(needed, 0) // 10 * 10 + 10
