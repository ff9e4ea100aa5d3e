import bisect
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_lib as lib

def_in, def_out = sys.argv[1:3]
config, tech, design = lib.open_design(def_file=def_in)
# The spare settings belong to the derivative's settings alone, so they come from the environment.
for key in ("SPARE_PITCH_X", "SPARE_PITCH_Y", "SPARE_ROW_Y", "SPARE_CELLS", "SPARE_REACH"):
    if key not in os.environ:
        raise RuntimeError("no setting %s" % key)
    config[key] = os.environ[key]
block = design.getBlock()
db = tech.getDB()
units = block.getDbUnitsPerMicron()
results = os.path.dirname(def_out)
core = block.getCoreArea()
site_width = block.getRows()[0].getSite().getWidth()
row_height = block.getRows()[0].getSite().getHeight()
pitch_x = lib.dbu(design, float(config["SPARE_PITCH_X"]))
pitch_y = lib.dbu(design, float(config["SPARE_PITCH_Y"]))
reach = lib.dbu(design, float(config["SPARE_REACH"]))
cells = []
for item in config["SPARE_CELLS"].split():
    master_name, role = item.split(":")
    master = db.findMaster(master_name)
    if master is None:
        raise RuntimeError("no master %s" % master_name)
    cells.append((role, master))
if [role for role, _ in cells].count("tie") != 1:
    raise RuntimeError("SPARE_CELLS needs exactly one tie cell")

# FREE SITES
segments = {}
for row in block.getRows():
    x, y = row.getOrigin()
    segments.setdefault(y, []).append((x, x + row.getSiteCount() * site_width))
occupied = {y: [] for y in segments}
widest = max(master.getWidth() for library in db.getLibs() for master in library.getMasters()
             if not master.isBlock())
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isFixed():
        continue
    box = inst.getBBox()
    for y in range(box.yMin(), box.yMax(), row_height):
        if y in occupied:
            bisect.insort(occupied[y], (box.xMin(), box.xMax()))
# The soft blockages in front of the macros' pins are kept for hold buffers and the pins' wires.
keep_out = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
            for b in block.getBlockages()]


def free(y, x, width):
    for x1, y1, x2, y2 in keep_out:
        if x < x2 and x + width > x1 and y < y2 and y + row_height > y1:
            return False
    spans = occupied[y]
    index = bisect.bisect_left(spans, (x + width, -1)) - 1
    while index >= 0 and spans[index][0] > x - widest:
        if spans[index][1] > x:
            return False
        index -= 1
    return True


def nearest_site(x_target, y_target, width):
    """Free site nearest a point, over the rows within reach, as (distance, x, y)."""
    best = None
    low = y_target - reach
    for y in sorted(segments):
        if y < low or y > y_target + reach:
            continue
        dy = abs(y - y_target)
        for start, end in segments[y]:
            high = end - width
            if high < start:
                continue
            origin = start + (min(max(x_target, start), high) - start) // site_width * site_width
            for step in range(0, reach // site_width + 1):
                if best is not None and dy + step * site_width >= best[0]:
                    break
                hit = None
                for x in (origin - step * site_width, origin + step * site_width):
                    if start <= x <= high and free(y, x, width):
                        hit = x
                        break
                if hit is not None:
                    distance = abs(hit - x_target) + dy
                    if best is None or distance < best[0]:
                        best = (distance, hit, y)
                    break
    return best


def on_rows(x, y):
    """The point lies on a row, clear of the keep-outs."""
    row = core.yMin() + (y - core.yMin()) // row_height * row_height
    if not any(start <= x < end for start, end in segments.get(row, [])):
        return False
    return not any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in keep_out)


