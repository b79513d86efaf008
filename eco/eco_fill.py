# Fill of the changed chip from release 1.3's fill
#
# klayout -zz -r eco/eco_fill.py -rd base=BASE_GDS -rd input=SEALED_GDS -rd output=GDS -rd report=TSV
#
# Every fill shape of the base GDS is copied. On Metal1 to Metal3 a fill shape
# that comes closer than MFil.c to a wire that the change drew is left out.

import sys

import pya


def fail(message):
    print(f"eco_fill: FAIL {message}", flush=True)
    sys.exit(1)


for name in ("base", "input", "output", "report"):
    if name not in globals():
        fail(f"give -rd {name}=...")

CHANGED = {"Metal1": 8, "Metal2": 10, "Metal3": 30}
FILL = 22
KEEP_OUT = 0.42

base_path, input_path = base, input
base = pya.Layout()
base.read(base_path)
layout = pya.Layout()
layout.read(input_path)
if abs(base.dbu - layout.dbu) > 1e-12:
    fail(f"database units differ: {base.dbu} and {layout.dbu}")
base_top = base.top_cell()
top = layout.top_cell()
print(f"eco_fill: copying fill from {base_top.name} of the base into {top.name}", flush=True)


def flat(source, cell, number, datatype):
    index = source.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


rows = ["layer\tfill_base\tfill_kept\tfill_left_out"]
for info in base.layer_infos():
    if info.datatype != FILL:
        continue
    source = base.layer(info)
    target = layout.layer(info.layer, info.datatype)
    if not top.shapes(target).is_empty():
        fail(f"the input already has fill on {info.layer}/{info.datatype}")
    fill = pya.Region(base_top.shapes(source))
    name = next((n for n, number in CHANGED.items() if number == info.layer), None)
    kept = fill
    if name is not None:
        drawn_new = flat(layout, top, info.layer, 0) + flat(layout, top, info.layer, 2)
        drawn_old = flat(base, base_top, info.layer, 0) + flat(base, base_top, info.layer, 2)
        added = drawn_new - drawn_old
        keep_out = added.sized(int(round(KEEP_OUT / layout.dbu)))
        kept = fill - fill.interacting(keep_out)
    top.shapes(target).insert(kept)
    rows.append(f"{info.layer}/{info.datatype}\t{fill.count()}\t{kept.count()}\t{fill.count() - kept.count()}")
    print(f"eco_fill: {info.layer}/{info.datatype} {fill.count()} fill shapes, {fill.count() - kept.count()} left out",
          flush=True)

if len(rows) == 1:
    fail("the base GDS holds no fill")
layout.write(output)
with open(report, "w") as handle:
    handle.write("\n".join(rows) + "\n")
print(f"eco_fill: wrote {output}", flush=True)
