# Chehalis-GZC cell area by kind

import os
import re
import sys

from openroad import Design, Tech

# Kinds in table order, and whether they count in the cell area of
# scripts/cell_area.py (every cell but fill and the SRAMs)
KINDS = [
    ("logic gates", True),
    ("scan flops", True),
    ("flops without scan", True),
    ("clock gates", True),
    ("clock buffers and inverters", True),
    ("port buffers", True),
    ("design repair buffers", True),
    ("timing repair buffers", True),
    ("hold buffers", True),
    ("tie cells", True),
    ("antenna diodes", True),
    ("fill", False),
    ("SRAM macros", False),
]

BUFFER = r"^sg13g2_(buf|inv|dlygate4sd[123])_\d+$"
ANY = r".*"

# Name, master and source type of each kind's inserted cells
# The prefixes are those of the OpenROAD commands and flow scripts that
# insert the cells. A cell that matches no row stops the script, so that a
# new step of the flow is looked at before it is counted.
INSERTED = [
    ("clock buffers and inverters", "tree buffers (CTS)", r"^clkbuf_", BUFFER, {"TIMING", "NONE"}),
    ("clock buffers and inverters", "dummy loads (CTS)", r"^clkload\d+$", BUFFER, {"TIMING"}),
    ("clock buffers and inverters", "delay buffers (CTS)", r"^delaybuf_", BUFFER, {"TIMING"}),
    ("clock buffers and inverters", "SRAM clock taps", r"^sram_clock_tap_\d+$", BUFFER, {"NONE"}),
    ("clock buffers and inverters", "far sink buffers (ECO)", r"^far_clock_buffer", BUFFER, {"TIMING"}),
    ("clock buffers and inverters", "trunk delay (release 1.2)", r"^(clk|ring_clk)_trunk_\d+$", BUFFER, {"NONE"}),
    ("port buffers", "buffer_ports", r"^(input|output)\d+$", BUFFER, {"TIMING"}),
    ("design repair buffers", "fanout split (ECO)", r"_split$", BUFFER, {"NONE"}),
    ("design repair buffers", "repair_design in placement", r"^place\d+$", BUFFER, {"TIMING"}),
    ("design repair buffers", "repair_design", r"^(wire|load_slew|fanout|max_cap)\d+$", BUFFER, {"TIMING"}),
    ("design repair buffers", "capacitance (ECO)", r"^cap_buffer", BUFFER, {"TIMING"}),
    ("design repair buffers", "SRAM input slew", r"^sram_input_buffer_\d+$", BUFFER, {"NONE"}),
    ("timing repair buffers", "repair_timing", r"^rebuffer\d+$", BUFFER, {"TIMING"}),
    ("hold buffers", "repair_timing -hold", r"^hold\d+$", BUFFER, {"TIMING"}),
    ("tie cells", "repair_tie_fanout", ANY, r"^sg13g2_tie(hi|lo)$", {"TIMING"}),
    ("antenna diodes", "SRAM inputs", r"^sram_diode_\d+$", r"^sg13g2_antennanp$", {"NONE"}),
    ("antenna diodes", "repair_antennas", r"^ANTENNA_", r"^sg13g2_antennanp$", {"NONE"}),
    ("fill", "filler_placement", r"^FILLER_", r"^sg13g2_fill_\d+$", {"DIST"}),
    ("clock buffers and inverters", "leaf twins (ECO 1.1)", r"^sat_clock_twin_\d+$", BUFFER, {"NONE"}),
    ("design repair buffers", "scan_en twins (ECO 1.1)", r"^sat_scan_en_twin_\d+$", BUFFER, {"NONE"}),
    ("design repair buffers", "fanout split (ECO 1.1)", r"^sat_split_\d+$", BUFFER, {"NONE"}),
    ("design repair buffers", "isolation (ECO 1.1)", r"^sat_isolate_\d+$", BUFFER, {"NONE"}),
    ("hold buffers", "hold delay (ECO 1.1)", r"^sat_hold\d+$", BUFFER, {"TIMING"}),
    ("logic gates", "ring load (ECO 1.1)", r"^sat_ring_load_\d+$", r"^sg13g2_a21o_1$", {"NONE"}),
    ("logic gates", "status cones (ECO 1.1)", r"^sat_\d+$", ANY, {"NONE"}),
]

# Clock gates come from synthesis, from the RTL's wrappers and from cloning
CLOCK_GATE = r"^sg13g2_s?lgcp_\d+$"
CLOCK_GATE_NAMES = r"((^|\.)_\d+_|\.u_cell|_clone\d+)$"

