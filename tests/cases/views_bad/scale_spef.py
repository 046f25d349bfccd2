# Chehalis-GZC SPEF with scaled capacitance

import sys

if len(sys.argv) != 4:
    print("usage: scale_spef.py SOURCE.spef TARGET.spef FACTOR")
    sys.exit(2)
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Scale every ground and coupling capacitance and each net's total
section = None
scaled = 0
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        words = line.split()
        if words and words[0].startswith("*") and not words[0][1:].isdigit():
            section = words[0]
            if section == "*D_NET" and len(words) == 3:
                line = f"*D_NET {words[1]} {float(words[2]) * factor:g}\n"
        elif section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * factor:g}"
            line = " ".join(words) + "\n"
            scaled += 1
        out.write(line)
print(f"scale_spef: {scaled} capacitances times {factor:g} in {target}")
