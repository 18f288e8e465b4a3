# ---------------------------------------------------------------
# handoff_abstract.py   Antenna data and TopMetal2 obstruction in the LEF
# ---------------------------------------------------------------
# Runs as: openroad -python -no_init -exit flow/handoff_abstract.py
# with INPUT_DB, ABSTRACT (the LEF of write_abstract_lef), LANES and
# OUTPUT in the environment.
import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = (die.xMax() - die.xMin()) / dbu
height = (die.yMax() - die.yMin()) / dbu

text = open(os.environ["ABSTRACT"]).read()

# ---------------------------------------------------------------
# Gate and diffusion area on each port's net
# ---------------------------------------------------------------
# The gate area is that of every input pin on the net inside the block,
# and the diffusion area that of every output and diode pin on it.
def pin_areas(net):
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        diffusion += sum(area for area, _ in mterm.getDiffArea())
        if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    return gate, diffusion

areas = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    if net is None:
        raise RuntimeError(f"port {bterm.getName()} has no net")
    areas[bterm.getName()] = pin_areas(net)

# Antenna lines go after the USE line of each signal pin
missing = set(areas)
def add_antenna(match):
    name = match.group(1)
    if name not in areas:
        return match.group(0)
    missing.discard(name)
    gate, diffusion = areas[name]
    return (match.group(0)
            + f"    ANTENNADIFFAREA {diffusion:.4f} ;\n"
            + f"    ANTENNAMODEL OXIDE1 ;\n"
            + f"    ANTENNAGATEAREA {gate:.4f} ;\n")

text = re.sub(r"^  PIN (\S+)\n(?:    (?:DIRECTION|USE) [^\n]*\n)+", add_antenna, text, flags=re.M)
if missing:
    raise RuntimeError(f"{len(missing)} signal ports have no PIN in the abstract, first {sorted(missing)[0]}")

# ---------------------------------------------------------------
# TopMetal2 outside the trunk lanes
# ---------------------------------------------------------------
# The block's TopMetal2 fill covers everything but the lanes, so the
# chip's TopMetal2 may run only inside them.
size = re.search(r"^  SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
    raise RuntimeError(f"abstract size does not match the die of {width} x {height} um")
if re.search(r"^    LAYER TopMetal2 ;", text, re.M):
    raise RuntimeError("the abstract already has TopMetal2 shapes")

lanes = []
for line in open(os.environ["LANES"]):
    line = line.split("#")[0].split()
    if not line:
        continue
    if len(line) != 3:
        raise RuntimeError(f"trunk lane line {line} is not name, x_min, x_max")
    lanes.append((float(line[1]) - die.xMin() / dbu, float(line[2]) - die.xMin() / dbu))
lanes.sort()
if not lanes:
    raise RuntimeError("no trunk lanes read")

rects = []
x = 0.0
for lane_min, lane_max in lanes:
    if not x <= lane_min < lane_max <= width:
        raise RuntimeError(f"trunk lane {lane_min} to {lane_max} overlaps another or leaves the block")
    if lane_min > x:
        rects.append((x, lane_min))
    x = lane_max
if x < width:
    rects.append((x, width))

obstruction = "    LAYER TopMetal2 ;\n" + "".join(
    f"     RECT  {x_min:.3f} 0 {x_max:.3f} {height:.3f} ;\n" for x_min, x_max in rects)
text, count = re.subn(r"^(  OBS\n(?:    [^\n]*\n)*?)(  END\n)", lambda m: m.group(1) + obstruction + m.group(2),
                      text, count=1, flags=re.M)
if count != 1:
    raise RuntimeError("no OBS section in the abstract")

open(os.environ["OUTPUT"], "w").write(text)
gates = sum(1 for gate, _ in areas.values() if gate > 0)
print(f"antenna data on {len(areas)} signal pins ({gates} with gate area), "
      f"TopMetal2 obstruction in {len(rects)} strips around {len(lanes)} lanes")