# Netlist cells keep the names that synthesis gave them
NETLIST_NAMES = r"((^|\.)_\d+_|\$_[A-Z]+_[A-Z0-9]+_)$"


def classify(inst):
    name = inst.getName()
    master = inst.getMaster()
    master_name = master.getName()
    source = str(inst.getSourceType())

    if master.isBlock():
        return ("SRAM macros", "netlist") if master_name.startswith("RM_IHPSG13_") else None

    for kind, step, name_rule, master_rule, sources in INSERTED:
        if re.search(name_rule, name) and re.search(master_rule, master_name):
            return (kind, step) if source in sources else None

    if re.search(CLOCK_GATE, master_name):
        if not re.search(CLOCK_GATE_NAMES, name) or source != "NONE":
            return None
        return ("clock gates", "cloned" if "_clone" in name else "netlist")

    if re.search(NETLIST_NAMES, name) and source == "NONE" and master.getType() == "CORE":
        if not master.isSequential():
            return ("logic gates", "netlist")
        return ("scan flops" if master.findMTerm("SCE") else "flops without scan", "netlist")
    return None


def measure(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Sort every instance into its kind
    counts = {kind: 0 for kind, _ in KINDS}
    areas = {kind: 0 for kind, _ in KINDS}
    steps = {}
    unknown = []
    for inst in block.getInsts():
        found = classify(inst)
        if found is None:
            unknown.append(inst)
            continue
        kind = found[0]
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        counts[kind] += 1
        areas[kind] += area
        step = steps.setdefault(found, [0, 0])
        step[0] += 1
        step[1] += area

    # Stop on a cell of no known kind
    if unknown:
        for inst in unknown[:20]:
            print(f"cell_kinds: no kind for {inst.getName()} ({inst.getMaster().getName()}, "
                  f"source {inst.getSourceType()})", file=sys.stderr)
        sys.exit(f"cell_kinds: FAIL, {len(unknown)} cells of {path} have no kind")

    scale = dbu * dbu * 1e6
    steps = {found: (count, area / scale) for found, (count, area) in steps.items()}
    return counts, {kind: area / scale for kind, area in areas.items()}, steps


def print_table(path, counts, areas, steps):
    counted = sum(areas[kind] for kind, cell in KINDS if cell)
    print(f"\n{path}")
    print(f"{'kind':30} {'cells':>8} {'area (mm2)':>11} {'share':>7}")
    for kind, cell in KINDS:
        share = f"{100.0 * areas[kind] / counted:6.1f}%" if cell else "      -"
        print(f"{kind:30} {counts[kind]:8d} {areas[kind]:11.4f} {share}")

        # List the steps behind a kind that several steps insert
        parts = sorted((step, values) for (owner, step), values in steps.items() if owner == kind)
        if len(parts) > 1:
            for step, (count, area) in parts:
                print(f"  {step:28} {count:8d} {area:11.4f}")
    cells = sum(counts[kind] for kind, cell in KINDS if cell)
    print(f"{'cell area (fill, SRAMs apart)':30} {cells:8d} {counted:11.4f}")


if len(sys.argv) < 2:
    sys.exit("cell_kinds: no database given")
missing = [path for path in sys.argv[1:] if not os.path.isfile(path)]
if missing:
    sys.exit("cell_kinds: no database at " + ", ".join(missing))

results = []
for path in sys.argv[1:]:
    print("cell_kinds: reading", path, file=sys.stderr)
    counts, areas, steps = measure(path)
    print_table(path, counts, areas, steps)
    results.append((path, counts, areas))

# Show what changed from the first database to the last
if len(results) > 1:
    (first, counts_a, areas_a), (last, counts_b, areas_b) = results[0], results[-1]
    grown = sum(areas_b[kind] - areas_a[kind] for kind, cell in KINDS if cell)
    print(f"\nchange from {first} to {last}")
    print(f"{'kind':30} {'cells':>8} {'area (mm2)':>11} {'of growth':>9}")
    for kind, cell in KINDS:
        delta = areas_b[kind] - areas_a[kind]
        share = f"{100.0 * delta / grown:8.1f}%" if cell and grown else "        -"
        print(f"{kind:30} {counts_b[kind] - counts_a[kind]:+8d} {delta:+11.4f} {share}")
    print(f"{'cell area':30} {'':8} {grown:+11.4f}")
print("\ncell_kinds: every cell has a kind", file=sys.stderr)
