# Chehalis-GZC Liberty with one constraint arc moved

import re
import sys

if len(sys.argv) != 6:
    print("usage: shift_arc.py SOURCE.lib TARGET.lib PIN TIMING_TYPE NS")
    sys.exit(2)
source, target, pin, timing_type, shift = sys.argv[1:5] + [float(sys.argv[5])]

with open(source) as lib:
    lines = lib.readlines()

# Add the shift to the pin's arc of that type
inside_pin = False
inside_arc = False
changed = 0
for number, line in enumerate(lines):
    if re.match(rf'\s*pin\("{re.escape(pin)}"\)', line):
        inside_pin = True
    elif inside_pin and re.match(r'\s*pin\(', line):
        break
    if inside_pin and f"timing_type : {timing_type};" in line:
        inside_arc = True
    elif inside_arc and "timing()" in line:
        inside_arc = False
    if inside_arc and "values(" in line:
        values = re.search(r'values\("([^"]*)"\)', line).group(1)
        moved = ",".join(f"{float(value) + shift:.5f}" for value in values.split(","))
        lines[number] = line.replace(values, moved)
        changed += 1
if changed == 0:
    print(f"shift_arc: no {timing_type} arc on {pin} in {source}")
    sys.exit(1)

with open(target, "w") as lib:
    lib.writelines(lines)
print(f"shift_arc: {changed} tables of {pin} {timing_type} moved by {shift:+g} ns in {target}")
