# Chehalis-GZC grid current density check

import csv
import math
import os
import re
import sys
from collections import defaultdict

import odb

BUCKET_UM = 10.0
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

failures = []


def fail(message):
    print(f"check_current: FAIL {message}", flush=True)
    failures.append(message)


def finish():
    if failures:
        print(f"check_current: {len(failures)} failures")
        sys.exit(1)
    print("check_current: every segment and via is within its limit")
    sys.exit(0)


# Layers in LEF order, with type, minimum width and DC limit
# A cut layer's limit is taken per cut. The LEF convention is per um2 of cut,
# but the kit states its via limits per via (Via1 carries 0.4 mA, as much as a
# minimum Metal2 wire at 2 mA/um), and per um2 they would be 28 times tighter.
def read_limits(path):
    with open(path) as lef:
        text = re.sub(r"#[^\n]*", "", lef.read())
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        limit = None
        stated = re.findall(r"\bDCCURRENTDENSITY\b[^;]*;", body)
        if len(stated) == 1:
            plain = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", stated[0])
            if plain:
                limit = float(plain.group(1))
            else:
                fail(f"{path}: cannot read {name}'s '{stated[0]}'")
        elif len(stated) > 1:
            fail(f"{path}: {name} states DCCURRENTDENSITY {len(stated)} times")
        layers.append({"name": name, "type": kind.group(1), "limit": limit,
                       "width": float(width.group(1)) if width else None})
    return layers


# Find the cut between two neighbouring routing layers
def cut_between(layers, lower, upper):
    names = [layer["name"] for layer in layers]
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    between = layers[low + 1:high]
    if len(between) == 1 and between[0]["type"] == "CUT":
        return between[0]
    return None


# Rectangles of one net, binned by layer and position
class Shapes:
    def __init__(self, units):
        self.units = units
        self.buckets = defaultdict(list)

    def add(self, layer, rect, payload=None):
        size = BUCKET_UM * self.units
        for ix in range(math.floor(rect[0] / size), math.floor(rect[2] / size) + 1):
            for iy in range(math.floor(rect[1] / size), math.floor(rect[3] / size) + 1):
                self.buckets[layer, ix, iy].append((rect, payload))

    def containing(self, layer, point):
        size = BUCKET_UM * self.units
        x, y = point
        return [(rect, payload) for rect, payload in self.buckets.get((layer, math.floor(x / size), math.floor(y / size)), [])
                if rect[0] - 1 <= x <= rect[2] + 1 and rect[1] - 1 <= y <= rect[3] + 1]


