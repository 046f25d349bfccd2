# Chehalis-GZC LEF abstract

import os
import re
import sys

import odb
from openroad import Design, Tech

design_name = "chehalis_gzc"
odb_path = os.environ["VIEWS_ODB"]
lef_path = os.path.join(os.environ["VIEWS_DIR"], design_name + ".lef")
raw_path = lef_path + ".raw"
signal_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    print(f"views_lef: {message}", flush=True)
    sys.exit(1)


def overlaps(box, hole):
    return box[0] < hole[2] and hole[0] < box[2] and box[1] < hole[3] and hole[1] < box[3]


def subtract(boxes, cut):
    kept = []
    for box in boxes:
        if not overlaps(box, cut):
            kept.append(box)
            continue
        x0, y0, x1, y1 = box
        if x0 < cut[0]:
            kept.append((x0, y0, cut[0], y1))
        if cut[2] < x1:
            kept.append((cut[2], y0, x1, y1))
        middle = (max(x0, cut[0]), min(x1, cut[2]))
        if y0 < cut[1]:
            kept.append((middle[0], y0, middle[1], cut[1]))
        if cut[3] < y1:
            kept.append((middle[0], cut[3], middle[1], y1))
    return kept


tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
print(f"views_lef: {odb_path}", flush=True)

# Write the stock abstract
# Its OBS is replaced below, and it keeps the pins and the SIZE.
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw_path}")

# Find the monitor keep-out
die = block.getDieArea()
die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
keepouts = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    keepouts.setdefault(box.getTechLayer().getName(), set()).add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
boxes = set.union(*keepouts.values()) if keepouts else set()
if sorted(keepouts) != signal_layers or len(boxes) != 1:
    fail(f"expected one keep-out on {', '.join(signal_layers)}, found {keepouts}")
keepout = boxes.pop()
print(f"views_lef: keep-out {' '.join(f'{value / units:g}' for value in keepout)} um on Metal1 to Metal5", flush=True)

# Open the keep-out to the die's north and east edges
# The hole in the obstruction runs out to the die edge, because a monitor
# enclosed by a band of obstruction could not be reached on Metal1 to Metal5.
hole = (keepout[0], keepout[1], die_box[2], die_box[3])

# Check that nothing of the block lies in the hole on Metal1 to Metal5
intruders = []
for instance in block.getInsts():
    box = instance.getBBox()
    if overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), hole):
        intruders.append(f"instance {instance.getName()}")
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if overlaps((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), hole):
                    intruders.append(f"wire of {net.getName()}")
    for special in net.getSWires():
        for shape in special.getWires():
            if not overlaps((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), hole):
                continue
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {shape.getTechLayer().getName()}
            if layers & set(signal_layers):
                intruders.append(f"supply shape of {net.getName()} on {' '.join(sorted(layers))}")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), hole) and box.getTechLayer().getName() in signal_layers:
                intruders.append(f"pin {bterm.getName()}")
if intruders:
    fail(f"{len(intruders)} shapes in the keep-out, first {intruders[:5]}")
print("views_lef: no instance, wire or pin in the keep-out", flush=True)

# Collect the pin shapes
pins = {}
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            pins.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Check that the supplies are on TopMetal2
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = set()
        for pin in bterm.getBPins():
            layers |= {box.getTechLayer().getName() for box in pin.getBoxes()}
        if layers != {"TopMetal2"}:
            fail(f"supply pin {bterm.getName()} is on {sorted(layers)}, not TopMetal2 alone")

# Obstruct every routing layer but the hole and the pins
layer_names = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
obstructions = {}
for name in layer_names:
    shapes = [die_box]
    if name in signal_layers:
        shapes = subtract(shapes, hole)
    for pin in pins.get(name, []):
        shapes = subtract(shapes, pin)
    obstructions[name] = shapes

# Sum the antenna areas that each signal pin's net reaches
antenna = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in bterm.getNet().getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model is not None:
            gate += sum(area for area, _ in model.getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    antenna[bterm.getName()] = (gate, diffusion)
no_area = [name for name, areas in antenna.items() if areas == (0.0, 0.0)]
if no_area:
    fail(f"{len(no_area)} signal pins reach no gate or diffusion, first {no_area[:5]}")

# Rewrite the abstract
with open(raw_path) as raw:
    text = raw.read()
lines = []
inside_obs = False
current_pin = None
for line in text.splitlines():
    stripped = line.strip()
    if stripped == "OBS":
        inside_obs = True
        lines.append(line)
        for name in layer_names:
            lines.append(f"    LAYER {name} ;")
            for box in sorted(obstructions[name]):
                lines.append("     RECT  " + " ".join(f"{value / units:g}" for value in box) + " ;")
        continue
    if inside_obs:
        if stripped == "END":
            inside_obs = False
            lines.append(line)
        continue
    match = re.match(r"PIN (\S+)$", stripped)
    if match:
        current_pin = match.group(1)
    lines.append(line)
    if stripped == "USE SIGNAL ;" and current_pin in antenna:
        gate, diffusion = antenna.pop(current_pin)
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        if gate > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
if antenna:
    fail(f"{len(antenna)} signal pins not found in the stock abstract, first {list(antenna)[:5]}")
with open(lef_path, "w") as lef:
    lef.write("\n".join(lines) + "\n")
os.remove(raw_path)

count = sum(len(shapes) for shapes in obstructions.values())
print(f"views_lef: {lef_path} with {count} obstruction rectangles on {len(layer_names)} layers", flush=True)
