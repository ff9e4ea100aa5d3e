import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_lib as lib

def_in, def_out = sys.argv[1:3]
config, tech, design = lib.open_design(def_file=def_in)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
results = os.path.dirname(def_out)
slice_count = int(config["SLICE_COUNT"])
core = block.getCoreArea()
site_width = block.getRows()[0].getSite().getWidth()
row_height = block.getRows()[0].getSite().getHeight()
row_count = lib.core_row_count(block)
halo = lib.dbu(design, float(config["MACRO_HALO"]))
channel = lib.dbu(design, float(config["MACRO_PIN_CHANNEL"]))

# COLUMNS
# The arrays take the span between the K and X column (pins and their channel included) and the Y, D
# and E column, the decomposition in its west half and the endomorphism in its east half. Each
# register has a fraction of its strip and a row within its slice, so no two columns share a site.
# A second column that faces west keeps its pin channel clear of the strips too.
macros = lib.find_macros(block)
(west_names, _, _), (east_names, east_facing, _) = lib.strip_bounds(config)
west_edge = max(macros[name].getBBox().xMax() for name in west_names) + halo + channel
east_edge = min(macros[name].getBBox().xMin() for name in east_names) - halo
if east_facing == "west":
    east_edge -= channel
strip = (east_edge - west_edge) // 2
edge_gap = 4 * site_width
reach = lib.dbu(design, 20.0)

columns = {
    "input_stream": (core.xMin() + edge_gap, 0),
    "decompose_operand": (west_edge + strip * 15 // 100, 0),
    "decompose_sum": (west_edge + strip * 60 // 100, 0),
    "decompose_carry": (west_edge + strip * 60 // 100, 1),
    "endomorphism_operand": (west_edge + strip + strip * 15 // 100, 0),
    "endomorphism_sum": (west_edge + strip + strip * 60 // 100, 0),
    "endomorphism_carry": (west_edge + strip + strip * 60 // 100, 1),
    "output_stream": (core.xMax() - edge_gap, 0),
    "output_digits": (core.xMax() - edge_gap, 1),
}

# FREE SITES
# Row segments and the fixed cells in them (taps and end caps), kept per row as sorted intervals.
segments = {}
for row in block.getRows():
    x, y = row.getOrigin()
    count = row.getSiteCount()
    segments.setdefault(y, []).append((x, x + count * site_width, row.getOrient()))
occupied = {y: [] for y in segments}
widest = max(master.getWidth() for library in tech.getDB().getLibs() for master in library.getMasters()
             if not master.isBlock())
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isFixed():
        continue
    box = inst.getBBox()
    for y in range(box.yMin(), box.yMax(), row_height):
        if y in occupied:
            bisect.insort(occupied[y], (box.xMin(), box.xMax()))


def free(y, x, width):
    spans = occupied[y]
    index = bisect.bisect_left(spans, (x + width, -1)) - 1
    while index >= 0 and spans[index][0] > x - widest:
        if spans[index][1] > x:
            return False
        index -= 1
    return True


def find_site(y, target, width, reach):
    """Nearest free site to target in row y that holds a cell of this width, within reach."""
    candidates = []
    for start, end, orient in segments.get(y, []):
        high = end - width
        if high < start:
            continue
        origin = start + (min(max(target, start), high) - start) // site_width * site_width
        for step in range(0, reach // site_width + 1):
            hit = None
            for x in (origin - step * site_width, origin + step * site_width):
                if start <= x <= high and free(y, x, width):
                    hit = x
                    break
            if hit is not None:
                candidates.append((abs(hit - target), hit, orient))
                break
    return min(candidates) if candidates else None


def row_y(index):
    return core.yMax() - (index + 1) * row_height


# INPUTS BEHIND A MACRO
# Where a macro lies flush with the core's west edge, no row of a slice behind it reaches the edge. The
# input stream register of such a slice sits east of the column instead, next to the macros' write pins,
# with room to its west for the port buffer that the tree stage places beside it.
flush_west = [name for name in west_names if macros[name].getBBox().xMin() - halo <= core.xMin()]
behind_x = max([macros[name].getBBox().xMax() for name in flush_west] or [0]) + halo + 8 * site_width


def open_at_west_edge(first, last):
    return any(start <= core.xMin() for index in range(first, last + 1)
               for start, end, orient in segments.get(row_y(index), []))


# PLACEMENT
found = lib.find_slice_registers(block)
table = []
for label, unit, register in lib.SLICE_REGISTERS:
    bits = found[label]
    if not bits:
        raise RuntimeError("no flops found for %s.%s" % (unit, register))
    target_x, row_offset = columns[label]
    for bit in sorted(bits):
        inst = bits[bit]
        width = inst.getMaster().getWidth()
        if label.startswith("output"):
            target = target_x - width
        else:
            target = target_x
        index = min(bit, slice_count - 1)
        first, last = lib.slice_rows(index, row_count, slice_count)
        if label == "input_stream" and flush_west and not open_at_west_edge(first, last):
            target = behind_x
        order = [first + min(row_offset, last - first)] + list(range(first, last + 1))
        choice = None
        for row in order:
            site = find_site(row_y(row), target, width, reach)
            if site and (choice is None or site[0] < choice[0]):
                choice = (site[0], site[1], row_y(row), site[2], row)
            if choice and choice[0] <= 8 * site_width:
                break
        if choice is None:
            raise RuntimeError("no free site for %s bit %d" % (label, bit))
        distance, x, y, orient, row = choice
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        bisect.insort(occupied[y], (x, x + width))
        table.append((label, bit, index, row, lib.plain_name(inst.getName()), x / units, y / units))

# TABLE OF SITES
with open(os.path.join(results, "slice_sites.csv"), "w") as out:
    print("group,bit,slice,row,instance,x_um,y_um", file=out)
    for label, bit, index, row, name, x, y in table:
        print("%s,%d,%d,%d,%s,%.3f,%.3f" % (label, bit, index, row, name, x, y), file=out)

with open(os.path.join(results, "slices.txt"), "w") as report:
    print("core_rows %d" % row_count, file=report)
    for label, unit, register in lib.SLICE_REGISTERS:
        bits = found[label]
        print("%s %s.%s bits %d to %d, %d flops, column x %.3f um"
              % (label, unit, register, min(bits), max(bits), len(bits), columns[label][0] / units), file=report)
    print("placed %d" % len(table), file=report)
print(open(os.path.join(results, "slices.txt")).read())

design.writeDef(def_out)
