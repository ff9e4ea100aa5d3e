import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files as files
import spare_check

WEST_MACROS = ["k", "x"]
EAST_MACROS = ["y", "d", "e"]
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
SIGNAL_TOP_LAYER = "M7"
PIN_TOLERANCE_UM = 0.07
FLUSH_UM = 0.01
PASS_CELLS = ("BUF", "HB", "INV", "CKINV", "CKBUF")
SPARE_PREFIX = "spare_"


def bus(name, width):
    return ["%s[%d]" % (name, bit) for bit in range(width)]


def side_of(design, pin):
    boxes = pin.boxes()
    if not boxes:
        return None, None, None
    layer, x1, y1, x2, y2 = boxes[0]
    die = design.die
    if abs(x1 - die[0]) < 1e-3:
        side = "west"
    elif abs(x2 - die[2]) < 1e-3:
        side = "east"
    elif abs(y2 - die[3]) < 1e-3:
        side = "north"
    elif abs(y1 - die[1]) < 1e-3:
        side = "south"
    else:
        side = "inside"
    return side, layer, ((x1 + x2) / 2, (y1 + y2) / 2)


def check_outline(report, settings, design, macros, scan_area):
    die = design.die
    fixed_die = [float(value) for value in settings["DIE_AREA"].split()]
    fixed_core = [float(value) for value in settings["CORE_AREA"].split()]
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(die, fixed_die)),
                 "die %s um as the settings fix it (%s)" % (" ".join("%.3f" % v for v in die), settings["DIE_AREA"]))
    x1, y1, x2, y2, _ = files.core_box(design)
    report.check(all(abs(a - b) < 1e-3 for a, b in zip((x1, y1, x2, y2), fixed_core)),
                 "core %.3f %.3f %.3f %.3f um as the settings fix it (%s)" % (x1, y1, x2, y2, settings["CORE_AREA"]))

    # Utilization and aspect are those of the outline in the settings, which the two lines above hold the
    # layout to, so a changed outline in the settings shows on the line that it breaks.
    core_area = (fixed_core[2] - fixed_core[0]) * (fixed_core[3] - fixed_core[1])
    macro_area = sum(macros[c.master].width * macros[c.master].height
                     for c in design.components.values() if macros[c.master].cls.startswith("BLOCK"))
    utilization = 100.0 * (scan_area + macro_area) / core_area
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["CORE_UTILIZATION_TOLERANCE"])
    report.check(abs(utilization - target) <= tolerance,
                 "starting utilization %.2f%% within %.1f point of %g%% (%.1f um2 of cells and %.1f of macros over %.1f)"
                 % (utilization, tolerance, target, scan_area, macro_area, core_area))
    width = fixed_die[2] - fixed_die[0]
    height = fixed_die[3] - fixed_die[1]
    aspect = float(settings["DIE_ASPECT_RATIO"])
    report.check(abs(height / width - aspect) < 1e-3, "die %.3f x %.3f um, height over width %.4f" % (width, height, height / width))


def macro_columns(settings):
    """Columns west to east as (names, side the pins face, vertical placement), as the floorplan reads them."""
    text = settings.get("MACRO_COLUMNS", "").strip()
    if not text:
        return [(WEST_MACROS, "east", "centre"), (EAST_MACROS, "east", "centre")]
    columns = []
    for item in text.split():
        parts = item.split(":")
        if len(parts) != 3 or parts[1] not in ("east", "west"):
            raise files.CheckError("MACRO_COLUMNS entry %s is not names:east|west:centre|south" % item)
        columns.append((parts[0].split(","), parts[1], parts[2]))
    if sorted(n for names, _, _ in columns for n in names) != sorted(WEST_MACROS + EAST_MACROS):
        raise files.CheckError("MACRO_COLUMNS does not name each of the five macros once")
    return columns


