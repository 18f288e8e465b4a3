# ---------------------------------------------------------------
# readback_gds.py   Hand-off GDS read back in KLayout
# ---------------------------------------------------------------
# Set by klayout -rd: gds, top, report, lef (the hand-off abstract,
# whose SIZE the top cell must fill) and layer_map (names of the
# layers, from the platform's LEF/DEF map)
import re

import pya

errors = []
layout = pya.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    errors.append(f"top cells {tops}, expected only {top}")
top_cell = layout.cell(top) if layout.has_cell(top) else None

# ---------------------------------------------------------------
# Cell references
# ---------------------------------------------------------------
# The kit's SRAM layouts are merged into the GDS, so every SRAM and
# standard cell that the top places must hold shapes. Only the kit's
# own empty subcells inside an SRAM are allowed.
placed = {}
if top_cell:
    for instance in top_cell.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()

empty_placed = sorted(name for name in placed if layout.cell(name).is_empty()
                      and layout.cell(name).bbox().empty())
for name in empty_placed:
    errors.append(f"the top places {name}, which has no layout")

sram_names = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
srams = {name: placed.get(name, 0) for name in sram_names}
if sum(srams.values()) != 15:
    errors.append(f"SRAM instances {srams}, 15 expected")
for name in sram_names:
    if layout.has_cell(name) and layout.cell(name).bbox().empty():
        errors.append(f"SRAM {name} is referenced by name with no layout")

empty_inside = sorted(cell.name for cell in layout.each_cell()
                      if cell.is_empty() and cell.name not in placed and cell.name != top)

# ---------------------------------------------------------------
# Outline and layers
# ---------------------------------------------------------------
size = re.search(r"^  SIZE ([0-9.]+) BY ([0-9.]+) ;", open(lef).read(), re.M)
if top_cell and size:
    box = top_cell.dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
        errors.append(f"top cell extends to {box}, outside the abstract's {width} x {height} um")
elif not size:
    errors.append(f"no SIZE in {lef}")

names = {}
for line in open(layer_map):
    fields = line.split("#")[0].split()
    if len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit():
        purposes = fields[1].split(",")
        if fields[0] == "NAME":
            label = fields[1].split("/")[0] + " text"
        elif "FILL" in purposes:
            label = fields[0] + " fill"
        elif "PIN" in purposes and "NET" not in purposes and "VIA" not in purposes and fields[3] != "0":
            label = fields[0] + " pin"
        else:
            label = fields[0]
        names.setdefault((int(fields[2]), int(fields[3])), label)

layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    layers.append((info.layer, info.datatype, shapes))
layers.sort()

with open(report, "w") as output:
    output.write(f"top cell {top}, {layout.cells()} cells, {sum(placed.values())} instances in the top\n")
    output.write(f"SRAMs merged in: {', '.join(f'{name} x {count}' for name, count in srams.items())}\n")
    output.write(f"empty cells placed by the top: {len(empty_placed)}\n")
    output.write(f"empty cells inside the kit's layouts: {len(empty_inside)} ({', '.join(empty_inside[:8])})\n")
    output.write("layer/datatype  shapes (in cell definitions, not flattened)  name in the platform map\n")
    for layer, datatype, shapes in layers:
        output.write(f"{layer:>5}/{datatype:<8}  {shapes:<44}  {names.get((layer, datatype), '-')}\n")
    for error in errors:
        output.write(f"Error: {error}\n")
print(open(report).read())
if errors:
    raise RuntimeError(f"{len(errors)} errors in {gds}")
