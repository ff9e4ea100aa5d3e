import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_lib as lib

netlist, area_report, def_out = sys.argv[1:4]
config, tech, design = lib.open_design(verilog=netlist)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
results = os.path.dirname(def_out)


def to_dbu(microns):
    return int(round(microns * units))


def snap(value, pitch, offset=0):
    return offset + int(round((value - offset) / pitch)) * pitch


# AREA OF THE SCAN NETLIST
areas = dict(line.split() for line in open(area_report) if line.strip())
cell_area = float(areas["cell_area_um2"])
macros = lib.find_macros(block)
macro_master = macros["k"].getMaster()
macro_width = macro_master.getWidth() / units
macro_height = macro_master.getHeight() / units
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros.values()) / units**2

# OUTLINE
site = next(found for found in (library.findSite(config["PLACE_SITE"]) for library in tech.getDB().getLibs()) if found)
site_width = site.getWidth() / units
# The die and core are fixed in the settings. The starting utilization of this netlist inside them is
# reported for the floorplan check.
die = [float(value) for value in config["DIE_AREA"].split()]
core = tuple(float(value) for value in config["CORE_AREA"].split())
die_width = die[2] - die[0]
die_height = die[3] - die[1]
core_area = (core[2] - core[0]) * (core[3] - core[1])
print("outline: die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.2f%%"
      % (die_width, die_height, core[2] - core[0], core[3] - core[1], 100.0 * (cell_area + macro_area) / core_area))

design.evalTclString(
    "initialize_floorplan -die_area {0 0 %.3f %.3f} -core_area {%.3f %.3f %.3f %.3f} -site %s"
    % (die_width, die_height, core[0], core[1], core[2], core[3], config["PLACE_SITE"])
)
design.evalTclString("source %s/openRoad/make_tracks.tcl" % config["PLATFORM_DIR"])

# MACRO COLUMNS
# All five macros are mirrored about their vertical axis (MY, FN in DEF) so that their pins, on the left
# edge of the master, face east: K and X toward the arrays that read them, Y, D and E toward the output
# stage that reads them.
halo = float(config["MACRO_HALO"])
gap = 2 * halo
west_x = snap(core[0] + float(config["MACRO_WEST_OFFSET"]), 2 * site_width, core[0])
east_x = snap(core[2] - float(config["MACRO_EAST_OFFSET"]) - macro_width, 2 * site_width, core[0])
centre_y = (core[1] + core[3]) / 2
macro_grid = 2.16  # rows and M4 tracks both repeat on it
placements = {}
orients = {}
facings = {}
if not config.get("MACRO_COLUMNS", "").strip():
    for column, names in ((west_x, lib.WEST_MACROS), (east_x, lib.EAST_MACROS)):
        height = len(names) * macro_height + (len(names) - 1) * gap
        top = snap(centre_y + height / 2, macro_grid)
        for index, name in enumerate(names):
            y = top - (index + 1) * macro_height - index * gap
            y = math.floor(y / macro_grid + 1e-9) * macro_grid
            placements[name] = (column, y)
            orients[name] = "MY"
            facings[name] = "east"
else:
    # Three or more columns: the first at the west offset, the last at the east offset, and each inner
    # one MACRO_INNER_GAP west of its eastern neighbour. A column facing west keeps the master's
    # orientation. A column placed south has its lowest halo on the core's edge. The macro's width is no
    # whole number of sites, so a column abutting its neighbour (a gap of 0) stands off the site grid.
    columns = lib.macro_columns(config)
    inner_gap = float(config.get("MACRO_INNER_GAP", "0"))
    xs = [None] * len(columns)
    xs[0] = west_x
    xs[-1] = east_x
    for index in range(len(columns) - 2, 0, -1):
        xs[index] = xs[index + 1] - macro_width
        if inner_gap > 0:
            xs[index] = snap(xs[index] - inner_gap, 2 * site_width, core[0])
    for column, (names, facing, align) in zip(xs, columns):
        height = len(names) * macro_height + (len(names) - 1) * gap
        if align == "south":
            bottom = math.ceil((core[1] + halo) / macro_grid - 1e-9) * macro_grid
            top = bottom + height
        else:
            top = snap(centre_y + height / 2, macro_grid)
        for index, name in enumerate(names):
            y = top - (index + 1) * macro_height - index * gap
            y = math.floor(y / macro_grid + 1e-9) * macro_grid
            placements[name] = (column, y)
            orients[name] = "MY" if facing == "east" else "R0"
            facings[name] = facing