def check_macros(report, settings, design, macros):
    core = files.core_box(design)
    halo = float(settings["MACRO_HALO"])
    least_run = float(settings["MIN_MACRO_ROW_RUN"])
    channel = float(settings["MACRO_PIN_CHANNEL"])
    found = {}
    for component in design.components.values():
        match = re.match(r"^u_sram_([kxyde])[./]u_macro$", files.plain(component.name))
        if match and macros[component.master].cls.startswith("BLOCK"):
            found[match.group(1)] = component
    if not report.check(sorted(found) == sorted(WEST_MACROS + EAST_MACROS), "the five SRAM macros are in the layout"):
        return
    columns = macro_columns(settings)
    facing = {name: side for names, side, _ in columns for name in names}

    # Pins of the master lie on its west edge, so a mirror about the vertical axis turns them east.
    master = macros[found["k"].master]
    signal_x = [(r[1] + r[3]) / 2 for pin, rects in master.pin_rects.items()
                if pin not in ("VDD", "VSS") for r in rects]
    master_west = sum(signal_x) / len(signal_x) < master.width / 2
    orient_for = {"east": "FN" if master_west else "N", "west": "N" if master_west else "FN"}
    boxes = {name: files.component_box(c, macros) for name, c in found.items()}
    for name, component in found.items():
        report.check(component.orient == orient_for[facing[name]], "u_sram_%s is %s with its pins facing %s"
                     % (name, component.orient, facing[name]))
        report.check(component.status == "FIXED", "u_sram_%s is fixed" % name)
        report.check(component.halo is not None and min(component.halo) >= halo - 1e-6,
                     "u_sram_%s has a halo of at least %.2f um" % (name, halo))
        bx = boxes[name]
        report.check(bx[0] >= core[0] and bx[2] <= core[2] and bx[1] >= core[1] and bx[3] <= core[3],
                     "u_sram_%s lies inside the core" % name)

    # Columns and order
    lefts = [{round(boxes[name][0], 3) for name in names} for names, _, _ in columns]
    labels = [", ".join(n.upper() for n in names) for names, _, _ in columns]
    if len(columns) == 2:
        report.check(all(len(x) == 1 for x in lefts), "K and X share one column, Y, D and E another")
        report.check(max(boxes[n][2] for n in columns[0][0]) < min(boxes[n][0] for n in columns[1][0]),
                     "the K and X column lies west of the Y, D and E column")
    else:
        report.check(all(len(x) == 1 for x in lefts), "each column shares one x: %s" % "; ".join(labels))
        report.check(all(max(boxes[n][2] for n in west[0]) <= min(boxes[n][0] for n in east[0]) + 1e-6
                         for west, east in zip(columns, columns[1:])),
                     "the columns stand west to east in that order: %s" % "; ".join(labels))
    for names, _, _ in columns:
        tops = [boxes[name][3] for name in names]
        report.check(tops == sorted(tops, reverse=True), "%s stand north to south in that order" % ", ".join(n.upper() for n in names))

    # Each side of a column lies flush with the core edge, abuts another macro, or has enough rows beside
    # it outside the halos (one halo to the core edge, two to a macro).
    for names, _, _ in columns:
        left = min(boxes[n][0] for n in names)
        right = max(boxes[n][2] for n in names)
        others = [boxes[n] for n in found if n not in names]
        west_neighbour = [b[2] for b in others if b[2] <= left + 1e-6]
        east_neighbour = [b[0] for b in others if b[0] >= right - 1e-6]
        west_limit = max([core[0]] + west_neighbour)
        east_limit = min([core[2]] + east_neighbour)
        west_halos = 2 if west_neighbour and max(west_neighbour) > core[0] else 1
        east_halos = 2 if east_neighbour and min(east_neighbour) < core[2] else 1
        for label, gap, halos in (("west", left - west_limit, west_halos), ("east", east_limit - right, east_halos)):
            rows = gap - halos * halo
            if len(columns) == 2:
                rows = gap - halo
            report.check(gap <= FLUSH_UM or rows >= least_run,
                         "%s column has %.2f um of rows on its %s side (flush, abutting or at least %.0f)"
                         % ("".join(n.upper() for n in names), max(rows, 0.0) if gap > FLUSH_UM else 0.0, label, least_run)
                         if len(columns) > 2 else
                         "%s column has %.2f um of rows on its %s side (flush or at least %.0f)"
                         % ("".join(n.upper() for n in names), gap - halo, label, least_run))

    # Keep-outs: no row under a macro or its halo, and a soft band in front of each pin edge
    overlaps = 0
    for row in design.rows:
        rx1 = row[2]
        rx2 = row[2] + row[5] * row[6]
        ry = row[3]
        for bx in boxes.values():
            if rx1 < bx[2] + halo - 1e-6 and rx2 > bx[0] - halo + 1e-6 and bx[1] - halo - 1e-6 <= ry < bx[3] + halo - 1e-6:
                overlaps += 1
    report.check(overlaps == 0, "no row runs under a macro or its halo (%d do)" % overlaps)
    for name, bx in boxes.items():
        if facing[name] == "east":
            band = [b for b in design.blockages if b[0] == "PLACEMENT" and b[1]
                    and abs(b[3] - (bx[2] + halo)) < 0.01 and b[5] - b[3] >= min(channel, core[2] - bx[2] - halo) - 0.01
                    and b[4] <= bx[1] and b[6] >= bx[3]]
        else:
            band = [b for b in design.blockages if b[0] == "PLACEMENT" and b[1]
                    and abs(b[5] - (bx[0] - halo)) < 0.01 and b[5] - b[3] >= min(channel, bx[0] - halo - core[0]) - 0.01
                    and b[4] <= bx[1] and b[6] >= bx[3]]
        report.check(bool(band), "soft blockage of %.2f um in front of the pins of u_sram_%s" % (channel, name))

    # Cells clear of macros and halos
    intruders = []
    for component in design.components.values():
        macro = macros[component.master]
        if macro.cls.startswith("BLOCK") or component.status == "UNPLACED":
            continue
        cx1, cy1, cx2, cy2 = files.component_box(component, macros)
        for bx in boxes.values():
            if cx1 < bx[2] + halo - 1e-6 and cx2 > bx[0] - halo + 1e-6 and cy1 < bx[3] + halo - 1e-6 and cy2 > bx[1] - halo + 1e-6:
                intruders.append(files.plain(component.name))
    report.check(not intruders, "no cell inside a macro or its halo (%d%s)"
                 % (len(intruders), ", first " + intruders[0] if intruders else ""))


