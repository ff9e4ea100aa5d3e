import argparse
import glob
import math
import os
import re
import sys

# The deck cuts the die into equal windows of at most 10 um a side, counted from the die's origin.
WINDOW_UM = 10.0
TILE = [WINDOW_UM, WINDOW_UM]


# WINDOWS THAT THE ECO TOUCHED
def def_units(text):
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise SystemExit("drc windows: FAIL, no UNITS in the DEF")
    return float(match.group(1))


def set_tiles(text, units):
    match = re.search(r"^\s*DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)\s*;", text, re.M)
    if not match:
        raise SystemExit("drc windows: FAIL, no DIEAREA from the origin in the DEF")
    width, height = float(match.group(1)) / units, float(match.group(2)) / units
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    TILE[0], TILE[1] = width / columns, height / rows
    return columns, rows


def window_of(x_um, y_um):
    return int(x_um // TILE[0]), int(y_um // TILE[1])


def windows_of_segment(start, end, units):
    (x1, y1), (x2, y2) = start, end
    x_low, x_high = sorted((x1 / units, x2 / units))
    y_low, y_high = sorted((y1 / units, y2 / units))
    low, high = window_of(x_low, y_low), window_of(x_high, y_high)
    windows = set()
    for ix in range(low[0], high[0] + 1):
        for iy in range(low[1], high[1] + 1):
            windows.add((ix, iy))
    return windows


def touched_windows(def_path, added, nets):
    text = open(def_path).read()
    units = def_units(text)
    columns, rows = set_tiles(text, units)
    print("deck windows: %d x %d of %.3f x %.3f um" % (columns, rows, TILE[0], TILE[1]))
    windows = {}

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components,
                             re.M):
        name = match.group(1)
        if name in added:
            x, y = float(match.group(2)) / units, float(match.group(3)) / units
            windows.setdefault(window_of(x, y), set()).add("cell " + name)
            placed += 1
    if placed != len(added):
        raise SystemExit("drc windows: FAIL, %d of %d added cells found placed in the DEF" % (placed, len(added)))

    body = text[text.index("\nNETS"):text.index("\nEND NETS")]
    found = 0
    for entry in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1) not in nets:
            continue
        found += 1
        name = match.group(1)
        for statement in re.split(r"\+\s*ROUTED|\bNEW\b", entry)[1:]:
            previous = None
            for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                x = previous[0] if x_text == "*" else float(x_text)
                y = previous[1] if y_text == "*" else float(y_text)
                point = (x, y)
                segment = windows_of_segment(previous or point, point, units)
                for window in segment:
                    windows.setdefault(window, set()).add("net " + name)
                previous = point
    if found != len(nets):
        raise SystemExit("drc windows: FAIL, %d of %d nets routed again found in the DEF" % (found, len(nets)))
    return windows


# WINDOWS THAT A DRAW READ
# Each window's GDS holds the cells and wires that reach into one window and its halo of about 0.6 um. Cells
# and long wires stay whole, while the vias are cut at the halo, so the box of the vias V1 to V7 (GDS layers
# 21 to 75 of the platform's map) is the window and its halo.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75)
HALO_UM = 0.7


def read_windows(folder):
    import klayout.db as db
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        raise SystemExit("drc windows: FAIL, no window GDS in %s/drc" % folder)
    windows = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        vias = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                vias += db.Region(top.begin_shapes_rec(index))
        box = vias.bbox().to_dtype(layout.dbu)
        if vias.is_empty() or box.width() > WINDOW_UM + 2 or box.height() > WINDOW_UM + 2:
            raise SystemExit("drc windows: FAIL, cannot place the window of %s (vias in %s)" % (path, box))
        window = window_of(box.center().x, box.center().y)
        # A window mostly under a macro has vias in part of it only. It is placed where exactly one window,
        # grown by its halo, holds the whole box.
        if box.width() < WINDOW_UM / 2 or box.height() < WINDOW_UM / 2:
            holders = [(ix, iy) for ix in range(window[0] - 1, window[0] + 2) for iy in range(window[1] - 1, window[1] + 2)
                       if ix * TILE[0] - HALO_UM <= box.left and box.right <= (ix + 1) * TILE[0] + HALO_UM
                       and iy * TILE[1] - HALO_UM <= box.bottom and box.top <= (iy + 1) * TILE[1] + HALO_UM]
            if len(holders) != 1:
                raise SystemExit("drc windows: FAIL, cannot place the window of %s (vias in %s)" % (path, box))
            window = holders[0]
        if window in windows:
            raise SystemExit("drc windows: FAIL, %s places a second window at %s" % (path, window))
        windows.add(window)
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes")
    parser.add_argument("--nets")
    parser.add_argument("--all-windows", action="store_true", help="every window of the die, not only the ECO's")
    parser.add_argument("--draws", nargs="+", required=True, help="sign-off output folders of DRC draws")
    args = parser.parse_args()

    if args.all_windows:
        text = open(args.def_path).read()
        columns, rows = set_tiles(text, def_units(text))
        print("deck windows: %d x %d of %.3f x %.3f um" % (columns, rows, TILE[0], TILE[1]))
        targets = {(ix, iy): {"window"} for ix in range(columns) for iy in range(rows)}
        judge(targets, args.draws, "of the die")
        return
    if not args.changes or not args.nets:
        raise SystemExit("drc windows: FAIL, --changes and --nets are needed without --all-windows")

    # A metal-only change adds no cell, and says so in its changes file.
    added = set()
    metal_only = False
    for line in open(args.changes):
        words = line.split()
        if len(words) == 2 and words[0] == "added":
            added.add(words[1])
        if words == ["cells", "added", "0"]:
            metal_only = True
    nets = {line.strip() for line in open(args.nets) if line.strip()}
    if not nets or not (added or metal_only):
        raise SystemExit("drc windows: FAIL, no added cells or no nets routed again listed")

    targets = touched_windows(args.def_path, added, nets)
    print("windows holding a new cell or a net routed again: %d (%d cells, %d nets)" % (
        len(targets), len(added), len(nets)))
    judge(targets, args.draws, "touched by the ECO")


# JUDGEMENT
def judge(targets, draws, kind):
    read = set()
    for folder in draws:
        windows = read_windows(folder)
        new = windows & set(targets) - read
        read |= windows
        print("%s: %d windows read, %d of them %s, %d not read before" % (
            folder, len(windows), len(windows & set(targets)), kind, len(new)))
    unread = sorted(set(targets) - read)
    for ix, iy in sorted(targets):
        state = "read" if (ix, iy) in read else "UNREAD"
        print("window (%d, %d), x %.1f-%.1f um, y %.1f-%.1f um: %s, %d items" % (
            ix, iy, ix * TILE[0], (ix + 1) * TILE[0], iy * TILE[1], (iy + 1) * TILE[1], state, len(targets[(ix, iy)])))
    if unread:
        print("drc windows: FAIL, %d of %d windows unread" % (len(unread), len(targets)))
        sys.exit(1)
    print("drc windows: PASS, every one of %d windows read" % len(targets))


if __name__ == "__main__":
    main()
