# Chehalis-GZC SPEF without physical cells

import sys

if len(sys.argv) < 3:
    print("usage: views_spef.py FILE.spef CELL...")
    sys.exit(2)
path = sys.argv[1]
cells = set(sys.argv[2:])

with open(path) as spef:
    lines = spef.read().split("\n")

# Find the pins of the cells that the netlist leaves out
# Each becomes an inner node of its net, so its wire and coupling stay.
nodes = {}
net = None
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "*D_NET":
        net = words[1]
    elif words[0] == "*I" and len(words) >= 5 and words[3] == "*D" and words[4] in cells:
        nodes[words[1]] = f"{net}:{9000000 + len(nodes)}"

# Rewrite the nets
kept = []
section = None
for line in lines:
    words = line.split()
    if words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
        section = words[0]
    elif words and words[0] == "*I" and words[1] in nodes:
        continue
    elif section in ("*CAP", "*RES") and len(words) >= 3:
        line = " ".join(nodes.get(word, word) for word in words)
    kept.append(line)

with open(path, "w") as spef:
    spef.write("\n".join(kept))
print(f"views_spef: {len(nodes)} pins of {', '.join(sorted(cells))} made inner nodes in {path}")
