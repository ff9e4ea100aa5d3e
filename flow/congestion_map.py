import argparse
import re
import struct
import zlib

# Demand of the global route's guides against the tracks of each gcell, summed over the signal layers that
# the router may use above M1. A macro's obstruction takes the tracks of M1 to M4 over it. The map is an
# estimate from the guides: a net counts once in each gcell and layer that its guides cover.
parser = argparse.ArgumentParser()
parser.add_argument("--guide", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--gcell", type=float, default=0.57)
args = parser.parse_args()

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
UNDER_MACRO = {"M2", "M3", "M4"}

# OUTLINE AND MACROS
text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
macros = []
SIZES = {"fakeram7_64x256": (33.25, 46.8), "fakeram7_256x256": (33.25, 84.0)}
for match in re.finditer(r"^- \S+ (fakeram7_\w+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    width, height = SIZES[match.group(1)]
    x, y = int(match.group(2)), int(match.group(3))
    macros.append((x, y, x + int(width * units), y + int(height * units)))
step = int(round(args.gcell * units))
columns = (die[2] - die[0] + step - 1) // step
rows = (die[3] - die[1] + step - 1) // step

# DEMAND
demand = {}
net = None
for line in open(args.guide):
    words = line.split()
    if len(words) == 1 and words[0] not in "()":
        net = words[0]
        seen = set()
        continue
    if len(words) != 5 or words[4] not in PITCH:
        continue
    x1, y1, x2, y2 = (int(v) for v in words[:4])
    for column in range(max(0, (x1 - die[0]) // step), min(columns, (x2 - die[0] - 1) // step + 1)):
        for row in range(max(0, (y1 - die[1]) // step), min(rows, (y2 - die[1] - 1) // step + 1)):
            key = (column, row, words[4])
            if key not in seen:
                seen.add(key)
                demand[(column, row)] = demand.get((column, row), 0) + 1

# CAPACITY AND USE
use = [[0.0] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        cx = die[0] + column * step + step // 2
        cy = die[1] + row * step + step // 2
        covered = any(x1 <= cx < x2 and y1 <= cy < y2 for x1, y1, x2, y2 in macros)
        capacity = sum(args.gcell / pitch for layer, pitch in PITCH.items() if not (covered and layer in UNDER_MACRO))
        use[row][column] = demand.get((column, row), 0) / capacity
flat = sorted(value for line in use for value in line)
print("gcells %d x %d of %.2f um; use over the layers M2 to M7: median %.0f%%, 99th percentile %.0f%%, highest %.0f%%; "
      "%d gcells over 80%%" % (columns, rows, args.gcell, 100 * flat[len(flat) // 2], 100 * flat[int(len(flat) * 0.99)],
                               100 * flat[-1], sum(1 for value in flat if value > 0.8)))

# PICTURE
# Blue at 0% through green and yellow to red at 100% and above, north at the top.
def colour(value):
    value = max(0.0, min(1.0, value))
    stops = [(0.0, (0, 0, 96)), (0.33, (0, 160, 0)), (0.66, (230, 220, 0)), (1.0, (230, 0, 0))]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


scale = 4
raw = b""
for row in range(rows - 1, -1, -1):
    line = b"".join(bytes(colour(use[row][column])) * scale for column in range(columns))
    raw += (b"\x00" + line) * scale


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    out.write(chunk(b"tEXt", b"Comment\x00written by flow/congestion_map.py"))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print("map %s, %d x %d pixels" % (args.out, columns * scale, rows * scale))
