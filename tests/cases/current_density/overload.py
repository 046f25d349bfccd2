# Overloaded copy of a grid current run

import csv
import os
import shutil
import sys

if len(sys.argv) != 3:
    print("usage: overload.py IR_FOLDER OUT_FOLDER")
    sys.exit(2)
source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)

# Copy the voltage files as they are
names = sorted(os.listdir(source))
for name in names:
    if name.endswith(".voltage.csv"):
        shutil.copy(os.path.join(source, name), os.path.join(target, name))
        print(f"overload: copied {name}")

# Scale each current file so that its largest current becomes 1 A
# No wire or via of the grid can carry 1 A (TopMetal2 would need a strap
# 62.5 um wide), so the check must fail on every copy.
for name in names:
    if not name.endswith(".current.csv"):
        continue
    with open(os.path.join(source, name), newline="") as stream:
        rows = list(csv.reader(stream))
    largest = max(abs(float(row[6])) for row in rows[1:])
    for row in rows[1:]:
        row[6] = f"{float(row[6]) / largest:.4e}"
    with open(os.path.join(target, name), "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)
    print(f"overload: {name} scaled by {1 / largest:.4g}, {len(rows) - 1} rows")
