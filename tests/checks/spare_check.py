import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files as files

ROLES = ["tie", "nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "aoi22", "xor2", "buf", "dff"]
FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
FLOP_TIED = ("D", "SI", "SE")
PITCH_LIMIT_UM = 20.0
SHARE_RANGE = (0.75, 1.5)
CLOCK_PORTS = ("clk_core", "clk_fab")
TREE_CELLS = ("BUF", "INV", "CKINV")
REGISTERS = ("SDF", "DFF")
NAME = re.compile(r"^spare_(\d{2})_(\d{2})_(\w+)$")
USED = re.compile(r"^([^/:\s]+)/([^/:\s]+):(\S+)$")
SIGNAL = ("INPUT", "OUTPUT")


def kind(role):
    return re.sub(r"_\d+$", "", role)


def first(items):
    return ", first " + str(items[0]) if items else ""


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.driver = {}
        for net, members in design.nets.items():
            for inst, pin in members:
                if inst != "PIN" and inst not in design.components:
                    raise files.CheckError("net %s names no component %s" % (files.plain(net), files.plain(inst)))
                if inst == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def direction(self, inst, pin):
        return self.macros[self.design.components[inst].master].pins.get(pin, "")

    def others(self, net, inst, pin):
        return [member for member in self.design.nets.get(net, []) if member != (inst, pin)]

    def clock_source(self, inst, pin, gates):
        """Port behind a clock pin, through tree buffers and inverters, and clock gates where allowed."""
        net = self.net_of.get((inst, pin))
        for _ in range(100):
            if net is None:
                return None, "%s %s is unconnected" % (files.plain(inst), pin)
            if net not in self.driver:
                return None, "net %s has no driver" % files.plain(net)
            inst, pin = self.driver[net]
            if inst == "PIN":
                return pin, None
            master = self.design.components[inst].master
            if master.startswith(TREE_CELLS):
                inputs = [name for name, way in self.macros[master].pins.items() if way == "INPUT"]
                net = self.net_of.get((inst, inputs[0]))
            elif gates and master.startswith("ICG"):
                net = self.net_of.get((inst, "CLK"))
            else:
                return None, "%s (%s) drives %s" % (files.plain(inst), master, files.plain(net))
        return None, "no port within 100 cells"


# SETTINGS AND GRID
def spare_settings(settings):
    for key in ("SPARE_PITCH_X", "SPARE_PITCH_Y", "SPARE_ROW_Y", "SPARE_CELLS", "SPARE_REACH"):
        if key not in settings:
            raise files.CheckError("no setting %s" % key)
    masters = {}
    for item in settings["SPARE_CELLS"].split():
        if item.count(":") != 1:
            raise files.CheckError("SPARE_CELLS entry %s is not master:role" % item)
        master, role = item.split(":")
        masters[role] = master
    pitch = (float(settings["SPARE_PITCH_X"]), float(settings["SPARE_PITCH_Y"]), float(settings["SPARE_ROW_Y"]))
    return pitch, float(settings["SPARE_REACH"]), masters


def used_pins(settings):
    """SPARE_USED as {instance: {pin: net}}, with names as the DEF has them less their escapes."""
    used = {}
    for word in settings.get("SPARE_USED", "").split():
        match = USED.match(word)
        if not match:
            raise files.CheckError("SPARE_USED entry %s is not INSTANCE/PIN:NET" % word)
        inst, pin, net = match.groups()
        if pin in used.setdefault(inst, {}):
            raise files.CheckError("SPARE_USED lists %s/%s twice" % (inst, pin))
        used[inst][pin] = net
    return used


class Grid:
    """Regular grid in database units as the inserter lays it out: columns centred on the core, one row
    through SPARE_ROW_Y and the others repeating from it to the core's edges."""

    def __init__(self, design, pitch_um, columns_um=None):
        self.units = int(design.units)
        x1, y1, x2, y2, height = files.core_box(design)
        self.core = [self.dbu(value) for value in (x1, y1, x2, y2)]
        self.row_height = self.dbu(height)
        self.pitch_x = self.dbu(pitch_um[0])
        self.pitch_y = self.dbu(pitch_um[1])
        anchor = self.dbu(pitch_um[2])
        width = self.core[2] - self.core[0]
        self.columns = width // self.pitch_x
        self.x0 = self.core[0] + (width - (self.columns - 1) * self.pitch_x) // 2
        self.column_x = [self.x0 + column * self.pitch_x for column in range(self.columns)]
        if columns_um:
            self.column_x = [self.dbu(value) for value in columns_um]
            self.columns = len(self.column_x)
        self.y0 = anchor - (anchor - self.core[1]) // self.pitch_y * self.pitch_y
        self.rows = (self.core[3] - self.y0) // self.pitch_y + 1
        self.segments = {}
        for _, _, x, y, _, count, step in design.rows:
            start = self.dbu(x)
            self.segments.setdefault(self.dbu(y), []).append((start, start + count * self.dbu(step)))

    def dbu(self, microns):
        return int(round(microns * self.units))

    def point(self, column, row):
        return self.column_x[column], self.y0 + row * self.pitch_y


def keep_outs(design, macros, halo):
    """Macros with their halos and every placement blockage, in database units."""
    units = design.units
    boxes = []
    for component in design.components.values():
        if macros[component.master].cls.startswith("BLOCK"):
            x1, y1, x2, y2 = files.component_box(component, macros)
            margin = component.halo or (halo, halo, halo, halo)
            boxes.append((x1 - margin[0], y1 - margin[1], x2 + margin[2], y2 + margin[3]))
    for kind_name, _, _, x1, y1, x2, y2 in design.blockages:
        if kind_name == "PLACEMENT":
            boxes.append((x1, y1, x2, y2))
    return [tuple(int(round(value * units)) for value in box) for box in boxes]


def on_rows(grid, blocked, x, y):
    row = grid.core[1] + (y - grid.core[1]) // grid.row_height * grid.row_height
    if not any(start <= x < end for start, end in grid.segments.get(row, [])):
        return False
    return not any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in blocked)


