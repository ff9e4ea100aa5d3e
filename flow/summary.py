import os
import re
import sys

root = sys.argv[1]
stages = ["scan", "floorplan", "slices", "pdn", "place", "route_estimate", "cts", "global_route", "route",
          "route_extract", "route_repair", "final_timing"]


def read(stage, name):
    path = os.path.join(root, stage, name)
    return open(path).read() if os.path.exists(path) else ""


def pairs(text):
    return dict(line.split(None, 1) for line in text.splitlines() if line.strip())


# RUN TIMES AND CELL COUNTS
print("%-16s %8s  %s" % ("stage", "seconds", "cells"))
for stage in stages:
    seconds = read(stage, "runtime_s.txt").strip() or "-"
    counts = re.findall(r"^(.*): (\d+) cells, (\d+) taps, (\d+) macros$", read(stage, "log.txt"), re.M)
    if stage == "scan":
        area = pairs(read(stage, "scan_area.txt"))
        counts = [("scan netlist", area.get("cells", "-"), "0", "5")] if area else []
    if stage in ("floorplan", "slices"):
        outline = pairs(read("floorplan", "outline.txt"))
        counts = [(stage, outline.get("cells", "-"), outline.get("taps", "-"), "5")] if outline else []
    print("%-16s %8s  %s" % (stage, seconds, "; ".join("%s %s (+%s taps)" % (label, cells, taps)
                                                       for label, cells, taps, _ in counts) or "-"))

# OUTLINE
outline = pairs(read("floorplan", "outline.txt"))
if outline:
    print()
    print("die  %s x %s um, %s um2" % (outline["die_width_um"], outline["die_height_um"], outline["die_area_um2"]))
    print("core %s x %s um, %s um2, %s rows" % (outline["core_width_um"], outline["core_height_um"],
                                               outline["core_area_um2"], outline["core_rows"]))
    print("starting utilization %s%%" % outline["starting_utilization_pct"])
    for name in "kxyde":
        if "macro_%s" % name in outline:
            print("u_sram_%s at %s" % (name, outline["macro_%s" % name]))

# TIMING, CONGESTION AND DROP
print()
for line in re.findall(r"^(?:global placement|after design repair|placed|global route): WNS .*$",
                       read("place", "log.txt") + read("route_estimate", "log.txt"), re.M):
    print(line)
route = read("route_estimate", "log.txt")
total = re.search(r"^Total\s+(\d+)\s+(\d+)\s+(\S+)\s+(\d+) / +(\d+) / +(\d+)", route, re.M)
if total:
    print("global route: usage %s, overflow %s horizontal, %s vertical, %s total" % total.groups()[2:])
for net, drop in re.findall(r"Net\s+: (\S+)\n(?:.*\n)*?Percentage drop\s+: (\S+ %)", route):
    print("static drop on %s: %s" % (net, drop))

# HOLD REPAIR BY STAGE
for stage in ("cts", "global_route", "route_repair"):
    table = re.search(r"^(hold (?:repair at|on the routed).*\n(?:  .*\n)+)", read(stage, "log.txt"), re.M)
    if table:
        print()
        print(table.group(1).rstrip())

# FINAL TIMING
final = read("final", "timing.txt")
if final:
    print()
    print(final.rstrip())
