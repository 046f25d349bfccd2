# Chehalis-GZC timing model checks and supply pins

import re
import sys

if len(sys.argv) != 4:
    print("usage: views_liberty.py MODEL.lib DERATED.tsv NOMINAL.tsv")
    sys.exit(2)
lib_path, derated_path, nominal_path = sys.argv[1:4]


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            port, direction, setup, hold = line.rstrip("\n").split("\t")[:4]
            if direction == "input":
                slacks[port] = (setup, hold)
    return slacks


# Find what the derates cost each input's setup and hold
derated = read_slacks(derated_path)
nominal = read_slacks(nominal_path)
widen = {}
for port, (setup, hold) in derated.items():
    pair = []
    for derated_slack, nominal_slack in zip((setup, hold), nominal[port]):
        pair.append(0.0 if "none" in (derated_slack, nominal_slack) else max(0.0, float(nominal_slack) - float(derated_slack)))
    widen[port] = pair

with open(lib_path) as lib:
    lines = lib.read().split("\n")

# Widen each input check and turn the supplies into supply pins
# write_timing_model lists VDD and VSS as plain inputs.
voltage = None
out = []
pin = None
kind = None
widened = 0
skip_supply = False
for line in lines:
    match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+);", line)
    if match:
        voltage = match.group(1)
        out.append(line)
        out.append(f"  voltage_map (VDD, {voltage});")
        out.append("  voltage_map (VSS, 0.0);")
        continue
    match = re.match(r'(\s*)pin\("(VDD|VSS)"\) \{', line)
    if match:
        indent, name = match.groups()
        kind_name = "primary_power" if name == "VDD" else "primary_ground"
        out.append(f'{indent}pg_pin("{name}") {{')
        out.append(f"{indent}  voltage_name : {name};")
        out.append(f"{indent}  pg_type : {kind_name};")
        skip_supply = True
        continue
    if skip_supply:
        if line.strip() == "}":
            skip_supply = False
            out.append(line)
        continue
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.match(r"\s*timing_type\s*:\s*(\w+);", line)
    if match:
        kind = match.group(1)
    match = re.search(r'values\("([^"]*)"\)', line)
    if match and pin in widen and kind:
        index = 0 if kind.startswith(("setup", "recovery")) else 1 if kind.startswith(("hold", "removal")) else None
        if index is not None and widen[pin][index] > 0:
            moved = ",".join(f"{float(value) + widen[pin][index]:.5f}" for value in match.group(1).split(","))
            line = line.replace(match.group(1), moved)
            widened += 1
    out.append(line)

if voltage is None:
    print(f"views_liberty: no nom_voltage in {lib_path}")
    sys.exit(1)
with open(lib_path, "w") as lib:
    lib.write("\n".join(out))
largest = max((value for pair in widen.values() for value in pair), default=0.0)
print(f"views_liberty: {widened} check tables of {len(widen)} inputs widened by up to {largest:.4f} ns, "
      f"VDD and VSS made supply pins at {voltage} V")