for name, (x, y) in placements.items():
    inst = macros[name]
    inst.setOrient(orients[name])
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, to_dbu(halo), to_dbu(halo), to_dbu(halo), to_dbu(halo))

# KEEP-OUTS
# A soft blockage in front of each macro's pin edge keeps global placement out of it, while repair may
# still use it. Hold repair later puts about five buffers on each of the 264 macro inputs there, and the
# 521 signal pins need room for their wires to fan out.
channel = float(config["MACRO_PIN_CHANNEL"])
for name, (x, y) in placements.items():
    if facings[name] == "east":
        x1 = x + macro_width + halo
        box = (to_dbu(x1), to_dbu(y - halo), to_dbu(min(x1 + channel, core[2])), to_dbu(y + macro_height + halo))
    else:
        x2 = x - halo
        box = (to_dbu(max(x2 - channel, core[0])), to_dbu(y - halo), to_dbu(x2), to_dbu(y + macro_height + halo))
    blockage = odb.dbBlockage_create(block, *box)
    blockage.setSoft()

# TAPS
design.evalTclString(
    "tapcell -distance %s -tapcell_master %s -endcap_master %s -halo_width_x %.3f -halo_width_y %.3f"
    % (config["TAPCELL_DISTANCE"], config["TAP_CELL_NAME"], config["TAP_CELL_NAME"], halo, halo)
)

# PINS
slice_count = int(config["SLICE_COUNT"])
technology = block.getTech()
pin_depth = 0.3
tracks = {}
for grid in block.getTrackGrids():
    layer = grid.getTechLayer().getName()
    tracks[layer] = grid


def track_near(layer, value, horizontal):
    """Nearest track of a layer to a coordinate in microns: y for a horizontal layer, x for a vertical one."""
    grid = tracks[layer]
    count = grid.getNumGridPatternsY() if horizontal else grid.getNumGridPatternsX()
    best = None
    for pattern in range(count):
        if horizontal:
            origin, lines, step = grid.getGridPatternY(pattern)
        else:
            origin, lines, step = grid.getGridPatternX(pattern)
        index = min(max(int(round((to_dbu(value) - origin) / step)), 0), lines - 1)
        candidate = origin + index * step
        if best is None or abs(candidate - to_dbu(value)) < abs(best - to_dbu(value)):
            best = candidate
    return best


def slice_centre(index):
    bottom, top = lib.slice_span(block, index, slice_count)
    return (bottom + top) / 2 / units


def slice_boundary(index):
    """y in microns of the line between slice index - 1 and slice index."""
    return lib.slice_span(block, index, slice_count)[1] / units


