# Chehalis-GZC floorplan and scan check

import re
import sys

import odb

failures = []


def check(name, passed, detail=""):
    print(f"check {name}: {'ok' if passed else 'FAIL'}{' ' + detail if detail else ''}", flush=True)
    if not passed:
        failures.append(name)


def finish():
    if failures:
        print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: every check passed")
    sys.exit(0)


# Read the flow settings
# A routed database, such as an ECO's, is held to every target but the
# placement's utilization, which the tree, repair and fill have since raised.
arguments = [argument for argument in sys.argv[1:] if argument != "--routed"]
routed = "--routed" in sys.argv[1:]
if len(arguments) != 2:
    print("usage: check_floorplan.py PLACED.odb CONFIG.mk [--routed]")
    sys.exit(2)
odb_path, config_path = arguments
settings = {}
try:
    with open(config_path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
except OSError as error:
    check("read settings", False, str(error))
    finish()
needed = ["CORE_AREA", "DIE_AREA", "MACRO_HALO", "MACRO_PIN_HALO", "WEST_CHANNEL",
          "KEEPOUT_SIZE", "UTILIZATION_TARGET", "UTILIZATION_TOLERANCE",
          "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"]
missing = [name for name in needed if name not in settings]
check("read settings", not missing, f"{config_path}" + (f", missing {' '.join(missing)}" if missing else ""))
if missing:
    finish()
halo = float(settings["MACRO_HALO"])
pin_halo = float(settings["MACRO_PIN_HALO"])
channel = float(settings["WEST_CHANNEL"])
keepout_size = float(settings["KEEPOUT_SIZE"])

# Read the placed design
db = odb.dbDatabase.create()
try:
    db = odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
except Exception as error:
    check("read design", False, f"{odb_path}: {error}")
    finish()
check("read design", block is not None, odb_path)
if block is None:
    finish()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


core = block.getCoreArea()
die = block.getDieArea()
print(f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, die {um(die.dx()):.2f} x {um(die.dy()):.2f} um")

# Outline about 1.25:1, wider east-west
aspect = core.dx() / core.dy()
check("outline aspect", 1.2 <= aspect <= 1.3, f"{aspect:.3f}")

# Utilization of the free rows
row_area = sum(row.getBBox().area() for row in block.getRows())
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        cell_area += master.getWidth() * master.getHeight()
utilization = 100.0 * cell_area / row_area
target = float(settings["UTILIZATION_TARGET"])
tolerance = float(settings["UTILIZATION_TOLERANCE"])
if routed:
    print(f"check utilization of free area: not judged on a routed database, "
          f"{utilization:.1f}% of {row_area / dbu / dbu / 1e6:.3f} mm2", flush=True)
else:
    check("utilization of free area", abs(utilization - target) <= tolerance,
          f"{utilization:.1f}% of {row_area / dbu / dbu / 1e6:.3f} mm2 (target {target:g} +- {tolerance:g})")

# Keep-out at the north-east core corner
size = int(round(keepout_size * dbu))
keepout = odb.Rect(core.xMax() - size, core.yMax() - size, core.xMax(), core.yMax())


def covers(box, rect):
    return box.xMin() <= rect.xMin() and box.yMin() <= rect.yMin() and \
        box.xMax() >= rect.xMax() and box.yMax() >= rect.yMax()


def inside(rect):
    return rect.xMin() < keepout.xMax() and keepout.xMin() < rect.xMax() and \
        rect.yMin() < keepout.yMax() and keepout.yMin() < rect.yMax()


low_layers = {f"Metal{index}" for index in range(1, 6)}
cells_inside = [inst.getName() for inst in block.getInsts() if inside(inst.getBBox())]
check("keep-out free of cells", not cells_inside, " ".join(cells_inside[:5]))
rows_inside = [row.getName() for row in block.getRows() if inside(row.getBBox())]
check("keep-out free of rows", not rows_inside, " ".join(rows_inside[:5]))
hard = [blockage for blockage in block.getBlockages()
        if not blockage.isSoft() and covers(blockage.getBBox(), keepout)]
check("keep-out placement blockage", bool(hard))
covered = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if covers(obstruction.getBBox(), keepout)}
check("keep-out routing obstruction", low_layers <= covered,
      "missing " + " ".join(sorted(low_layers - covered)) if low_layers - covered else "Metal1 to Metal5")

shapes_inside = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {box.getTechLayer().getName()}
            if layers & low_layers and inside(box):
                shapes_inside.append(f"{net.getName()} {'/'.join(sorted(layers))}")
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {box.getTechLayer().getName()}
                if layers & low_layers and inside(box.getBox()):
                    shapes_inside.append(f"{net.getName()} routed wire")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() in low_layers and inside(box):
                shapes_inside.append(f"{bterm.getName()} pin")
check("keep-out free of Metal1 to Metal5", not shapes_inside, " ".join(shapes_inside[:5]))

# Pin sides and layers
sides = [
    (r"^(evt|dsc)\d", "west"),
    (r"^res_", "east"),
    (r"^ring_", "south"),
    (r"^scan_", "south"),
    (r"^(clk|rst_n)$", "south"),
]
signal_layers = {settings["IO_PLACER_H"], settings["IO_PLACER_V"]}
wrong_side = []
wrong_layer = []
near_corner = []
unplaced = []
unknown = []
pin_count = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((wanted for pattern, wanted in sides if re.match(pattern, name)), None)
    if side is None:
        unknown.append(name)
        continue
    pins = bterm.getBPins()
    if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
        unplaced.append(name)
        continue
    for pin in pins:
        for box in pin.getBoxes():
            pin_count += 1
            rect = box
            actual = {
                "west": rect.xMin() <= die.xMin(),
                "east": rect.xMax() >= die.xMax(),
                "south": rect.yMin() <= die.yMin(),
                "north": rect.yMax() >= die.yMax(),
            }
            if not actual[side]:
                wrong_side.append(f"{name} not {side}")
            if box.getTechLayer().getName() not in signal_layers:
                wrong_layer.append(f"{name} {box.getTechLayer().getName()}")
            if rect.xMax() > core.xMax() - size and rect.yMax() > core.yMax() - size:
                near_corner.append(name)
check("pins placed", not unplaced, " ".join(unplaced[:5]))
check("pins have a side", not unknown, " ".join(unknown[:5]))
check("pin sides", not wrong_side, f"{pin_count} pins" + (", " + " ".join(wrong_side[:5]) if wrong_side else ""))
check("pin layers", not wrong_layer, " ".join(wrong_layer[:5]))
check("pins clear of keep-out corner", not near_corner, " ".join(near_corner[:5]))

# Routing layers
min_layer = tech.findLayer(settings["MIN_ROUTING_LAYER"])
max_layer = tech.findLayer(settings["MAX_ROUTING_LAYER"])
check("routing layer settings", settings["MIN_ROUTING_LAYER"] == "Metal2" and settings["MAX_ROUTING_LAYER"] == "Metal5",
      f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
check("routing layers in design",
      min_layer is not None and max_layer is not None and
      block.getMinRoutingLayer() == min_layer.getRoutingLevel() and
      block.getMaxRoutingLayer() == max_layer.getRoutingLevel(),
      f"levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}")

# Macro positions, orientations and pin edges
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros[inst.getName()] = inst
check("macro count", len(macros) == 10, f"{len(macros)} macros")
sample = next(iter(macros.values()))
width = sample.getMaster().getWidth()
height = sample.getMaster().getHeight()
site = block.getRows()[0].getSite()
slack_x = site.getWidth()
slack_y = site.getHeight()
halo_dbu = int(round(halo * dbu))
x_lo = core.xMin() + int(round(channel * dbu))
x_hi = x_lo + width + halo_dbu
x_store = x_hi + width + halo_dbu
middle = (core.yMin() + core.yMax()) // 2
y_north = core.yMax() - halo_dbu - height
y_upper = middle + halo_dbu // 2
y_lower = middle - halo_dbu // 2 - height
y_south = core.yMin() + halo_dbu
plan = {}
for lane, y, facing in ((0, y_north, "south"), (1, y_upper, "north"), (2, y_lower, "south"), (3, y_south, "north")):
    plan[f"u_lane{lane}.u_bank.u_sram_lo"] = (x_lo, y, facing)
    plan[f"u_lane{lane}.u_bank.u_sram_hi"] = (x_hi, y, facing)
plan["u_desc_store.u_sram0"] = (x_store, y_north, "south")
plan["u_desc_store.u_sram1"] = (x_store, y_south, "north")
for prefix, (x, y, facing) in plan.items():
    found = [inst for name, inst in macros.items() if name.startswith(prefix + ".")]
    if len(found) != 1:
        check(f"macro {prefix}", False, f"{len(found)} instances")
        continue
    inst = found[0]
    box = inst.getBBox()
    check(f"macro {prefix} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED"), inst.getPlacementStatus())
    check(f"macro {prefix} not rotated", inst.getOrient() in ("R0", "MX"), inst.getOrient())
    check(f"macro {prefix} position",
          abs(box.xMin() - x) <= slack_x and abs(box.yMin() - y) <= slack_y,
          f"({um(box.xMin()):.2f}, {um(box.yMin()):.2f}) against ({um(x):.2f}, {um(y):.2f}) um")
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        edges.add("south" if pin.yMin() - box.yMin() < box.yMax() - pin.yMax() else "north")
    check(f"macro {prefix} pins face {facing}", edges == {facing}, inst.getOrient())

# Scan chains, traced through buffers from each scan_in port
def clock_port(net, seen=None):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            for name in ("CLK", "A"):
                source = inst.findITerm(name)
                if source is not None and source.getNet() is not None:
                    return clock_port(source.getNet())
    return None


def is_buffer(inst):
    master = inst.getMaster().getName()
    return re.match(r"sg13g2_(buf|dlygate)", master) is not None


def scan_targets(net, depth=0):
    found = [("port", bterm.getName()) for bterm in net.getBTerms()
             if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            found.append(("flop", inst))
        elif is_buffer(inst) and depth < 8:
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                found.extend(scan_targets(output.getNet(), depth + 1))
    return found


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None}
chained = set()
scan_en = block.findBTerm("scan_en")
chains = 0
for index in range(8):
    wanted_clock = "ring_clk" if index == 7 else "clk"
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        check(f"chain {index}", False, "scan_in not connected")
        continue
    net = scan_in.getNet()
    flops = []
    clocks = set()
    ending = None
    while len(flops) <= len(scan_flops):
        targets = scan_targets(net)
        if len(targets) != 1:
            ending = f"{len(targets)} scan loads"
            break
        kind, target = targets[0]
        if kind == "port":
            ending = target
            break
        flops.append(target)
        clocks.add(clock_port(target.findITerm("CLK").getNet()))
        net = target.findITerm("Q").getNet()
        if net is None:
            ending = "an open Q"
            break
    if flops:
        chains += 1
    chained.update(inst.getName() for inst in flops)
    last = flops[-1].getName() if flops else ""
    check(f"chain {index}",
          ending == f"scan_out[{index}]" and clocks == {wanted_clock} and "sync_stage1" not in last,
          f"{len(flops)} flops on {','.join(sorted(str(clock) for clock in clocks))}, ends at {ending}, last {last}")
check("chain count", chains == 8, f"{chains} chains")
loose = scan_flops - chained
check("every flop on a chain", not loose, f"{len(scan_flops)} scan flops" + (f", {len(loose)} off chain" if loose else ""))
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().isSequential() and inst.getMaster().findMTerm("SCD") is None
         and not inst.getMaster().getName().startswith("sg13g2_slgcp")
         and not inst.getMaster().isBlock()]
check("no flop without scan", not plain, " ".join(plain[:5]))


def enable_source(net):
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and is_buffer(iterm.getInst()):
            return enable_source(iterm.getInst().findITerm("A").getNet())
    return None


off_enable = []
for inst in block.getInsts():
    enable = inst.findITerm("SCE")
    if enable is None:
        continue
    net = enable.getNet()
    if net is None or enable_source(net) != "scan_en":
        off_enable.append(inst.getName())
check("scan enables on scan_en", not off_enable, " ".join(off_enable[:5]))

finish()