def check_taps(report, settings, design, macros):
    """Every placed cell within reach of a tap along each of its two wells."""
    import bisect
    reach = float(settings["TAP_REACH"])
    core = files.core_box(design)
    height = core[4]
    taps = {}
    cells = []
    for component in design.components.values():
        macro = macros[component.master]
        if component.status == "UNPLACED" or macro.cls.startswith("BLOCK"):
            continue
        row = int(round((component.y - core[1]) / height))
        x1, _, x2, _ = files.component_box(component, macros)
        if macro.cls == "CORE WELLTAP":
            taps.setdefault(row, []).append((x1 + x2) / 2)
        else:
            cells.append((row, x1, x2, files.plain(component.name)))
    for row in taps:
        taps[row].sort()

    def nearest(rows, x1, x2):
        best = float("inf")
        for row in rows:
            line = taps.get(row, [])
            index = bisect.bisect_left(line, x1)
            for candidate in line[max(index - 1, 0):index + 1]:
                best = min(best, max(x1 - candidate, candidate - x2, 0.0))
        return best

    far = []
    worst = 0.0
    for row, x1, x2, name in cells:
        for rows in ((row, row + 1), (row, row - 1)):
            distance = nearest(rows, x1, x2)
            worst = max(worst, distance)
            if distance > reach:
                far.append("%s %.1f um from a tap" % (name, distance))
                break
    report.check(not far, "every cell within %.0f um of a tap along both wells, farthest %.1f um (%d not%s)"
                 % (reach, worst, len(far), ", first " + far[0] if far else ""))