# Collect a supply net's wires, pins and vias with their cut counts
def net_shapes(block, net, layers):
    units = block.getDbUnitsPerMicron()
    cut_names = {layer["name"] for layer in layers if layer["type"] == "CUT"}
    wires, vias = Shapes(units), Shapes(units)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                cuts = defaultdict(int)
                for part in via.getBoxes():
                    if part.getTechLayer() is not None and part.getTechLayer().getName() in cut_names:
                        cuts[part.getTechLayer().getName()] += 1
                for cut, count in cuts.items():
                    vias.add(cut, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), count)
            else:
                wires.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            wires.add(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return wires, vias


# Judge one supply net
def check_net(net_name, current_path, voltage_path, block, layers, worst):
    units = block.getDbUnitsPerMicron()
    by_name = {layer["name"]: layer for layer in layers}
    net = block.findNet(net_name)
    wires, vias = net_shapes(block, net, layers)
    unmatched = defaultdict(int)
    rows = 0

    # Read the voltage file
    # Only currents are judged, but a run whose voltage file is missing or
    # unreadable is incomplete.
    with open(voltage_path, newline="") as stream:
        table = csv.reader(stream)
        if next(table, None) != VOLTAGE_HEADER:
            fail(f"{voltage_path}: the header is not {','.join(VOLTAGE_HEADER)}")
            return
        for number, row in enumerate(table, 2):
            try:
                if len(row) != 6 or row[2] not in by_name:
                    raise ValueError
                float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{voltage_path}:{number}: cannot read '{','.join(row)}'")
                return

    # Judge every segment and via
    with open(current_path, newline="") as stream:
        table = csv.reader(stream)
        if next(table, None) != CURRENT_HEADER:
            fail(f"{current_path}: the header is not {','.join(CURRENT_HEADER)}")
            return
        for number, row in enumerate(table, 2):
            try:
                if len(row) != 7 or row[0] not in by_name or row[3] not in by_name:
                    raise ValueError
                ends = [(round(float(row[1]) * units), round(float(row[2]) * units)),
                        (round(float(row[4]) * units), round(float(row[5]) * units))]
                amperes = abs(float(row[6]))
                if not math.isfinite(amperes):
                    raise ValueError
            except ValueError:
                fail(f"{current_path}:{number}: cannot read '{','.join(row)}'")
                return
            rows += 1
            milliamperes = amperes * 1e3
            if row[0] == row[3]:
                layer = by_name[row[0]]
                other = {rect for rect, _ in wires.containing(layer["name"], ends[1])}
                found = [rect for rect, _ in wires.containing(layer["name"], ends[0]) if rect in other]
                horizontal, vertical = ends[0][1] == ends[1][1], ends[0][0] == ends[1][0]
                widths = [(rect[3] - rect[1] if horizontal else rect[2] - rect[0] if vertical
                           else min(rect[2] - rect[0], rect[3] - rect[1])) / units for rect in found]
                matched = bool(widths)
                if matched:
                    size = max(widths)
                else:
                    # A segment inside a cell's own pin lies on no single wire.
                    # It is judged at the layer's minimum width, which can only
                    # overstate its density.
                    size = layer["width"]
                    unmatched[layer["name"]] += 1
                unit = "um"
            else:
                layer = cut_between(layers, row[0], row[3])
                if layer is None:
                    fail(f"{current_path}:{number}: {row[0]} and {row[3]} are not neighbouring layers")
                    return
                # The solver's nodes need not lie on the via, but the via lies
                # where the two wires cross, so look at both corners as well.
                near = [item for point in (*ends, (ends[0][0], ends[1][1]), (ends[1][0], ends[0][1]))
                        for item in vias.containing(layer["name"], point)]
                matched = bool(near)
                if matched:
                    centre = ((ends[0][0] + ends[1][0]) / 2, (ends[0][1] + ends[1][1]) / 2)
                    _, size = min(near, key=lambda item: math.dist(centre, ((item[0][0] + item[0][2]) / 2,
                                                                              (item[0][1] + item[0][3]) / 2)))
                else:
                    # A via that is not found is taken as a single cut, the worst case.
                    size = 1
                    unmatched[layer["name"]] += 1
                unit = "cuts"
            if layer["limit"] is None:
                fail(f"{current_path}:{number}: {layer['name']} has no DCCURRENTDENSITY in the technology LEF")
                return
            if not size:
                fail(f"{current_path}:{number}: {layer['name']} has no width to judge by")
                return
            use = 100 * milliamperes / size / layer["limit"]
            key = (layer["name"], matched)
            if key not in worst or use > worst[key]["use"]:
                worst[key] = {"use": use, "mA": milliamperes, "size": size, "unit": unit,
                              "limit": layer["limit"], "net": net_name,
                              "at": f"({float(row[1]):g}, {float(row[2]):g})"}
    if not rows:
        fail(f"{current_path}: no segment")
    print(f"check_current: {net_name}: {rows} segments and vias read", flush=True)
    for name, count in sorted(unmatched.items()):
        kind = "at the minimum width" if by_name[name]["type"] == "ROUTING" else "as single cuts"
        print(f"check_current: {net_name}: {count} on {name} lie on no wire or pin and are judged {kind}", flush=True)


# Read the arguments
if len(sys.argv) not in (3, 4):
    print("usage: check_current.py IR_FOLDER DATABASE.odb [TECH.lef]")
    sys.exit(2)
folder, database = sys.argv[1:3]
tech_lef = sys.argv[3] if len(sys.argv) == 4 else os.path.join(
    os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

# Read the limits
try:
    layers = read_limits(tech_lef)
except OSError as error:
    fail(f"cannot read the technology LEF: {error}")
    finish()
print(f"check_current: limits from {tech_lef}", flush=True)
for layer in layers:
    if layer["limit"] is not None:
        unit = "mA/um" if layer["type"] == "ROUTING" else "mA/cut"
        print(f"check_current:   {layer['name']:10} {layer['limit']:g} {unit}", flush=True)

# Read the database
db = odb.dbDatabase.create()
try:
    db = odb.read_db(db, database)
    block = db.getChip().getBlock()
except Exception as error:
    fail(f"cannot read {database}: {error}")
    finish()

# Check every supply net that feeds an instance
supplies = sorted(net.getName() for net in block.getNets()
                  if net.getSigType() in ("POWER", "GROUND") and len(net.getITerms()))
if not supplies:
    fail(f"{database} has no supply net")
worst = {}
for name in supplies:
    stem = re.sub(r"[^\w.!-]", "_", name)
    paths = [os.path.join(folder, f"{stem}.current.csv"), os.path.join(folder, f"{stem}.voltage.csv")]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail(f"{', '.join(missing)} missing")
        continue
    print(f"check_current: reading {paths[0]}", flush=True)
    check_net(name, *paths, block, layers, worst)

# Report the worst of each layer
over = []
print(f"{'layer':10} {'net':5} {'current mA':>10} {'width/cuts':>10} {'density':>9} {'limit':>7} {'use':>7}  place (um)")
for layer in layers:
    for matched in (True, False):
        entry = worst.get((layer["name"], matched))
        if entry is None:
            continue
        size = f"{entry['size']:g} {entry['unit']}"
        print(f"{layer['name']:10} {entry['net']:5} {entry['mA']:10.4f} {size:>10} {entry['mA'] / entry['size']:9.4f} "
              f"{entry['limit']:7g} {entry['use']:6.1f}%  {entry['at']}{'' if matched else ' (on no wire or pin)'}")
        if entry["use"] > 100:
            over.append(f"{layer['name']} carries {entry['use']:.1f}% of its limit on {entry['net']} at {entry['at']}")
for message in over:
    fail(message)
finish()