# GRID
# Points on a macro, its halo or the pin channel in front of it are left out. The spare flip-flop joins
# clk_core here, and the placement stage moves it to clk_fab beside the register block.
# The columns are centred on the core. One row of the grid runs through SPARE_ROW_Y, and the rows repeat
# from it to the core's edges.
columns = (core.xMax() - core.xMin()) // pitch_x
x0 = core.xMin() + ((core.xMax() - core.xMin()) - (columns - 1) * pitch_x) // 2
column_x = [x0 + column * pitch_x for column in range(columns)]
# A layout with narrow bands between macro columns names its grid columns instead, so that each band has
# one.
if os.environ.get("SPARE_COLUMNS_X", "").strip():
    column_x = [lib.dbu(design, float(value)) for value in os.environ["SPARE_COLUMNS_X"].split()]
    columns = len(column_x)
anchor = lib.dbu(design, float(config["SPARE_ROW_Y"]))
y0 = anchor - (anchor - core.yMin()) // pitch_y * pitch_y
rows = (core.yMax() - y0) // pitch_y + 1
clock = block.findNet("clk_core")
if clock is None:
    raise RuntimeError("no net clk_core")
table = []
skipped = 0
for column in range(columns):
    for row in range(rows):
        x = column_x[column]
        y = y0 + row * pitch_y
        if not on_rows(x, y):
            skipped += 1
            continue
        name = "spare_%02d_%02d" % (column, row)
        placed = []
        # Cells go out from the grid point in turn, the flip-flop first as the widest.
        order = sorted(cells, key=lambda item: -item[1].getWidth())
        for role, master in order:
            site = nearest_site(x, y, master.getWidth())
            if site is None:
                raise RuntimeError("no free site near %s for %s" % (name, role))
            distance, sx, sy = site
            inst = odb.dbInst_create(block, master, "%s_%s" % (name, role))
            row_obj = next(r for r in block.getRows() if r.getOrigin()[1] == sy and
                           r.getOrigin()[0] <= sx < r.getOrigin()[0] + r.getSiteCount() * site_width)
            inst.setOrient(row_obj.getOrient())
            inst.setLocation(sx, sy)
            inst.setPlacementStatus("FIRM")
            bisect.insort(occupied[sy], (sx, sx + master.getWidth()))
            placed.append((role, inst))
        # CONNECTIONS
        insts = dict(placed)
        tie = insts["tie"]
        tie_net = odb.dbNet_create(block, "%s_low" % name)
        tie_output = [m for m in tie.getITerms() if m.isOutputSignal()]
        if len(tie_output) != 1:
            raise RuntimeError("tie cell %s has %d outputs" % (tie.getMaster().getName(), len(tie_output)))
        tie_output[0].connect(tie_net)
        for role, inst in placed:
            if role == "tie":
                continue
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND") or not iterm.isInputSignal():
                    continue
                if mterm.getName() == "CLK":
                    iterm.connect(clock)
                else:
                    iterm.connect(tie_net)
        for role, inst in placed:
            table.append((name, column, row, x / units, y / units, role, inst.getName(), inst.getMaster().getName(),
                          inst.getLocation()[0] / units, inst.getLocation()[1] / units))

# SUPPLIES
design.evalTclString("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
design.evalTclString("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
design.evalTclString("global_connect")

# REPORT
with open(os.path.join(results, "spare_cells.csv"), "w") as out:
    print("cluster,column,row,grid_x_um,grid_y_um,role,instance,master,x_um,y_um", file=out)
    for item in table:
        print("%s,%d,%d,%.3f,%.3f,%s,%s,%s,%.3f,%.3f" % item, file=out)
clusters = len({item[0] for item in table})
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
           for inst in block.getInsts() if inst.getName().startswith("spare_")) / units**2
with open(os.path.join(results, "spares.txt"), "w") as report:
    print("grid %d x %d points, pitch %.3f x %.3f um, origin %.3f %.3f um"
          % (columns, rows, pitch_x / units, pitch_y / units, x0 / units, y0 / units), file=report)
    print("clusters %d" % clusters, file=report)
    print("points off the rows %d" % skipped, file=report)
    print("spare cells %d" % len(table), file=report)
    print("spare_area_um2 %.2f" % area, file=report)
print(open(os.path.join(results, "spares.txt")).read())

design.writeDef(def_out)