def place_pin(name, layer_name, side, position):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise RuntimeError("no port %s" % name)
    layer = technology.findLayer(layer_name)
    width = layer.getWidth()
    depth = to_dbu(pin_depth)
    horizontal = side in ("west", "east")
    centre = track_near(layer_name, position, horizontal)
    die_box = block.getDieArea()
    if side == "west":
        box = (die_box.xMin(), centre - width // 2, die_box.xMin() + depth, centre + width // 2)
    elif side == "east":
        box = (die_box.xMax() - depth, centre - width // 2, die_box.xMax(), centre + width // 2)
    elif side == "north":
        box = (centre - width // 2, die_box.yMax() - depth, centre + width // 2, die_box.yMax())
    else:
        box = (centre - width // 2, die_box.yMin(), centre + width // 2, die_box.yMin() + depth)
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


horizontal_layers = config["IO_PLACER_H"].split()
vertical_layers = config["IO_PLACER_V"].split()

# A west pin behind a macro that lies flush with the core's west edge goes on the upper layer, since the
# macro blocks the lower one; its wire reaches the stream register east of the column over the macro.
flush_spans = [(y - halo, y + macro_height + halo) for name, (x, y) in placements.items()
               if x - core[0] < 1e-6]


def west_layer(y):
    if any(low <= y <= high for low, high in flush_spans):
        return horizontal_layers[1]
    return horizontal_layers[0]


for bit in range(256):
    place_pin("in_data[%d]" % bit, west_layer(slice_centre(bit)), "west", slice_centre(bit))
    place_pin("out_data[%d]" % bit, horizontal_layers[0], "east", slice_centre(bit))
for bit in range(68):
    place_pin("out_digits[%d]" % bit, horizontal_layers[1], "east", slice_centre(bit))

# Handshakes sit on the line between slices 127 and 128, a few tracks either side of it.
middle = slice_boundary(128)
handshake_offset = 0.096
place_pin("in_valid", west_layer(middle + handshake_offset), "west", middle + handshake_offset)
place_pin("in_ready", west_layer(middle - handshake_offset), "west", middle - handshake_offset)
place_pin("out_valid", horizontal_layers[0], "east", middle + handshake_offset)
place_pin("out_ready", horizontal_layers[0], "east", middle - handshake_offset)


def bus(name, width):
    return ["%s[%d]" % (name, bit) for bit in range(width - 1, -1, -1)]


def place_row(names, side, layer, pitch):
    centre = die_width / 2
    start = centre - (len(names) - 1) * pitch / 2
    for index, name in enumerate(names):
        place_pin(name, layer, side, start + index * pitch)


north = (["ahb_hsel"] + bus("ahb_haddr", 8) + bus("ahb_htrans", 2) + ["ahb_hwrite"] + bus("ahb_hsize", 3)
         + ["ahb_hready"] + bus("ahb_hwdata", 32) + ["ahb_hreadyout", "ahb_hresp"] + bus("ahb_hrdata", 32))
south = (bus("scan_in", 9) + ["scan_mode", "scan_en", "rst_core_n", "clk_core", "clk_fab", "rst_fab_n"]
         + bus("scan_out", 9))
place_row(north, "north", vertical_layers[0], 0.192)
place_row(south, "south", vertical_layers[0], 0.384)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    raise RuntimeError("ports without a pin: %s" % " ".join(unplaced))

# REPORT
taps = sum(1 for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP")
cells = sum(1 for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP")
core_width = core[2] - core[0]
core_height = core[3] - core[1]
core_rows = int(round(core_height / (site.getHeight() / units)))
with open(os.path.join(results, "outline.txt"), "w") as report:
    print("die_width_um %.3f" % die_width, file=report)
    print("die_height_um %.3f" % die_height, file=report)
    print("die_area_um2 %.1f" % (die_width * die_height), file=report)
    print("core_width_um %.3f" % core_width, file=report)
    print("core_height_um %.3f" % core_height, file=report)
    print("core_area_um2 %.1f" % core_area, file=report)
    print("core_rows %d" % core_rows, file=report)
    print("cell_area_um2 %.1f" % cell_area, file=report)
    print("macro_area_um2 %.1f" % macro_area, file=report)
    print("starting_utilization_pct %.2f" % (100 * (cell_area + macro_area) / core_area), file=report)
    print("cells %d" % cells, file=report)
    print("taps %d" % taps, file=report)
    for name in lib.MACROS:
        x, y = placements[name]
        print("macro_%s %.3f %.3f %s" % (name, x, y, orients[name]), file=report)
print(open(os.path.join(results, "outline.txt")).read())

design.writeDef(def_out)
