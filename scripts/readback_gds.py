# Chehalis-GZC GDS and LEF read-back

import re
import sys

import klayout.db as db

gds_path = globals().get("gds")
lef_path = globals().get("lef")
map_path = globals().get("layer_map")
keepout_size = float(globals().get("keepout", "0"))
allowed_in_keepout = {"TopMetal1", "TopVia2", "TopMetal2"}
failures = []


def check(name, passed, detail):
    print(f"readback_gds: {name}: {'ok' if passed else 'FAIL'}, {detail}", flush=True)
    if not passed:
        failures.append(name)


def finish():
    if failures:
        print(f"readback_gds: FAIL, {len(failures)} checks failed: {', '.join(failures)}")
        sys.exit(1)
    print("readback_gds: PASS")
    sys.exit(0)


if not (gds_path and lef_path and map_path and keepout_size > 0):
    print("usage: klayout -zz -r readback_gds.py -rd gds=F -rd lef=F -rd layer_map=F -rd keepout=UM")
    sys.exit(2)

# Read the layer map
# Each LEF layer has its drawn shapes at one GDS layer and its labels at another.
# The outline layer covers the whole block and may cross the keep-out.
drawn = {}
labels = {}
outline_layers = set()
with open(map_path) as layer_map:
    for line in layer_map:
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (int(words[2]), int(words[3]))
        elif words[0] in ("COMP", "DIEAREA"):
            outline_layers.add(int(words[2]))
        elif words[0] != "NAME":
            drawn.setdefault(words[0], set()).add(int(words[2]))

# Read the LEF abstract
macro = None
size = None
pins = {}
pin_use = {}
pin_direction = {}
antenna = {}
obstructions = {}
with open(lef_path) as lef:
    pin = None
    layer = None
    inside_obs = False
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif pin and words[0] in ("USE", "DIRECTION"):
            (pin_use if words[0] == "USE" else pin_direction)[pin] = words[1]
        elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            antenna.setdefault(pin, {})[words[0]] = float(words[1])
        elif words[0] == "OBS":
            inside_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = db.DBox(*[float(value) for value in words[1:5]])
            if inside_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin:
                pins[pin].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
check("LEF", macro is not None and size is not None and len(pins) > 0,
      f"{lef_path}: macro {macro}, size {size}, {len(pins)} pins")
if failures:
    finish()

# Check the supply pins and the antenna areas
supplies = {name: {layer for layer, _ in pins[name]} for name, use in pin_use.items() if use in ("POWER", "GROUND")}
check("supply pins", supplies and all(layers == {"TopMetal2"} for layers in supplies.values()),
      ", ".join(f"{name} on {' '.join(sorted(layers))}" for name, layers in supplies.items()) or "none")
needed = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}
bare = [name for name, use in pin_use.items()
        if use == "SIGNAL" and antenna.get(name, {}).get(needed.get(pin_direction.get(name), ""), 0) <= 0]
signals = sum(use == "SIGNAL" for use in pin_use.values())
check("antenna areas", not bare,
      f"{signals - len(bare)} of {signals} signal pins give gate area (inputs) or diffusion area (outputs)"
      + (f", none on {' '.join(bare[:5])}" if bare else ""))

# Read the GDS
layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
names = [cell.name for cell in tops]
check("top cell", names == [macro], f"{gds_path}: top cells {', '.join(names)}, LEF macro {macro}")
if failures:
    finish()
top = tops[0]
dbu = layout.dbu

# Compare the outline with the LEF's SIZE
box = top.bbox().to_dtype(dbu)
outline_ok = abs(box.left) < dbu and abs(box.bottom) < dbu and \
    abs(box.width() - size[0]) < dbu and abs(box.height() - size[1]) < dbu
check("outline", outline_ok, f"GDS {box.left:g} {box.bottom:g} {box.right:g} {box.top:g}, LEF SIZE {size[0]:g} BY {size[1]:g}")

# Find a label for every LEF pin
found = {}
for layer_name, (number, datatype) in labels.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        found.setdefault(text.string, []).append((layer_name, db.DPoint(text.x * dbu, text.y * dbu)))
unlabelled = []
for name, shapes in pins.items():
    marks = found.get(name, [])
    if not any(mark_layer == layer and box.enlarged(dbu, dbu).contains(point)
               for layer, box in shapes for mark_layer, point in marks):
        unlabelled.append(name)
check("pin labels", not unlabelled,
      f"{len(pins) - len(unlabelled)} of {len(pins)} LEF pins have a label on their layer and shape"
      + (f", none for {' '.join(unlabelled[:5])}" if unlabelled else ""))
extra = sorted(set(found) - set(pins))
check("no other labels", not extra, f"{len(found)} labels" + (f", not in the LEF: {' '.join(extra[:5])}" if extra else ""))

# Find the keep-out hole in the obstruction
# The hole is what the OBS and the pins leave free on Metal1 to Metal5, less
# the cuts around edge pins, which are far smaller than the keep-out.
to_dbu = db.CplxTrans(dbu).inverted()


def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(to_dbu * box)
    return result


die = region([db.DBox(0, 0, size[0], size[1])])
hole = None
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    free = die - region(obstructions.get(layer, []))
    free -= region([box for shapes in pins.values() for pin_layer, box in shapes if pin_layer == layer])
    large = db.Region()
    for polygon in free.merged().each():
        if polygon.bbox().width() * dbu >= keepout_size and polygon.bbox().height() * dbu >= keepout_size:
            large.insert(polygon)
    hole = large if hole is None else hole & large
corner = db.DPoint(size[0], size[1])
hole_box = hole.bbox().to_dtype(dbu) if not hole.is_empty() else None
hole_ok = hole_box is not None and hole.count() == 1 and hole.is_box() and \
    hole_box.width() >= keepout_size and hole_box.height() >= keepout_size and hole_box.p2 == corner
check("keep-out in LEF", hole_ok,
      f"free of OBS on Metal1 to Metal5: {hole_box}" if hole_box else "no free area on Metal1 to Metal5")

# Look for GDS shapes in the hole
if hole_box:
    search = to_dbu * hole_box
    intruders = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in outline_layers or \
                any(info.layer in numbers for name, numbers in drawn.items() if name in allowed_in_keepout):
            continue
        shapes = top.begin_shapes_rec_touching(index, search)
        count = 0
        while not shapes.at_end():
            shape_box = shapes.shape().bbox().transformed(shapes.trans())
            if shape_box.overlaps(search):
                count += 1
            shapes.next()
        if count:
            intruders[f"{info.layer}/{info.datatype}"] = count
    check("keep-out in GDS", not intruders,
          "no shape below TopMetal1 in the hole" if not intruders
          else f"shapes in the hole: {', '.join(f'{layer} ({count})' for layer, count in intruders.items())}")

finish()
