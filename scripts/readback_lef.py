# ---------------------------------------------------------------
# readback_lef.py   Hand-off abstract read back into OpenROAD
# ---------------------------------------------------------------
# Runs as: openroad -python -no_init -exit scripts/readback_lef.py
# with INPUT_DB, LEF, LANES, REPORT and TOP_DEF in the environment.
import os

import odb

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
errors = []

# Block database for the expected pins and areas
source = odb.dbDatabase.create()
odb.read_db(source, os.environ["INPUT_DB"])
block = source.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}

# ---------------------------------------------------------------
# Abstract in a fresh database
# ---------------------------------------------------------------
db = odb.dbDatabase.create()
tech_lib = odb.read_lef(db, kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef")
library = odb.read_lef(db, os.environ["LEF"])
if library is None:
    raise RuntimeError(f"read_lef could not read {os.environ['LEF']}")
master = db.findMaster("magpie_pdr")
if master is None:
    raise RuntimeError("no macro magpie_pdr in the abstract")
lef_dbu = db.getTech().getDbUnitsPerMicron()

def um(value):
    return value / lef_dbu

width, height = um(master.getWidth()), um(master.getHeight())
if abs(width - (die.xMax() - die.xMin()) / dbu) > 1e-3 or abs(height - (die.yMax() - die.yMin()) / dbu) > 1e-3:
    errors.append(f"size {width} x {height} um differs from the die")
if master.getType() != "BLOCK":
    errors.append(f"class {master.getType()}, BLOCK expected")

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
pin_layers = {}
signal_pins = 0
antenna_pins = 0
unread = []
for mterm in master.getMTerms():
    name = mterm.getName()
    layers = sorted({box.getTechLayer().getName() for mpin in mterm.getMPins() for box in mpin.getGeometry()})
    if not layers:
        errors.append(f"pin {name} has no shape")
    for layer in layers:
        pin_layers[layer] = pin_layers.get(layer, 0) + 1
    if name not in ports:
        errors.append(f"pin {name} is not a port of the block")
        continue
    if ports[name].getIoType() != mterm.getIoType():
        errors.append(f"pin {name} is {mterm.getIoType()}, the port {ports[name].getIoType()}")
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    signal_pins += 1
    gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea()) \
        if mterm.hasDefaultAntennaModel() else None
    diffusion = mterm.getDiffArea()
    if gate is None or not diffusion:
        errors.append(f"signal pin {name} has no ANTENNAGATEAREA or ANTENNADIFFAREA")
        continue
    antenna_pins += 1
    # An input may drive no gate only when nothing inside reads it
    if mterm.getIoType() == "INPUT" and gate <= 0:
        net = ports[name].getNet()
        if net is not None and len(net.getITerms()):
            errors.append(f"input pin {name} drives no gate area, but its net has {len(net.getITerms())} pins")
        unread.append(name)
    if mterm.getIoType() == "OUTPUT" and sum(area for area, _ in diffusion) <= 0:
        errors.append(f"output pin {name} has no diffusion area")
missing = sorted(set(ports) - {mterm.getName() for mterm in master.getMTerms()})
if missing:
    errors.append(f"{len(missing)} ports have no pin, first {missing[0]}")

# Supply pads: 30 x 30 um on TopMetal1 at the tap sites of the outline
pads = {}
for rail in ("VDD", "VSS"):
    mterm = master.findMTerm(rail)
    if mterm is None:
        errors.append(f"no pin {rail}")
        continue
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            pads.setdefault(rail, []).append((box.getTechLayer().getName(), um(box.xMin()), um(box.yMin()),
                                              um(box.xMax() - box.xMin()), um(box.yMax() - box.yMin())))
for rail, shapes in pads.items():
    for layer, x, y, dx, dy in shapes:
        if layer != "TopMetal1" or abs(dx - 30) > 1e-3 or abs(dy - 30) > 1e-3:
            errors.append(f"{rail} pad at ({x}, {y}) is {dx} x {dy} um on {layer}")
    if len(shapes) != 5:
        errors.append(f"{rail} has {len(shapes)} pads, 5 expected")

