import argparse
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draws the register block's area with the spares and nets of a metal change.")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--changes", required=True, help="changes.txt of the ECO stage")
parser.add_argument("--used", required=True, help="settings file with SPARE_USED")
parser.add_argument("--gds", help="routed GDS to draw under the marks; without it the cells are drawn as outlines")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--margin", type=float, default=10.0, help="um around the used spares")
args = parser.parse_args()

# INPUTS
nets = [line.split()[1] for line in open(args.changes) if line.startswith("net ")]
if not nets:
    raise SystemExit("access picture: no nets in %s" % args.changes)
settings = open(args.used).read().replace("\\\n", " ")
used_words = re.search(r"^\s*(?:export\s+)?SPARE_USED\s*[:?]?=\s*(.*)$", settings, re.M)
if not used_words:
    raise SystemExit("access picture: no SPARE_USED in %s" % args.used)
used = sorted({word.split("/")[0] for word in used_words.group(1).split()})

sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(args.def_path).read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
places = {}
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components, re.M):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    places[name.replace("\\", "")] = (float(x) / units, float(y) / units, width, height, master)
missing = [name for name in used if name not in places]
if missing:
    raise SystemExit("access picture: used spares not in the DEF: %s" % ", ".join(missing))

section = text[text.index("\nNETS"):text.index("\nEND NETS")]
statements = {}
for statement in re.split(r";\s*\n", section):
    words = statement.split()
    if len(words) > 1 and words[0] == "-":
        statements[words[1].replace("\\", "")] = statement

# MARKS
# Used spares as filled boxes; each changed net as its routed wires, or as lines from its driver to its
# loads where it is not routed yet.
layout = db.Layout()
if args.gds:
    layout.read(args.gds)
    top = layout.top_cell()
else:
    layout.dbu = 1.0 / units
    top = layout.create_cell("access")
outline = layout.layer(db.LayerInfo(997, 0))
spare_mark = layout.layer(db.LayerInfo(998, 0))
net_mark = layout.layer(db.LayerInfo(999, 0))
for name in used:
    x, y, width, height, _ = places[name]
    top.shapes(spare_mark).insert(db.DBox(x, y, x + width, y + height))

ends = []
routed = 0
for net in nets:
    if net not in statements:
        raise SystemExit("access picture: no net %s in the DEF" % net)
    statement = statements[net]
    pins = [places[inst.replace("\\", "")] for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            if inst.replace("\\", "") in places]
    centres = [(x + width / 2, y + height / 2) for x, y, width, height, _ in pins]
    ends.extend(centres)
    wiring = statement.split("+ ROUTED", 1)
    if len(wiring) == 2:
        routed += 1
        for piece in re.split(r"\bNEW\b", wiring[1]):
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
            for start, end in zip(points, points[1:]):
                top.shapes(net_mark).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], 0.08))
            if len(points) == 1:
                top.shapes(net_mark).insert(db.DBox(points[0][0] - 0.04, points[0][1] - 0.04,
                                                    points[0][0] + 0.04, points[0][1] + 0.04))
    elif centres:
        for centre in centres[1:]:
            top.shapes(net_mark).insert(db.DPath([db.DPoint(*centres[0]), db.DPoint(*centre)], 0.06))

# The view is the used spares' box grown by the margin, which holds the register block; long nets such as
# the reset and the scan enable run on beyond it.
xs = [places[name][0] for name in used] + [places[name][0] + places[name][2] for name in used]
ys = [places[name][1] for name in used] + [places[name][1] + places[name][3] for name in used]
box = db.DBox(min(xs) - args.margin, min(ys) - args.margin, max(xs) + args.margin, max(ys) + args.margin)
if not args.gds:
    for name, (x, y, width, height, master) in places.items():
        if width and box.overlaps(db.DBox(x, y, x + width, y + height)):
            top.shapes(outline).insert(db.DBox(x, y, x + width, y + height))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
layers = [(997, 0x303840, 1), (998, 0x30c060, 2), (999, 0xffd040, 2)]
if args.gds:
    layers = [(number, colour, 1) for number, colour in
              [(30, 0x205030), (40, 0x502828), (50, 0x504020), (60, 0x502050), (70, 0x205060)]] + layers
for number, colour, width in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if number != 997 else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)

data = open(args.out, "rb").read()
note = b"Comment\0Generated by flow/access_picture.py from " + args.def_path.split("/")[-1].encode()
checksum = zlib.crc32(b"tEXt" + note) & 0xffffffff
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", checksum)
header_end = 8 + 4 + 4 + 13 + 4
open(args.out, "wb").write(data[:header_end] + chunk + data[header_end:])
print("picture %s, %d x %d pixels, %d used spares, %d changed nets (%d routed), x %.1f to %.1f um, y %.1f to %.1f um" % (
    args.out, args.width, height, len(used), len(nets), routed, box.left, box.right, box.bottom, box.top))
