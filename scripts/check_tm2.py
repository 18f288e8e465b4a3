# ---------------------------------------------------------------
# check_tm2.py   TopMetal2 fill, trunk lanes and TM2.bR on the GDS
# ---------------------------------------------------------------
"""Usage:
  klayout -zz -r scripts/check_tm2.py -rd gds=build/flow/final.gds -rd lanes=flow/trunk_lanes.txt [-rd top=magpie_pdr]

The chip's trunks run on TopMetal2 in the lanes over the tap sites, and
the block puts only fill (134/22) on TopMetal2, outside the lanes. The
script fails on any other TopMetal2 shape, on fill inside a lane or
closer than 5 um to a lane edge, and on any TM2.bR violation: lines
closer than 5 um where one of them is wider than 5 um and they run side
by side for more than 50 um. The rule is measured on every TopMetal2
shape, fill included, with each lane taken as a trunk that fills it.
It exits with 1 on any finding, or when the GDS, its top cell, its
metal layers or the lanes cannot be read.

To see it fail, write the example, which has a drawn line beside a
lane, fill inside a lane and fill 3 um from a lane edge, and check it:
  klayout -zz -r scripts/check_tm2.py -rd example=/tmp/tm2_bad.gds -rd lanes=flow/trunk_lanes.txt
  klayout -zz -r scripts/check_tm2.py -rd gds=/tmp/tm2_bad.gds -rd lanes=flow/trunk_lanes.txt
"""
import os
import sys

import pya

TOPMETAL1 = 126
TOPMETAL2 = 134
DRAWING   = 0
FILL      = 22
INDUCTOR  = (27, 0)

space_um = 5.0
wide_um  = 5.0
run_um   = 50.0


def fail(reason):
    print(f"topmetal2   {reason}")
    sys.exit(1)


# ---------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------
if "lanes" not in globals():
    fail("no lane file given (-rd lanes=FILE)")
if not os.path.isfile(lanes):
    fail(f"{lanes} does not exist")

lane_spans = []
with open(lanes) as channel:
    for line in channel:
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "name":
            continue
        try:
            name, low, high = fields[0], float(fields[1]), float(fields[2])
        except (IndexError, ValueError):
            fail(f"{lanes}: cannot read '{line.strip()}'")
        if len(fields) != 3 or not low < high:
            fail(f"{lanes}: cannot read '{line.strip()}'")
        lane_spans.append((name, low, high))
if not lane_spans:
    fail(f"{lanes} lists no lane")

# ---------------------------------------------------------------
# Example of a violation
# ---------------------------------------------------------------
if "example" in globals():
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_example")
    name, low, high = lane_spans[0]
    cell.shapes(layout.layer(TOPMETAL1, DRAWING)).insert(pya.DBox(0.0, 0.0, high + 100.0, 200.0))
    cell.shapes(layout.layer(TOPMETAL2, DRAWING)).insert(pya.DBox(low - 9.0, 20.0, low - 3.0, 120.0))
    fill = layout.layer(TOPMETAL2, FILL)
    cell.shapes(fill).insert(pya.DBox(low + 10.0, 20.0, low + 15.0, 30.0))
    cell.shapes(fill).insert(pya.DBox(high + 3.0, 20.0, high + 8.0, 30.0))
    layout.write(example)
    print(f"wrote {example}")
    sys.exit(0)

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
if "gds" not in globals():
    fail("no GDS given (-rd gds=FILE)")
if not os.path.isfile(gds):
    fail(f"{gds} does not exist")

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as problem:
    fail(f"{gds} is unreadable: {problem}")

if "top" in globals():
    if not layout.has_cell(top):
        fail(f"{gds} has no cell {top}")
    top_cell = layout.cell(top)
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells, name one with -rd top=NAME")
    top_cell = tops[0]

# A layout without TopMetal1 was streamed with another layer map, and
# its TopMetal2 would then prove nothing
topmetal1 = layout.find_layer(TOPMETAL1, DRAWING)
if topmetal1 is None or pya.Region(top_cell.begin_shapes_rec(topmetal1)).is_empty():
    fail(f"{gds} has no TopMetal1 ({TOPMETAL1}/{DRAWING}), so its layers are not the kit's")

dbu = layout.dbu
box = top_cell.bbox()
lane_region = pya.Region()
for name, low, high in lane_spans:
    lane_region.insert(pya.Box(round(low / dbu), box.bottom, round(high / dbu), box.top))

# ---------------------------------------------------------------
# TopMetal2 shapes
# ---------------------------------------------------------------
fill = pya.Region()
other = pya.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    found = pya.Region(top_cell.begin_shapes_rec(index))
    if info.datatype == FILL:
        fill += found
    else:
        other += found

in_lanes = fill.overlapping(lane_region)
near_lanes = fill.interacting(lane_region.sized(round(space_um / dbu) - 1, 0)).not_overlapping(lane_region)

# ---------------------------------------------------------------
# TM2.bR
# ---------------------------------------------------------------
# Lines wider than the limit survive shrinking and growing by half of
# it. Spacing is measured on all TopMetal2 and the lanes, and kept
# where either edge lies on a wide line. A separation check of the
# metal against its own wide part reports nothing in KLayout, since
# the shapes overlap. Inductors are outside the rule.
metal = fill + other + lane_region
inductor = layout.find_layer(*INDUCTOR)
if inductor is not None:
    metal -= pya.Region(top_cell.begin_shapes_rec(inductor))
metal.merge()
half = round(wide_um / 2 / dbu)
wide_edges = metal.sized(-half).sized(half).edges()
spaces = metal.space_check(round(space_um / dbu), False, pya.Region.Projection,
                           None, round(run_um / dbu) + 1, None)
violations = pya.EdgePairs()
for pair in spaces.each():
    if not pya.Edges([pair.first, pair.second]).interacting(wide_edges).is_empty():
        violations.insert(pair)

worst = ""
if violations.count():
    closest = min(violations.each(), key=lambda pair: pair.distance())
    worst = f", closest {closest.distance() * dbu:.2f} um at {closest.bbox().to_dtype(dbu)}"

fill_area = fill.merged().area() * dbu * dbu
die_area = box.area() * dbu * dbu
rows = [
    ("TopMetal2 fill shapes", f"{fill.count()}, {fill_area / die_area * 100:.1f}% of the die"),
    ("other TopMetal2 shapes", other.count()),
    ("fill inside a lane", in_lanes.count()),
    (f"fill within {space_um:.0f} um of a lane", near_lanes.count()),
    ("TM2.bR violations", f"{violations.count()}{worst}"),
]
for label, value in rows:
    print(f"{label:30s} {value}")

findings = []
if other.count():
    findings.append(f"{other.count()} TopMetal2 shapes that are not fill")
if in_lanes.count():
    findings.append(f"{in_lanes.count()} fill shapes inside a lane")
if near_lanes.count():
    findings.append(f"{near_lanes.count()} fill shapes within {space_um:.0f} um of a lane")
if violations.count():
    findings.append(f"{violations.count()} TM2.bR violations{worst}")
if findings:
    fail(", ".join(findings))
print("topmetal2 clean")