# COVERAGE
def farthest(points, y, start, end):
    """Largest Manhattan distance from the line from (start, y) to (end, y) to the nearest of points, and its x."""
    # Sweeping the spares both ways leaves the true distance at each spare's x, so the largest distance
    # lies at an end of the line or where the slopes of two neighbouring spares meet.
    points = sorted(points)
    xs = [x for x, _ in points]
    values = [abs(y - py) for _, py in points]
    for index in range(1, len(xs)):
        values[index] = min(values[index], values[index - 1] + xs[index] - xs[index - 1])
    for index in range(len(xs) - 2, -1, -1):
        values[index] = min(values[index], values[index + 1] + xs[index + 1] - xs[index])

    def distance(x):
        index = bisect.bisect_right(xs, x)
        if index == 0:
            return values[0] + xs[0] - x
        if index == len(xs):
            return values[-1] + x - xs[-1]
        return min(values[index - 1] + x - xs[index - 1], values[index] + xs[index] - x)

    candidates = [start, end]
    for index in range(len(xs) - 1):
        peak = (xs[index] + xs[index + 1] + values[index + 1] - values[index]) / 2.0
        if start <= peak <= end:
            candidates.append(peak)
    return max((distance(x), x) for x in candidates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    settings = files.read_settings(args.settings)
    pitch_um, reach_um, role_masters = spare_settings(settings)
    used = used_pins(settings)
    macros = files.read_lef(files.library_paths(settings))
    design = files.read_def(args.def_file)
    missing = sorted({c.master for c in design.components.values() if c.master not in macros})
    if missing:
        raise files.CheckError("no LEF for %s" % ", ".join(missing[:5]))
    report = files.Report("spare check of %s" % os.path.basename(args.def_file))
    netlist = Netlist(design, macros)

    # CLUSTERS
    clusters = {}
    strays = []
    for name, component in design.components.items():
        plain = files.plain(name)
        if not plain.startswith("spare_"):
            continue
        match = NAME.match(plain)
        if not match or match.group(3) not in ROLES:
            strays.append(plain)
            continue
        key = (int(match.group(1)), int(match.group(2)))
        clusters.setdefault(key, {})[match.group(3)] = component
    spares = [(key, role, component) for key, members in sorted(clusters.items()) for role, component in members.items()]
    report.check(sorted(role_masters) == sorted(ROLES),
                 "clusters: SPARE_CELLS gives the %d roles (%s)" % (len(ROLES), " ".join(sorted(role_masters))))
    incomplete = ["spare_%02d_%02d lacks %s" % (key + (" ".join(role for role in ROLES if role not in members),))
                  for key, members in sorted(clusters.items()) if len(members) != len(ROLES)]
    report.check(clusters and not incomplete, "clusters: %d clusters, each with the %d roles (%d not%s)"
                 % (len(clusters), len(ROLES), len(incomplete), first(incomplete)))
    wrong_master = ["%s is %s" % (files.plain(c.name), c.master) for _, role, c in spares
                    if c.master != role_masters.get(role)]
    report.check(not wrong_master, "clusters: every spare on the master that SPARE_CELLS gives its role (%d not%s)"
                 % (len(wrong_master), first(wrong_master)))
    loose = ["%s %s" % (files.plain(c.name), c.status) for _, _, c in spares if c.status != "FIXED"]
    report.check(not loose, "clusters: every spare cell fixed (%d not%s)" % (len(loose), first(loose)))
    report.check(not strays, "clusters: no instance named spare_* outside the scheme (%d%s)" % (len(strays), first(strays)))
    by_type = {}
    for _, role, _ in spares:
        by_type[kind(role)] = by_type.get(kind(role), 0) + 1
    per_type = {kind(role): sum(1 for other in ROLES if kind(other) == kind(role)) * len(clusters) for role in ROLES}
    report.check(all(by_type.get(name, 0) == count for name, count in per_type.items()),
                 "clusters: %d spare cells by type: %s" % (len(spares), ", ".join(
                     "%s %d" % (name, by_type.get(name, 0)) for name in per_type)))
    by_name = {files.plain(c.name): (key, role, c) for key, role, c in spares}
    taken = {name for name in used if name in by_name}

    # GRID
    grid = Grid(design, pitch_um, [float(value) for value in settings.get("SPARE_COLUMNS_X", "").split()])
    reach = grid.dbu(reach_um)
    blocked = keep_outs(design, macros, float(settings.get("MACRO_HALO", "0")))
    report.check(max(pitch_um[:2]) <= PITCH_LIMIT_UM, "grid: pitch %.2f x %.2f um, at most %.0f"
                 % (pitch_um[0], pitch_um[1], PITCH_LIMIT_UM))
    off_grid = ["spare_%02d_%02d" % key for key in sorted(clusters)
                if not (0 <= key[0] < grid.columns and 0 <= key[1] < grid.rows)]
    report.check(not off_grid, "grid: every cluster on a point of the %d x %d grid from (%.3f, %.3f) um (%d not%s)"
                 % (grid.columns, grid.rows, grid.x0 / grid.units, grid.y0 / grid.units, len(off_grid), first(off_grid)))
    far = []
    largest = 0
    for key, role, component in spares:
        gx, gy = grid.point(*key)
        x1, y1, x2, y2 = (grid.dbu(value) for value in files.component_box(component, macros))
        offset = max(gx - x1, x2 - gx, gy - y1, y2 - gy)
        largest = max(largest, offset)
        if offset > reach:
            far.append("%s %.3f um" % (files.plain(component.name), offset / grid.units))
    report.check(not far, "grid: every spare cell within %.2f um of its grid point in x and y, largest %.3f um (%d beyond%s)"
                 % (reach_um, largest / grid.units, len(far), first(far)))
    wanted = [(column, row) for column in range(grid.columns) for row in range(grid.rows)
              if on_rows(grid, blocked, *grid.point(column, row))]
    absent = ["spare_%02d_%02d" % key for key in wanted if key not in clusters]
    report.check(not absent, "grid: every grid point on the rows has its cluster, %d of %d points (%d missing%s)"
                 % (len(wanted), grid.columns * grid.rows, len(absent), first(absent)))

    # COVERAGE
    limit = settings.get("SPARE_MAX_DISTANCE")
    units = design.units
    height = grid.row_height / units
    places = {}
    for _, role, component in spares:
        if files.plain(component.name) in taken:
            continue
        x1, y1, x2, y2 = files.component_box(component, macros)
        places.setdefault(kind(role), []).append(((x1 + x2) / 2, (y1 + y2) / 2))
    site = min(row[6] for row in design.rows)
    figures = {}
    for name in per_type:
        points = places.get(name)
        if not points:
            figures[name] = None
            continue
        worst = (0.0, 0.0, 0.0)
        for row_y, spans in grid.segments.items():
            y = row_y / units + height / 2
            for start, end in spans:
                distance, x = farthest(points, y, start / units + site / 2, end / units - site / 2)
                worst = max(worst, (distance, x, y))
        figures[name] = worst
    for name in per_type:
        worst = figures[name]
        unused = ", from the %d unused of %d" % (len(places.get(name, [])), by_type.get(name, 0)) if used else ""
        if worst is None:
            report.check(False, "coverage: no %s spare in the layout%s" % (name, unused))
        elif limit is None:
            report.check(False, "coverage: %s within %.2f um of every site, farthest at (%.2f, %.2f) um, "
                         "no setting SPARE_MAX_DISTANCE%s" % ((name,) + worst + (unused,)))
        else:
            report.check(worst[0] <= float(limit), "coverage: %s within %.2f um of every site, at most %s, farthest at "
                         "(%.2f, %.2f) um%s" % (name, worst[0], limit, worst[1], worst[2], unused))

    # SHARE
    spare_area = sum(macros[c.master].width * macros[c.master].height for _, _, c in spares)
    spare_names = {files.plain(c.name) for _, _, c in spares} | set(strays)
    other_area = sum(macros[c.master].width * macros[c.master].height for c in design.components.values()
                     if macros[c.master].cls.startswith("CORE") and macros[c.master].cls not in ("CORE WELLTAP", "CORE SPACER")
                     and files.plain(c.name) not in spare_names)
    share = 100.0 * spare_area / other_area if other_area else 0.0
    report.check(SHARE_RANGE[0] <= share <= SHARE_RANGE[1], "share: %.1f um2 of spares over %.1f um2 of other cells, "
                 "%.2f%% (%.2f%% to %.2f%%)" % (spare_area, other_area, share, SHARE_RANGE[0], SHARE_RANGE[1]))

    # TIES AND OUTPUTS
    untied = []
    foreign = []
    loaded = []
    tie_nets = {}
    for key, members in sorted(clusters.items()):
        names = {component.name for component in members.values()}
        tie = members.get("tie")
        tie_name = tie.name if tie else None
        tie_net = None
        if tie is None:
            foreign.append("spare_%02d_%02d has no tie cell" % key)
        else:
            outputs = [pin for pin, way in macros[tie.master].pins.items() if way == "OUTPUT"]
            nets = [netlist.net_of.get((tie.name, pin)) for pin in outputs]
            if len(nets) != 1 or nets[0] is None:
                foreign.append("%s output on no net" % files.plain(tie.name))
            else:
                tie_net = nets[0]
        tie_nets[key] = tie_net
        for inst, pin in design.nets.get(tie_net, []) if tie_net else []:
            if inst == "PIN" or inst not in names:
                foreign.append("%s carries %s %s" % (tie_net, files.plain(inst), pin))
            elif netlist.direction(inst, pin) == "OUTPUT" and inst != tie_name:
                foreign.append("%s carries output %s %s" % (tie_net, files.plain(inst), pin))
        for role, component in members.items():
            if role == "tie" or files.plain(component.name) in taken:
                continue
            for pin, way in macros[component.master].pins.items():
                if way == "INPUT" and not (role == "dff" and pin == "CLK"):
                    net = netlist.net_of.get((component.name, pin))
                    if tie_net is None or net != tie_net:
                        untied.append("%s %s on %s" % (files.plain(component.name), pin, files.plain(net or "no net")))
                elif way == "OUTPUT":
                    net = netlist.net_of.get((component.name, pin))
                    if net is not None and netlist.others(net, component.name, pin):
                        loaded.append("%s %s on %s" % (files.plain(component.name), pin, files.plain(net)))
    aside = ", the %d used spares aside" % len(taken) if used else ""
    report.check(not untied, "ties: every spare input but the flip-flop clock on its cluster's tie net%s (%d not%s)"
                 % (aside, len(untied), first(untied)))
    report.check(not foreign, "ties: every tie net carries its tie output and the cluster's inputs alone (%d faults%s)"
                 % (len(foreign), first(foreign)))
    report.check(not loaded, "ties: every spare output open%s (%d on a net with other pins%s)"
                 % (aside, len(loaded), first(loaded)))

    # USED SPARES
    if used:
        known_nets = {files.plain(net) for net in design.nets}
        absent = ["%s is no spare cell of the layout" % name for name in sorted(used) if name not in by_name]
        absent += ["%s is a tie cell" % name for name in sorted(taken) if by_name[name][1] == "tie"]
        places_used = {}
        for name in sorted(taken):
            key, role, _ = by_name[name]
            places_used.setdefault(kind(role), []).append("%02d_%02d" % key)
        listing = "; ".join("%s %s" % (name, ", ".join(
            place if places_used[name].count(place) == 1 else "%s (%d)" % (place, places_used[name].count(place))
            for place in sorted(set(places_used[name])))) for name in sorted(places_used))
        report.check(not absent, "used: %d spares in SPARE_USED, by type and cluster: %s (%d faults%s)"
                     % (len(used), listing or "none", len(absent), first(absent)))
        misplaced = []
        unlisted = []
        tied = []
        for name in sorted(taken):
            key, role, component = by_name[name]
            pins = macros[component.master].pins
            for pin, net in sorted(used[name].items()):
                actual = netlist.net_of.get((component.name, pin))
                if pins.get(pin) not in SIGNAL:
                    misplaced.append("%s has no signal pin %s" % (name, pin))
                elif role == "dff" and pin == "CLK":
                    misplaced.append("%s/CLK is listed, though the clock stays on its tree" % name)
                elif net not in known_nets:
                    misplaced.append("%s/%s: no net %s in the layout" % (name, pin, net))
                elif actual is None or files.plain(actual) != net:
                    misplaced.append("%s/%s on %s, not %s" % (name, pin, files.plain(actual or "no net"), net))
            for pin, way in sorted(pins.items()):
                if way not in SIGNAL or (role == "dff" and pin == "CLK"):
                    continue
                if pin not in used[name]:
                    unlisted.append("%s/%s" % (name, pin))
                net = netlist.net_of.get((component.name, pin))
                if net is not None and net == tie_nets.get(key):
                    tied.append("%s/%s on %s" % (name, pin, files.plain(net)))
        listed = sum(len(used[name]) for name in taken)
        report.check(not misplaced, "used: every listed pin on its listed net, %d pins (%d not%s)"
                     % (listed, len(misplaced), first(misplaced)))
        report.check(not unlisted, "used: every signal pin of a used spare listed, the flip-flop clock aside (%d not%s)"
                     % (len(unlisted), first(unlisted)))
        report.check(not tied, "used: no pin of a used spare on its cluster's tie net (%d on it%s)"
                     % (len(tied), first(tied)))

    # SPARE FLIP-FLOPS
    flops = [(key, c) for key, role, c in spares if role == "dff"]
    registers = [c for c in design.components.values() if c.master.startswith(REGISTERS)
                 and macros[c.master].cls.startswith("CORE") and files.plain(c.name) not in spare_names]
    wrong_cell = ["%s is %s" % (files.plain(c.name), c.master) for _, c in flops if c.master != FLOP_MASTER]
    report.check(flops and not wrong_cell, "flip-flops: %d spares on %s (%d not%s)"
                 % (len(flops), FLOP_MASTER, len(wrong_cell), first(wrong_cell)))
    in_chain = []
    driving = []
    for key, component in flops:
        if files.plain(component.name) in taken:
            continue
        for pin in FLOP_TIED:
            net = netlist.net_of.get((component.name, pin))
            if tie_nets.get(key) is None or net != tie_nets[key]:
                in_chain.append("%s %s on %s" % (files.plain(component.name), pin, files.plain(net or "no net")))
        net = netlist.net_of.get((component.name, "QN"))
        if net is not None and netlist.others(net, component.name, "QN"):
            driving.append("%s QN on %s" % (files.plain(component.name), files.plain(net)))
    flops_aside = ""
    if used:
        flops_aside = ", the %d used aside" % sum(1 for _, c in flops if files.plain(c.name) in taken)
    report.check(not in_chain, "flip-flops: D, SI and SE on the tie net, out of the scan chains%s (%d not%s)"
                 % (flops_aside, len(in_chain), first(in_chain)))
    report.check(not driving, "flip-flops: QN open%s (%d not%s)" % (flops_aside, len(driving), first(driving)))
    untraced = []
    counts = {}
    on_clock = {}
    for key, component in flops:
        port, problem = netlist.clock_source(component.name, "CLK", gates=False)
        if port not in CLOCK_PORTS:
            untraced.append("%s: %s" % (files.plain(component.name), problem or "reaches port %s" % port))
            continue
        counts[port] = counts.get(port, 0) + 1
        on_clock[component.name] = port

    # The SPARE_FAB_FLOPS spares nearest the middle of the clk_fab registers (the median of their x and of
    # their y) are on clk_fab, beside the register block, and every other spare is on clk_core.
    fab_count = int(settings.get("SPARE_FAB_FLOPS", "1"))
    fab = []
    for register in registers:
        domain, problem = netlist.clock_source(register.name, "CLK", gates=True)
        if domain is None:
            untraced.append("%s: %s" % (files.plain(register.name), problem))
        elif domain == "clk_fab":
            fab.append(register)
    mismatched = []
    if not fab or not flops:
        mismatched.append("no clk_fab register or no spare flip-flop in the layout")
    else:
        middle_x = sorted(c.x for c in fab)[len(fab) // 2]
        middle_y = sorted(c.y for c in fab)[len(fab) // 2]
        ranked = sorted(flops, key=lambda item: abs(item[1].x - middle_x) + abs(item[1].y - middle_y))
        chosen = [component for _, component in ranked[:fab_count]]
        for key, component in flops:
            want = "clk_fab" if any(component is other for other in chosen) else "clk_core"
            if on_clock.get(component.name, want) != want:
                mismatched.append("%s on %s, not %s" % (files.plain(component.name), on_clock[component.name], want))
        for beside in chosen:
            distance = abs(beside.x - middle_x) + abs(beside.y - middle_y)
            if distance > 2 * max(pitch_um[:2]):
                mismatched.append("%s lies %.1f um from the middle of the clk_fab registers" % (files.plain(beside.name), distance))
    report.check(flops and not untraced, "flip-flops: every clock traced through tree buffers and inverters alone to "
                 "a clock port, %s (%d not%s)" % (", ".join("%s %d" % (port, counts.get(port, 0)) for port in CLOCK_PORTS),
                                                  len(untraced), first(untraced)))
    nearest = "the spare nearest" if fab_count == 1 else "the %d spares nearest" % fab_count
    report.check(flops and not mismatched, "flip-flops: %s the middle of the clk_fab registers on clk_fab, "
                 "every other on clk_core (%d faults%s)" % (nearest, len(mismatched), first(mismatched)))
    return report.finish()


if __name__ == "__main__":
    sys.exit(files.run(main))
