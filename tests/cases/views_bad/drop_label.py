# Chehalis-GZC GDS without one pin label

import sys

import klayout.db as db

source = globals().get("source")
target = globals().get("target")
pin = globals().get("pin")
if not (source and target and pin):
    print("usage: klayout -zz -r drop_label.py -rd source=F -rd target=F -rd pin=NAME")
    sys.exit(2)

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# Remove every label of the pin
removed = 0
for index in layout.layer_indexes():
    doomed = [shape for shape in top.shapes(index).each(db.Shapes.STexts) if shape.text.string == pin]
    for shape in doomed:
        top.shapes(index).erase(shape)
    removed += len(doomed)
if removed == 0:
    print(f"drop_label: no label {pin} in {source}")
    sys.exit(1)

layout.write(target)
print(f"drop_label: {removed} labels of {pin} removed in {target}")
