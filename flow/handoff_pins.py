import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_lib as lib

def_file, table = sys.argv[1:3]
config, tech, design = lib.open_design(def_file=def_file)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
slice_count = int(config["SLICE_COUNT"])
spans = [lib.slice_span(block, index, slice_count) for index in range(slice_count)]


def slice_of(y):
    for index, (bottom, top) in enumerate(spans):
        if bottom <= y < top:
            return index
    return ""


# PINS BY EDGE
# West and east pins run from north to south, north and south pins from west to east. A position is the
# pin's centre along its edge, in microns from the die's south-west corner.
rows = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            if box.xMin() <= die.xMin():
                edge, position, order = "west", y, (0, -y)
            elif box.xMax() >= die.xMax():
                edge, position, order = "east", y, (1, -y)
            elif box.yMax() >= die.yMax():
                edge, position, order = "north", x, (2, x)
            elif box.yMin() <= die.yMin():
                edge, position, order = "south", x, (3, x)
            else:
                raise RuntimeError("pin %s is not on the die's edge" % bterm.getName())
            slice_index = slice_of(y) if edge in ("west", "east") else ""
            rows.append((order, bterm.getName(), edge, box.getTechLayer().getName(), position / units, slice_index))

rows.sort(key=lambda row: row[0])
with open(table, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["pin", "side", "layer", "position_um", "slice"])
    for _, name, edge, layer, position, slice_index in rows:
        writer.writerow([name, edge, layer, "%.3f" % position, slice_index])

counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in ("west", "east", "north", "south")}
print("pin table: %d pins, %s" % (len(rows), ", ".join("%d %s" % (count, edge) for edge, count in counts.items())))