def check_pins(report, settings, design):
    slices = int(settings["SLICE_COUNT"])
    unplaced = [name for name, pin in design.pins.items() if pin.use == "SIGNAL" and not pin.shapes]
    report.check(not unplaced, "every signal port has a pin (%d without)" % len(unplaced))
    sides = {name: side_of(design, pin) for name, pin in design.pins.items() if pin.shapes}

    def expect(names, side):
        wrong = [n for n in names if n not in sides or sides[n][0] != side]
        layers = [n for n in names if n in sides and sides[n][1] not in EDGE_LAYERS[side]]
        report.check(not wrong, "%d pins from %s on the %s edge (%d elsewhere%s)"
                     % (len(names), names[0], side, len(wrong), ", first " + wrong[0] if wrong else ""))
        report.check(not layers, "pins from %s on %s (%d not%s)"
                     % (names[0], " or ".join(sorted(EDGE_LAYERS[side])), len(layers), ", first " + layers[0] if layers else ""))

    west = bus("in_data", 256) + ["in_valid", "in_ready"]
    east = bus("out_data", 256) + bus("out_digits", 68) + ["out_valid", "out_ready"]
    north = [name for name in design.pins if name.startswith("ahb_")]
    south = [name for name in design.pins if name.startswith(("clk_", "rst_", "scan_"))]
    expect(west, "west")
    expect(east, "east")
    report.check(len(north) == 82, "82 AHB-Lite pins (%d)" % len(north))
    expect(north, "north")
    report.check(len(south) == 24, "24 clock, reset and scan pins (%d)" % len(south))
    expect(south, "south")

    # Bit order and slice centres
    for name, width in (("in_data", 256), ("out_data", 256), ("out_digits", 68)):
        names = bus(name, width)
        if any(n not in sides for n in names):
            continue
        ys = [sides[n][2][1] for n in names]
        report.check(all(a > b for a, b in zip(ys, ys[1:])), "%s in bit order from north to south" % name)
        off = []
        for bit, y in enumerate(ys):
            bottom, top = files.slice_span(design, bit, slices)
            if abs(y - (bottom + top) / 2) > PIN_TOLERANCE_UM:
                off.append("%s[%d] %.3f um from its slice centre" % (name, bit, y - (bottom + top) / 2))
        report.check(not off, "%s pins at their slice centres (%d off%s)" % (name, len(off), ", first " + off[0] if off else ""))
    for handshake, data in ((("in_valid", "in_ready"), "in_data"), (("out_valid", "out_ready"), "out_data")):
        if all(n in sides for n in handshake + ("%s[127]" % data, "%s[128]" % data)):
            upper = sides["%s[127]" % data][2][1]
            lower = sides["%s[128]" % data][2][1]
            report.check(all(lower < sides[n][2][1] < upper for n in handshake),
                         "%s between %s[127] and %s[128]" % (" and ".join(handshake), data, data))


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.driver = {}
        for net, members in design.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.net_of[(inst, pin)] = net
                component = design.components.get(inst)
                if component and macros[component.master].pins.get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design.components[inst].master

    def clock_port(self, inst):
        pin = "CLK"
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            if net is None or net not in self.driver:
                return None
            inst, out = self.driver[net]
            if inst == "PIN":
                return out
            master = self.master(inst)
            if master.startswith("ICG"):
                pin = "CLK"
            elif master.startswith(PASS_CELLS):
                pin = "A"
            else:
                return None
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, []) if (inst, pin) != self.driver.get(net)]

    def reach_flops(self, net, depth=12):
        """Flop pins that a net reaches through combinational cells."""
        found = set()
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, level = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if inst == "PIN":
                    continue
                master = self.master(inst)
                if master.startswith(("SDF", "DFF")):
                    found.add((inst, pin))
                elif level < depth and not master.startswith("ICG"):
                    for out, direction in self.macros[master].pins.items():
                        if direction == "OUTPUT" and (inst, out) in self.net_of:
                            queue.append((self.net_of[(inst, out)], level + 1))
        return found

    def forward(self, net, wanted):
        """Loads of a net that match wanted, looking through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if wanted(inst, pin):
                    found.append((inst, pin))
                elif inst != "PIN" and self.master(inst).startswith(PASS_CELLS) and pin == "A":
                    out = self.net_of.get((inst, "Y"))
                    if out:
                        queue.append(out)
        return found


def check_scan(report, settings, design, macros):
    netlist = Netlist(design, macros)
    # Spare flip-flops are scan cells too, but stay out of the chains, with SI, SE and D tied low, until an ECO
    # takes one. A spare that SPARE_USED names is a register of the change and belongs in a chain.
    spares = {name for name, c in design.components.items()
              if c.master.startswith("SDF") and files.plain(name).startswith(SPARE_PREFIX)}
    spare_used = spare_check.used_pins(settings)
    used = {name for name in spares if files.plain(name) in spare_used}
    flops = [name for name, c in design.components.items() if c.master.startswith("SDF")
             and (name not in spares or name in used)]
    first_stage = re.compile(settings["SYNC_FIRST_STAGE"])
    core_chains = int(settings["SCAN_CORE_CHAINS"])
    domains = {flop: netlist.clock_port(flop) for flop in flops}
    unknown = [f for f, d in domains.items() if d not in ("clk_core", "clk_fab")]
    report.check(not unknown, "every scan flop is clocked from clk_core or clk_fab (%d not%s)"
                 % (len(unknown), ", first " + files.plain(unknown[0]) if unknown else ""))

    chains = []
    broken = []
    for index in range(core_chains + 1):
        start = design.pins.get("scan_in[%d]" % index)
        if start is None:
            broken.append("no port scan_in[%d]" % index)
            chains.append([])
            continue
        chain = []
        net = start.net
        visited = set()
        while True:
            nexts = netlist.forward(net, lambda inst, pin: (inst != "PIN" and pin == "SI") or (inst == "PIN" and pin == "scan_out[%d]" % index))
            flops_next = [item for item in nexts if item[0] != "PIN"]
            ends = [item for item in nexts if item[0] == "PIN"]
            if ends and not flops_next:
                break
            if len(flops_next) != 1:
                broken.append("chain %d splits or stops after %d flops" % (index, len(chain)))
                break
            flop = flops_next[0][0]
            if flop in visited:
                broken.append("chain %d loops" % index)
                break
            visited.add(flop)
            chain.append(flop)
            net = netlist.net_of.get((flop, "QN"))
            if net is None:
                broken.append("chain %d stops at %s" % (index, files.plain(flop)))
                break
        chains.append(chain)
    report.check(not broken, "%d chains run from scan_in to scan_out (%s)" % (core_chains + 1, "; ".join(broken) or "all whole"))

    lengths = [len(chain) for chain in chains[:core_chains]]
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1 and min(lengths) > 0,
                     "core chains balanced: %s flops" % ", ".join(str(n) for n in lengths))
    counted = [flop for chain in chains for flop in chain]
    report.check(len(counted) == len(set(counted)) == len(flops),
                 "every scan flop in exactly one chain (%d flops, %d in chains)" % (len(flops), len(counted)))
    if spares:
        free = spares - used
        stitched = [files.plain(flop) for flop in counted if flop in free]
        report.check(not stitched, "%d %sspare flip-flops outside every chain (%d in one%s)"
                     % (len(free), "unused " if spare_used else "", len(stitched),
                        ", first " + stitched[0] if stitched else ""))
    if used:
        chain_of = {flop: index for index, chain in enumerate(chains) for flop in chain}
        placed = ["%s in chain %d" % (files.plain(flop), chain_of[flop]) for flop in sorted(used) if flop in chain_of]
        outside = [files.plain(flop) for flop in sorted(used) if flop not in chain_of]
        report.check(not outside, "%d spare flip-flops of SPARE_USED in a chain: %s (%d outside%s)"
                     % (len(used), ", ".join(placed) or "none", len(outside), ", first " + outside[0] if outside else ""))
    for index, chain in enumerate(chains):
        want = "clk_core" if index < core_chains else "clk_fab"
        mixed = [f for f in chain if domains.get(f) != want]
        report.check(chain and not mixed, "chain %d stays on %s (%d flops elsewhere)" % (index, want, len(mixed)))
        if chain:
            report.check(not first_stage.search(files.plain(chain[-1])),
                         "chain %d does not end on a synchronizer's first stage" % index)

    # A synchronizer's first stage feeds its second stage alone, scan path included
    first_stages = [flop for flop in flops if first_stage.search(files.plain(flop))]
    report.check(first_stages, "synchronizer first stages found by name (%d)" % len(first_stages))
    for flop in first_stages:
        if not first_stage.search(files.plain(flop)):
            continue
        reached = {inst for inst, pin in netlist.reach_flops(netlist.net_of.get((flop, "QN")))}
        report.check(len(reached) == 1, "%s feeds one flop (%s)" % (files.plain(flop), ", ".join(sorted(files.plain(r) for r in reached))))

    # Scan enable reaches every SE pin through buffers only, and the port drives a tree
    scan_en = design.pins.get("scan_en")
    if report.check(scan_en is not None, "port scan_en exists"):
        reached = netlist.forward(scan_en.net, lambda inst, pin: inst != "PIN" and pin == "SE")
        se_flops = {inst for inst, _ in reached if design.components[inst].master.startswith("SDF")} - (spares - used)
        report.check(se_flops == set(flops), "scan_en reaches the SE pin of every scan flop (%d of %d)" % (len(se_flops), len(flops)))
        direct = netlist.loads(scan_en.net)
        buffered = all(inst != "PIN" and design.components[inst].master.startswith(PASS_CELLS) for inst, _ in direct)
        report.check(buffered and len(direct) <= int(settings["SCAN_ENABLE_FANOUT"]),
                     "scan_en drives a buffer tree (%d loads on the port net)" % len(direct))


def check_settings(report, settings, design):
    report.check(settings.get("MIN_ROUTING_LAYER") == "M1" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 "signal layers %s to %s in the settings" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    report.check(settings.get("SUPPLY_LAYERS", "").split() == ["M8", "M9"],
                 "supply straps on %s in the settings" % settings.get("SUPPLY_LAYERS"))
    straps = {}
    long_middle = []
    for net, layer, width, shape, points in design.special:
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        length = max(max(xs) - min(xs), max(ys) - min(ys))
        if layer in ("M3", "M4", "M5", "M6", "M7") and length > 2.0:
            long_middle.append("%s on %s, %.1f um" % (net, layer, length))
        if shape == "STRIPE" and length > 2.0:
            direction = "horizontal" if max(ys) - min(ys) < 1e-6 else "vertical"
            straps.setdefault(layer, set()).add(direction)
    report.check(not long_middle, "no supply strap on M3 to M7 (%d%s)" % (len(long_middle), ", first " + long_middle[0] if long_middle else ""))
    report.check(straps.get("M8") == {"horizontal"} and straps.get("M9") == {"vertical"},
                 "supply straps horizontal on M8 and vertical on M9 (%s)" % ", ".join("%s %s" % (k, "/".join(sorted(v))) for k, v in sorted(straps.items())))
    supply_pins = [pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
    layers = {shape[0] for pin in supply_pins for shape in pin.shapes}
    report.check(supply_pins and layers == {"M9"}, "block supply pins on %s" % ", ".join(sorted(layers)))

    # Routed signal wires and vias
    routing, vias = files.read_tech(settings["TECH_LEF"])
    vias.update(design.vias)
    bottom = settings.get("MIN_ROUTING_LAYER") or routing[0]
    allowed = routing[routing.index(bottom):routing.index(SIGNAL_TOP_LAYER) + 1] if bottom in routing else []
    counts = {"layer": 0, "via": 0}
    outside = []
    for (kind, name), (count, net) in sorted(design.wiring.items()):
        counts[kind] += count
        if kind == "layer" and name not in allowed:
            outside.append("%d segments on %s, first in %s" % (count, name, net))
        elif kind == "via" and name not in vias:
            outside.append("%d vias %s of no known layers, first in %s" % (count, name, net))
        elif kind == "via":
            wrong = sorted(layer for layer in vias[name] if layer in routing and layer not in allowed)
            if wrong:
                outside.append("%d vias %s to %s, first in %s" % (count, name, "/".join(wrong), net))
    report.check(allowed and not outside, "signal wiring on %s to %s only, %d segments and %d vias (%d layers or vias outside%s)"
                 % (bottom, SIGNAL_TOP_LAYER, counts["layer"], counts["via"], len(outside),
                    ", first " + outside[0] if outside else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scan-area", required=True)
    args = parser.parse_args()

    settings = files.read_settings(args.settings)
    macros = files.read_lef(files.library_paths(settings))
    design = files.read_def(args.def_file)
    if not os.path.exists(args.scan_area):
        raise files.CheckError("no area report %s" % args.scan_area)
    areas = dict(line.split()[:2] for line in open(args.scan_area) if line.strip())
    missing = sorted({c.master for c in design.components.values() if c.master not in macros})
    if missing:
        raise files.CheckError("no LEF for %s" % ", ".join(missing[:5]))

    report = files.Report("floorplan check of %s" % os.path.basename(args.def_file))
    check_outline(report, settings, design, macros, float(areas["cell_area_um2"]))
    check_macros(report, settings, design, macros)
    check_taps(report, settings, design, macros)
    check_pins(report, settings, design)
    check_scan(report, settings, design, macros)
    check_settings(report, settings, design)
    return report.finish()


if __name__ == "__main__":
    sys.exit(files.run(main))
