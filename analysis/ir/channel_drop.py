import argparse
import csv
import re
import sys

# STATIC DROP IN EACH MACRO'S PIN CHANNEL
# The sign-off's static analysis gives the voltage at every cell's supply pin. A macro's pin channel is the
# band of rows in front of its pin edge, MACRO_PIN_CHANNEL wide outside its halo, as the floorplan lays it.

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--halo", type=float, default=1.08)
parser.add_argument("--channel", type=float, default=4.32)
parser.add_argument("--width", type=float, default=33.25)
parser.add_argument("--height", type=float, default=84.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
channels = {}
for match in re.finditer(r"^\s*- u_sram_(\w)[./\\]+u_macro \S+ \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    name, x, y, orient = match.group(1), int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)
    # The master's pins lie on its west edge, so a mirrored macro (FN) faces east.
    if orient == "FN":
        x1 = x + args.width + args.halo
        box = (x1, y - args.halo, x1 + args.channel, y + args.height + args.halo)
    else:
        x2 = x - args.halo
        box = (x2 - args.channel, y - args.halo, x2, y + args.height + args.halo)
    channels[name] = box
if len(channels) != 5:
    sys.exit("channel drop: FAIL, %d SRAM macros in %s, expected 5" % (len(channels), args.def_file))

rows = []
status = 0
for net, ideal in (("VDD", args.supply), ("VSS", 0.0)):
    path = "%s/%s.voltage.csv" % (args.ir, net)
    try:
        points = list(csv.DictReader(open(path)))
    except OSError:
        sys.exit("channel drop: FAIL, no %s" % path)
    worst_all = max(abs(ideal - float(p["Voltage"])) for p in points)
    for name in sorted(channels):
        x1, y1, x2, y2 = channels[name]
        inside = [p for p in points if x1 <= float(p["X location"]) <= x2 and y1 <= float(p["Y location"]) <= y2]
        if not inside:
            print("channel drop: FAIL, no %s pin in the channel of u_sram_%s" % (net, name))
            status = 1
            continue
        worst = max(inside, key=lambda p: abs(ideal - float(p["Voltage"])))
        drop = abs(ideal - float(worst["Voltage"]))
        rows.append((net, name.upper(), len(inside), 1000 * drop, 100 * drop / args.supply, worst["Instance"],
                     1000 * worst_all, 100 * worst_all / args.supply))

with open(args.out, "w") as out:
    print("rail,macro,pins,worst_mv,worst_pct,worst_at,block_worst_mv,block_worst_pct", file=out)
    for row in rows:
        print("%s,%s,%d,%.2f,%.3f,%s,%.2f,%.3f" % row, file=out)
print(open(args.out).read())
sys.exit(status)
