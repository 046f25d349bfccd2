# Chehalis-GZC cell count and area

import sys

import odb
from openroad import Design, Tech


def measure(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Count standard cells, fill apart
    cells = ties = 0
    cell_area = fill_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight()
        if master.getType() == "CORE_SPACER" or master.isFiller():
            fill_area += area
            continue
        cells += 1
        cell_area += area
        if master.getName() in ("sg13g2_tiehi", "sg13g2_tielo"):
            ties += 1

    # Divide by the free rows
    row_area = sum(row.getBBox().area() for row in block.getRows())
    scale = dbu * dbu * 1e6
    return cells, ties, cell_area / scale, 100.0 * cell_area / row_area, row_area / scale


if len(sys.argv) < 2:
    sys.exit("cell_area: no database given")

print("database,cells,tie cells,cell area (mm2),utilization of free rows (%),free rows (mm2)")
for path in sys.argv[1:]:
    print("measuring", path, file=sys.stderr)
    cells, ties, area, utilization, rows = measure(path)
    print(f"{path},{cells},{ties},{area:.3f},{utilization:.1f},{rows:.3f}")