# ---------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------
obstructions = {}
for box in master.getObstructions():
    obstructions.setdefault(box.getTechLayer().getName(), []).append(
        (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
    boxes = obstructions.get(layer, [])
    if (0.0, 0.0, width, height) not in [tuple(round(v, 3) for v in b) for b in boxes]:
        errors.append(f"{layer} is not obstructed over the whole block")

lanes = []
for line in open(os.environ["LANES"]):
    fields = line.split("#")[0].split()
    if fields:
        lanes.append((float(fields[1]), float(fields[2])))
for rail, shapes in pads.items():
    for _, x, y, dx, _ in shapes:
        if not any(x_min <= x and x + dx <= x_max for x_min, x_max in lanes):
            errors.append(f"{rail} pad at ({x}, {y}) lies outside every trunk lane")

covered = sorted(obstructions.get("TopMetal2", []))
free = []
x = 0.0
for x_min, y_min, x_max, y_max in covered:
    if y_min > 1e-3 or y_max < height - 1e-3:
        errors.append(f"TopMetal2 obstruction {x_min} to {x_max} does not span the height")
    if x_min > x + 1e-3:
        free.append((round(x, 3), round(x_min, 3)))
    x = max(x, x_max)
if x < width - 1e-3:
    free.append((round(x, 3), round(width, 3)))
if free != [(round(a, 3), round(b, 3)) for a, b in sorted(lanes)]:
    errors.append(f"TopMetal2 is free at {free}, the trunk lanes are {sorted(lanes)}")

# ---------------------------------------------------------------
# Placed test top
# ---------------------------------------------------------------
chip = odb.dbChip.create(db, db.getTech())
top = odb.dbBlock.create(chip, "lef_top")
top.setDefUnits(lef_dbu)
top.setDieArea(odb.Rect(0, 0, master.getWidth() + 100 * lef_dbu, master.getHeight() + 100 * lef_dbu))
instance = odb.dbInst.create(top, master, "u_magpie_pdr")
instance.setLocation(50 * lef_dbu, 50 * lef_dbu)
instance.setPlacementStatus("FIRM")
for iterm in instance.getITerms():
    if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
        continue
    net = odb.dbNet.create(top, iterm.getMTerm().getName())
    iterm.connect(net)
odb.write_def(top, os.environ["TOP_DEF"])

check = odb.dbDatabase.create()
odb.read_lef(check, kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef")
odb.read_lef(check, os.environ["LEF"])
placed_top = odb.read_def(check.getTech(), os.environ["TOP_DEF"])
if placed_top is None:
    errors.append("the placed test top could not be read back")
else:
    read_block = placed_top.getBlock()
    read_inst = read_block.findInst("u_magpie_pdr")
    if read_inst is None or read_inst.getMaster().getName() != "magpie_pdr":
        errors.append("the placed test top lost its instance of magpie_pdr")
    elif read_inst.getLocation() != [50 * lef_dbu, 50 * lef_dbu]:
        errors.append(f"the test top's instance is at {read_inst.getLocation()}")
    connected = sum(1 for iterm in read_inst.getITerms() if iterm.getNet() is not None) if read_inst else 0
    if connected != signal_pins:
        errors.append(f"the test top connects {connected} of {signal_pins} signal pins")

with open(os.environ["REPORT"], "w") as output:
    output.write(f"macro magpie_pdr {width} x {height} um, class {master.getType()}\n")
    output.write(f"pins {len(list(master.getMTerms()))}, signal {signal_pins}, with antenna data {antenna_pins}\n")
    output.write(f"inputs read by nothing inside, gate area 0: {len(unread)} ({', '.join(unread[:6])})\n")
    output.write("pins by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(pin_layers.items())) + "\n")
    for rail, shapes in sorted(pads.items()):
        output.write(f"{rail} pads at " + ", ".join(f"({x:.2f}, {y:.2f})" for _, x, y, _, _ in sorted(shapes, key=lambda s: (s[2], s[1]))) + "\n")
    for layer, boxes in sorted(obstructions.items()):
        output.write(f"obstruction {layer}: {len(boxes)} rectangles\n")
    output.write(f"TopMetal2 free in {len(free)} lanes: {free}\n")
    output.write(f"placed test top {os.environ['TOP_DEF']} read back\n")
    for error in errors:
        output.write(f"Error: {error}\n")
print(open(os.environ["REPORT"]).read())
if errors:
    raise RuntimeError(f"{len(errors)} errors in {os.environ['LEF']}")
