#!/usr/bin/env python3
import argparse
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_groups as groups_report  # noqa: E402
from power_groups import Failure, fail, mw, table  # noqa: E402

ESCAPE = re.compile(r"\\(.)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POWER_PINS = {"VDD", "VSS"}
CLOCK_PINS = {"CLK", "clk"}
GATE_PINS = ("CLK", "GCLK")
BUFFER_PINS = ("A", "Y")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PERCENTILE = 90


def unescape(name):
    return ESCAPE.sub(r"\1", name)


def numbers(tokens, where):
    try:
        return [float(token) for token in tokens]
    except ValueError:
        fail(f"{where}: {' '.join(tokens)!r} are not numbers")


# LEF
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.directions = {}


def read_lefs(paths):
    cells, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        with open(path, encoding="utf-8") as handle:
            read_lef(path, handle, cells, sites)
    if not cells:
        fail("the LEF files hold no cell")
    return cells, sites


def read_lef(path, handle, cells, sites):
    cell = site = pin = None
    boxes = []
    properties = False
    for line_number, line in enumerate(handle, 1):
        tokens = line.replace(";", " ").split()
        if not tokens or tokens[0].startswith("#"):
            continue
        where = f"{path} line {line_number}"
        word = tokens[0]
        if properties or word == "PROPERTYDEFINITIONS":
            properties = tokens != ["END", "PROPERTYDEFINITIONS"]
            continue
        if site is not None:
            if word == "SIZE":
                if len(tokens) != 4 or tokens[2] != "BY":
                    fail(f"{where}: cannot parse the size of site {site}")
                sites[site] = tuple(numbers([tokens[1], tokens[3]], where))
            elif word == "END" and tokens[1:] == [site]:
                site = None
            continue
        if cell is None:
            if word == "MACRO":
                cell = Cell(tokens[1])
            elif word == "SITE" and len(tokens) == 2:
                site = tokens[1]
            continue
        if pin == "OBS":
            if word == "END" and len(tokens) == 1:
                pin = None
            continue
        if pin is not None:
            if word == "DIRECTION":
                cell.directions[pin] = tokens[1]
            elif word in ("RECT", "POLYGON"):
                values = tokens[3:] if tokens[1] == "MASK" else tokens[1:]
                if len(values) < 4 or len(values) % 2 or word == "RECT" and len(values) != 4:
                    fail(f"{where}: cannot parse a shape of {cell.name}/{pin}")
                values = numbers(values, where)
                xs, ys = values[0::2], values[1::2]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
            elif word == "END" and tokens[1:] == [pin]:
                if boxes:
                    cell.pins[pin] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                      (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
                elif pin not in POWER_PINS:
                    fail(f"{where}: pin {cell.name}/{pin} has no shape")
                pin = None
            continue
        if word == "CLASS":
            cell.kind = tokens[1]
        elif word == "SIZE":
            if len(tokens) != 4 or tokens[2] != "BY":
                fail(f"{where}: cannot parse the size of {cell.name}")
            cell.size = tuple(numbers([tokens[1], tokens[3]], where))
        elif word == "ORIGIN":
            cell.origin = tuple(numbers(tokens[1:3], where))
        elif word == "PIN":
            pin = tokens[1]
            boxes = []
        elif word == "OBS":
            pin = "OBS"
            boxes = []
        elif word == "END" and tokens[1:] == [cell.name]:
            if cell.size is None:
                fail(f"{where}: {cell.name} has no size")
            cells[cell.name] = cell
            cell = None
    if cell is not None or pin is not None:
        fail(f"{path}: ends inside a macro")


def place(point, width, height, orient):
    x, y = point
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return height - y, width - x
    return y, x


# DEF
class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.halos = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = {}


def section(text, keyword, path):
    start = re.search(rf"^{keyword} \d+ ;", text, re.M)
    end = text.find(f"\nEND {keyword}", start.end()) if start else -1
    if not start or end < 0:
        fail(f"{path} has no {keyword} section")
    return text[start.end():end], text.count("\n", 0, start.end()) + 1


def statements(body, first_line, path, keyword):
    line = first_line
    for chunk in body.split(";"):
        indent = len(chunk) - len(chunk.lstrip())
        where = f"{path} line {line + chunk.count(chr(10), 0, indent)}"
        line += chunk.count("\n")
        text = chunk.strip()
        if not text:
            continue
        if not text.startswith("- "):
            fail(f"{where}: cannot parse a {keyword} statement ({text[:60]!r})")
        yield where, text


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    layout = Layout()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    layout.units = float(match.group(1))
    scale = 1.0 / layout.units

    for line_number, line in enumerate(text[:text.find("\nCOMPONENTS")].splitlines(), 1):
        if line.startswith("ROW "):
            tokens = line.split()
            if len(tokens) != 14 or tokens[13] != ";" or tokens[6] != "DO" or tokens[8] != "BY" or tokens[10] != "STEP":
                fail(f"{path} line {line_number}: cannot parse the row")
            x, y, count_x, count_y, step_x, step_y = (float(tokens[index]) for index in (3, 4, 7, 9, 11, 12))
            if count_y != 1:
                fail(f"{path} line {line_number}: a row of more than one site high is not expected")
            layout.rows.append((tokens[2], x * scale, y * scale, count_x * step_x * scale))

    body, first = section(text, "COMPONENTS", path)
    for where, statement in statements(body, first, path, "component"):
        try:
            read_component(layout, statement, where, scale)
        except (ValueError, IndexError):
            fail(f"{where}: cannot parse the component ({statement[:60]!r})")

    body, first = section(text, "PINS", path)
    for where, statement in statements(body, first, path, "pin"):
        try:
            read_port(layout, statement, where, scale)
        except (ValueError, IndexError):
            fail(f"{where}: cannot parse the pin ({statement[:60]!r})")

    body, first = section(text, "NETS", path)
    for where, statement in statements(body, first, path, "net"):
        head, plus, rest = statement.partition("+")
        tokens = head.split()
        if len(tokens) < 2:
            fail(f"{where}: cannot parse the net ({statement[:60]!r})")
        name = unescape(tokens[1])
        connections = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(head)]
        if len(head.split("(")) - 1 != len(connections):
            fail(f"{where}: cannot parse the connections of net {name}")
        if name in layout.nets:
            fail(f"{where}: net {name} appears twice")
        layout.nets[name] = (connections, plus + rest, where)
        for instance, pin in connections:
            layout.pin_nets[(instance, pin)] = name
    return layout


def read_component(layout, statement, where, scale):
    tokens = statement.split()
    if len(tokens) < 3:
        fail(f"{where}: cannot parse the component")
    name, cell = unescape(tokens[1]), tokens[2]
    place_at = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
                fail(f"{where}: cannot parse the placement of {name}")
            x, y = numbers(tokens[index + 2:index + 4], where)
            place_at = (x * scale, y * scale, tokens[index + 5])
        elif token == "HALO":
            values = tokens[index + 1:index + 5]
            if values and values[0] == "SOFT":
                values = tokens[index + 2:index + 6]
            layout.halos[name] = tuple(value * scale for value in numbers(values, where))
    layout.components[name] = (cell, place_at)


def read_port(layout, statement, where, scale):
    tokens = statement.split()
    name = unescape(tokens[1])
    net = unescape(tokens[tokens.index("NET") + 1]) if "NET" in tokens else None
    layout.ports[name] = (net, None, None)
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            x, y = numbers(tokens[index + 2:index + 4], where)
            layout.ports[name] = (net, x * scale, y * scale)


# ROUTED WIRE
WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1}


def wire_length(net, layout):
    _, rest, where = layout.nets[net]
    try:
        return routed_length(net, rest, where) / layout.units
    except (ValueError, IndexError):
        fail(f"{where}: cannot parse the wiring of net {net}")


def routed_length(net, rest, where):
    tokens = rest.replace("(", " ( ").replace(")", " ) ").split()
    total = 0.0
    index = 0
    wiring = False
    routed = False
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            wiring = keyword in WIRING_STARTS
            routed |= wiring
            index += 2
            if wiring:
                index += 1
                previous = None
            continue
        if not wiring:
            index += 1
            continue
        if token == "NEW":
            index += 2
            previous = None
        elif token in PATH_OPTIONS:
            index += 1 + PATH_OPTIONS[token]
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"{where}: cannot parse a point of net {net}")
            if previous is None and "*" in values[:2]:
                fail(f"{where}: net {net} repeats a coordinate with no point before it")
            x = previous[0] if values[0] == "*" else float(values[0])
            y = previous[1] if values[1] == "*" else float(values[1])
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            previous = (float(values[0]), float(values[1]))
            index = close + 1
        elif re.match(r"^[A-Za-z_][\w\-\[\]\.]*$", token):
            index += 1
        else:
            fail(f"{where}: cannot parse the wiring of net {net} at {token!r}")
    if not routed:
        fail(f"{where}: net {net} has no routed wiring")
    return total


# CLOCK NETWORK
class Node:
    def __init__(self, name, cell, level, gated, role):
        self.name = name
        self.cell = cell
        self.level = level
        self.gated = gated
        self.role = role


def is_buffer(cell):
    signal = {pin: direction for pin, direction in cell.directions.items() if pin not in POWER_PINS}
    return signal == {"A": "INPUT", "Y": "OUTPUT"}


def pin_position(layout, cells, instance, pin):
    if instance == "PIN":
        _, x, y = layout.ports.get(pin, (None, None, None))
        if x is None:
            fail(f"port {pin} is not placed")
        return x, y
    cell_name, placed = layout.components[instance]
    if placed is None:
        fail(f"{instance} is not placed")
    cell = cells[cell_name]
    if pin not in cell.pins:
        fail(f"{cell_name} has no pin {pin} in the LEF")
    x, y = cell.pins[pin]
    x, y = place((x + cell.origin[0], y + cell.origin[1]), cell.size[0], cell.size[1], placed[2])
    return placed[0] + x, placed[1] + y


def trace(layout, cells, clock):
    root = layout.ports.get(clock, (None,))[0]
    if root is None or root not in layout.nets:
        fail(f"the DEF has no net on port {clock}")
    nets = {root: (0, False, None)}
    drivers = []
    sinks = defaultdict(list)
    queue = [root]
    while queue:
        net = queue.pop(0)
        level, gated, _ = nets[net]
        connections, _, where = layout.nets[net]
        driven = 0
        for instance, pin in connections:
            if instance == "PIN":
                if pin != clock or net != root:
                    fail(f"{where}: clock net {net} reaches port {pin}")
                continue
            if instance not in layout.components:
                fail(f"{where}: {instance} on clock net {net} is not a component")
            cell_name = layout.components[instance][0]
            if cell_name not in cells:
                fail(f"{where}: cell {cell_name} of {instance} is in no LEF")
            cell = cells[cell_name]
            direction = cell.directions.get(pin)
            if direction == "OUTPUT":
                driven += 1
                continue
            if direction != "INPUT":
                fail(f"{where}: pin {cell_name}/{pin} of {instance} has direction {direction}")
            if is_buffer(cell) and pin == BUFFER_PINS[0]:
                output, role, below = BUFFER_PINS[1], "buffer", gated
            elif cell_name.startswith("ICG") and pin == GATE_PINS[0]:
                output, role, below = GATE_PINS[1], "gate", True
            else:
                kind = "macro" if cell.kind and cell.kind.startswith("BLOCK") else (
                    "flop" if pin in CLOCK_PINS else "other")
                sinks[net].append((instance, pin, kind))
                continue
            out = layout.pin_nets.get((instance, output))
            if out is None:
                fail(f"{instance} ({cell_name}) drives no net from {output}")
            if out in nets:
                fail(f"clock net {out} is reached twice, so the network is no tree")
            nets[out] = (level + 1, below, instance)
            drivers.append(Node(instance, cell_name, level + 1, gated, role))
            queue.append(out)
        if net != root and driven != 1:
            fail(f"{where}: clock net {net} has {driven} drivers")
    return root, nets, drivers, sinks


# FIGURES OF ONE LAYOUT
def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return 0.0
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def overlap(box, row, height):
    _, x, y, width = row
    dx = min(box[2], x + width) - max(box[0], x)
    dy = min(box[3], y + height) - max(box[1], y)
    return dx * dy if dx > 0 and dy > 0 else 0.0


def measure(label, def_path, power_path, spef_path, cells, sites, clock):
    layout = read_def(def_path)
    if not os.path.isfile(power_path):
        fail(f"no power table {power_path}")
    with open(power_path, encoding="utf-8") as handle:
        rows = groups_report.parse_table(power_path, handle)
    root, nets, drivers, sinks = trace(layout, cells, clock)

    # POWER OF THE TREE CELLS
    for node in drivers:
        row = rows.get(node.name)
        if row is None:
            fail(f"{node.name} of the {clock} tree is not in the power table {power_path}")
        if row[0] != node.cell:
            fail(f"{node.name} is {node.cell} in the DEF and {row[0]} in the power table")

    # LEVELS
    levels = defaultdict(lambda: {"buffers": 0, "gated": 0, "gates": 0, "flops": 0, "macros": 0, "other": 0,
                                  "nets": 0, "wire": 0.0, "power": 0.0})
    lengths = {}
    for net, (level, _, _) in nets.items():
        lengths[net] = wire_length(net, layout)
        entry = levels[level]
        entry["nets"] += 1
        entry["wire"] += lengths[net]
        for _, _, kind in sinks.get(net, ()):
            entry[{"flop": "flops", "macro": "macros"}.get(kind, "other")] += 1
    for node in drivers:
        entry = levels[node.level]
        if node.role == "gate":
            entry["gates"] += 1
        else:
            entry["buffers"] += 1
            entry["gated"] += node.gated
        row = rows[node.name]
        entry["power"] += (row[1] + row[2]) * 1e3

    # LEAVES
    leaves = [net for net in nets if sinks.get(net)]
    mixed = [net for net in leaves if len(sinks[net]) != len(layout.nets[net][0]) - 1]
    per_leaf = [len(sinks[net]) for net in leaves]
    spans = []
    for net in leaves:
        points = [pin_position(layout, cells, instance, pin) for instance, pin in layout.nets[net][0]]
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        spans.append(max(xs) - min(xs) + max(ys) - min(ys))
    leaf_wire = sum(lengths[net] for net in leaves)
    leaf_sinks = sum(per_leaf)
    free_leaves = [net for net in leaves if not nets[net][1]]

    # SINK DENSITY
    site_heights = {height for _, height in sites.values()}
    if len(site_heights) != 1:
        fail(f"the LEF sites have {len(site_heights)} heights, expected one")
    row_height = site_heights.pop()
    row_area = sum(row[3] * row_height for row in layout.rows)
    blocked = 0.0
    for name, (cell_name, placed) in layout.components.items():
        cell = cells.get(cell_name)
        if cell is None:
            fail(f"cell {cell_name} of {name} is in no LEF")
        if not (cell.kind and cell.kind.startswith("BLOCK")):
            continue
        if placed is None:
            fail(f"macro {name} is not placed")
        width, height = cell.size if placed[2] in ("N", "S", "FN", "FS") else cell.size[::-1]
        left, bottom, right, top = layout.halos.get(name, (0.0, 0.0, 0.0, 0.0))
        box = (placed[0] - left, placed[1] - bottom, placed[0] + width + right, placed[1] + height + top)
        blocked += sum(overlap(box, row, row_height) for row in layout.rows)
    flops = sum(entry["flops"] for entry in levels.values())
    free_area = row_area - blocked

    # WIRE CAPACITANCE OF THE LEAVES
    leaf_cap = None
    if spef_path:
        caps = read_spef_caps(spef_path, set(leaves))
        missing = [net for net in leaves if net not in caps]
        if missing:
            fail(f"{len(missing)} leaf nets are not in {spef_path}, for example {', '.join(missing[:3])}")
        leaf_cap = sum(caps[net] for net in leaves)

    return {
        "label": label, "def": def_path, "power": power_path, "spef": spef_path, "root": root,
        "levels": dict(sorted(levels.items())), "drivers": drivers, "leaves": len(leaves), "mixed": len(mixed),
        "free_leaves": len(free_leaves), "per_leaf": per_leaf, "spans": spans, "leaf_wire": leaf_wire,
        "leaf_sinks": leaf_sinks, "leaf_cap": leaf_cap, "row_area": row_area, "blocked": blocked,
        "free_area": free_area, "flops": flops,
        "sink_cells": Counter(layout.components[instance][0] for net in leaves for instance, _, kind in sinks[net]
                              if kind == "flop"),
    }


def read_spef_caps(path, wanted):
    if not os.path.isfile(path):
        fail(f"no SPEF {path}")
    names = {}
    caps = {}
    unit = None
    mapping = False
    with open(path, encoding="utf-8") as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"FF": 1.0, "PF": 1e3}.get(scale.upper(), float("nan"))
                if math.isnan(unit):
                    fail(f"{path} line {line_number}: unknown capacitance unit {scale}")
            elif line.startswith("*NAME_MAP"):
                mapping = True
            elif mapping and line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                key, name = line.split(None, 1)
                if key[1:].isdigit():
                    names[key] = unescape(name.strip())
                else:
                    mapping = False
            elif line.startswith("*D_NET"):
                mapping = False
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path} line {line_number}: cannot parse {line.strip()!r}")
                name = names.get(fields[1], unescape(fields[1]))
                if name in wanted:
                    if unit is None:
                        fail(f"{path}: no *C_UNIT before the first net")
                    caps[name] = float(fields[2]) * unit
    return caps


# LIBERTY
def liberty_cell(paths, name):
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        start = text.find(f"cell ({name})")
        if start < 0:
            continue
        depth = 0
        for index in range(text.index("{", start), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return path, text[start:index + 1]
        fail(f"{path}: cell {name} is not closed")
    fail(f"no Liberty file holds cell {name}")


def group_body(text, header, where):
    start = text.find(header)
    if start < 0:
        fail(f"{where} has no {header}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail(f"{where}: {header} is not closed")


def lookup_table(text, kind, where):
    body = group_body(text, f"{kind} (", where)

    def row(key):
        match = re.search(rf'{key}\s*\(\s*"([^"]*)"\s*\)', body)
        if not match:
            fail(f"{where}: {kind} has no {key}")
        return [float(value) for value in match.group(1).split(",")]

    index_1, index_2 = row("index_1"), row("index_2")
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values:
        fail(f"{where}: {kind} has no values")
    grid = [[float(value) for value in part.split(",")] for part in re.findall(r'"([^"]*)"', values.group(1))]
    if len(grid) != len(index_1) or any(len(line) != len(index_2) for line in grid):
        fail(f"{where}: {kind} is not a {len(index_1)} by {len(index_2)} table")
    return index_1, index_2, grid


def pin_capacitance(cell_text, pin, where):
    body = group_body(cell_text, f"pin ({pin})", where)
    match = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", body, re.M)
    if not match:
        fail(f"{where}: pin {pin} has no capacitance")
    return float(match.group(1))


def bracket(x, xs):
    for low in range(len(xs) - 1):
        if xs[low] <= x <= xs[low + 1]:
            return low
    fail(f"{x} lies outside the table index {xs[0]} to {xs[-1]}")


def interpolate(x, xs, ys):
    low = bracket(x, xs)
    share = (x - xs[low]) / (xs[low + 1] - xs[low])
    return ys[low] + share * (ys[low + 1] - ys[low])


def capacity(options, sink_cells):
    path, text = liberty_cell(options.liberty, options.buffer)
    where = f"{path} cell {options.buffer}"
    output = group_body(text, "pin (Y)", where)
    lines = []
    limits = []
    for kind in ("rise_transition", "fall_transition"):
        index_1, index_2, grid = lookup_table(output, kind, where)
        at_slew = [interpolate(options.input_slew, index_1, [line[column] for line in grid])
                   for column in range(len(index_2))]
        row = bracket(options.input_slew, index_1)
        low = bracket(options.slew, at_slew)
        load = interpolate(options.slew, at_slew, index_2)
        limits.append(load)
        lines.append((kind, index_1[row], index_1[row + 1], index_2[low], index_2[low + 1],
                      at_slew[low], at_slew[low + 1], load))
    limit = min(limits)
    pins = {}
    for cell_name in sink_cells:
        cell_path, cell_text = liberty_cell(options.liberty, cell_name)
        pins[cell_name] = pin_capacitance(cell_text, "CLK", f"{cell_path} cell {cell_name}")
    count = sum(sink_cells.values())
    pin_mean = sum(pins[name] * number for name, number in sink_cells.items()) / count if count else 0.0
    return {"lines": lines, "limit": limit, "pins": pins, "pin_mean": pin_mean, "path": path}


# REPORT
def level_table(figures):
    body = []
    total = Counter()
    for level, entry in figures["levels"].items():
        sinks = entry["flops"] + entry["macros"] + entry["other"]
        body.append([str(level), f"{entry['buffers']:,}", f"{entry['gated']:,}", f"{entry['gates']:,}", f"{sinks:,}",
                     f"{entry['flops']:,}", f"{entry['nets']:,}", f"{entry['wire']:,.1f}", mw(entry["power"])])
        for key in ("buffers", "gated", "gates", "nets", "flops"):
            total[key] += entry[key]
        total["sinks"] += sinks
        total["wire"] += entry["wire"]
        total["power"] += entry["power"]
    body.append(["all", f"{total['buffers']:,}", f"{total['gated']:,}", f"{total['gates']:,}", f"{total['sinks']:,}",
                 f"{total['flops']:,}", f"{total['nets']:,}", f"{total['wire']:,.1f}", mw(total["power"])])
    return table(["level", "buffers", "behind a gate", "clock gates", "sinks", "flops", "nets", "wire um", "mW"],
                 body, "rrrrrrrrr")


def write(options, results, capacity_figures):
    title = f"Clock tree of {options.clock} by level"
    sources = "; ".join(f"{item['def']} and {item['power']}" for item in results)
    lines = [f".. Written by analysis/power/tree_levels.py from {sources}.", "", title, "=" * len(title), ""]
    lines.append(
        f"Level 0 is the net of port {options.clock}, and a buffer or clock gate driven by a net of level n is at "
        "level n + 1, as is the net that it drives. Sinks are the clock pins of flops and macros on the nets of a "
        "level, and a leaf is a net with sinks. The wire is the routed length of the level's nets in the DEF. The "
        "power is the internal power of the level's buffers and gates plus the switching power of the nets that they "
        "drive, from the per-instance table, in which the port's own net has no driver.")
    if len(results) > 1:
        lines += ["", "Levels side by side", "-------------------", ""]
        header = ["level"]
        for item in results:
            header += [f"buffers, {item['label']}", f"sinks, {item['label']}", f"wire um, {item['label']}",
                       f"mW, {item['label']}"]
        depth = max(max(item["levels"]) for item in results)
        body = []
        for level in list(range(depth + 1)) + ["all"]:
            cells_of_row = [str(level)]
            for item in results:
                entries = list(item["levels"].values()) if level == "all" else (
                    [item["levels"][level]] if level in item["levels"] else [])
                drivers = sum(entry["buffers"] + entry["gates"] for entry in entries)
                sinks = sum(entry["flops"] + entry["macros"] + entry["other"] for entry in entries)
                cells_of_row += [f"{drivers:,}", f"{sinks:,}", f"{sum(entry['wire'] for entry in entries):,.1f}",
                                 mw(sum(entry["power"] for entry in entries))]
            body.append(cells_of_row)
        lines += table(header, body, "r" * len(header))
        lines += ["", "The buffers of this table include the clock gates."]
    for item in results:
        lines += ["", item["label"], "-" * len(item["label"]), ""]
        lines += level_table(item)
        spans = item["spans"]
        per_leaf = item["per_leaf"]
        lines += ["", f"Leaves of {item['label']}", "~" * len(f"Leaves of {item['label']}"), ""]
        leaf_rows = [
            ["leaf nets (on the free tree)", f"{item['leaves']:,} ({item['free_leaves']:,})"],
            ["leaf nets that also drive a buffer or gate", f"{item['mixed']:,}"],
            ["sinks per leaf, median and maximum", f"{statistics.median(per_leaf):g}, {max(per_leaf)}"],
            [f"leaf half-perimeter um, median and {PERCENTILE}th percentile",
             f"{statistics.median(spans):.1f}, {percentile(spans, PERCENTILE):.1f}"],
            ["leaf wire um, all leaves", f"{item['leaf_wire']:,.1f}"],
            ["leaf wire per sink um", f"{item['leaf_wire'] / item['leaf_sinks']:.2f}"],
        ]
        if item["leaf_cap"] is not None:
            leaf_rows.append(["leaf wire capacitance fF per um (extracted)",
                              f"{item['leaf_cap'] / item['leaf_wire']:.4f}"])
        leaf_rows += [
            ["row area um2", f"{item['row_area']:,.1f}"],
            ["of it under macros and halos um2", f"{item['blocked']:,.1f}"],
            ["flops on the tree", f"{item['flops']:,}"],
            ["sink density, flops per um2 of free rows", f"{item['flops'] / item['free_area']:.4f}"],
        ]
        lines += table(["figure", "value"], leaf_rows, "lr")
    if capacity_figures:
        figures = capacity_figures
        first = results[0]
        lines += ["", f"Load of one {options.buffer} leaf", "-" * len(f"Load of one {options.buffer} leaf"), ""]
        body = []
        for kind, slew_low, slew_high, load_low, load_high, value_low, value_high, load in figures["lines"]:
            body.append([kind, f"{slew_low:g} to {slew_high:g}", f"{load_low:g}: {value_low:.2f}",
                         f"{load_high:g}: {value_high:.2f}", f"{load:.2f}"])
        lines.append(
            f"The output transition tables of {options.buffer} in {figures['path']} are interpolated at an input "
            f"slew of {options.input_slew:g} ps between the index rows named, and then solved for the load "
            f"at which the output slew is {options.slew:g} ps. The lower of rise and fall sets the load. The flops' "
            f"clock pins and the leaf wire are those of {first['label']}.")
        lines.append("")
        lines += table(["table", "input slew rows ps", "load fF: slew ps", "load fF: slew ps",
                        f"load at {options.slew:g} ps fF"], body, "lrrrr")
        limit = figures["limit"]
        pin = figures["pin_mean"]
        rows = [["load at the slew limit fF", f"{limit:.2f}"],
                ["clock pin of the leaf flops fF (mean)", f"{pin:.4f}"],
                ["flops alone", f"{limit / pin:.1f}"]]
        if first["leaf_cap"] is not None:
            wire_cap = first["leaf_cap"] / first["leaf_wire"]
            per_sink = first["leaf_wire"] / first["leaf_sinks"]
            rows += [[f"wire alone um, at {wire_cap:.4f} fF per um", f"{limit / wire_cap:.1f}"],
                     [f"flops with {per_sink:.2f} um of wire each", f"{limit / (pin + per_sink * wire_cap):.1f}"]]
        lines.append("")
        lines += table(["figure", "value"], rows, "lr")
        pins = ", ".join(f"{name} {value:g} fF" for name, value in sorted(figures["pins"].items()))
        lines += ["", f"Pin capacitances: {pins}. The wire's resistance, which adds to the slew at the far sinks, "
                  "is not counted."]
    partial = options.out + ".part"
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, options.out)


def main():
    parser = argparse.ArgumentParser(description="Clock tree by level from a routed DEF and a power table")
    parser.add_argument("--layout", action="append", nargs="+", required=True, metavar="ITEM",
                        help="label, final DEF, per-instance power table and, optionally, the SPEF of that DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--clock", default="clk_core", help="clock port")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for the load of one leaf")
    parser.add_argument("--buffer", default="BUFx12_ASAP7_75t_L", help="leaf buffer")
    parser.add_argument("--slew", type=float, default=50.0, help="slew limit, ps")
    parser.add_argument("--input-slew", type=float, default=50.0, help="slew at the leaf buffer's input, ps")
    parser.add_argument("--out", required=True, help="RST file to write")
    options = parser.parse_args()
    try:
        for item in options.layout:
            if len(item) not in (3, 4):
                fail(f"--layout takes a label, a DEF, a power table and an optional SPEF, not {len(item)} items")
        cells, sites = read_lefs(options.lef)
        results = [measure(item[0], item[1], item[2], item[3] if len(item) > 3 else None, cells, sites, options.clock)
                   for item in options.layout]
        capacity_figures = capacity(options, results[0]["sink_cells"]) if options.liberty else None
        write(options, results, capacity_figures)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    for item in results:
        print(f"{item['label']}: {len(item['levels'])} levels, {len(item['drivers'])} buffers and gates, "
              f"{item['leaves']} leaves, {item['flops'] / item['free_area']:.4f} flops per um2")
    print(f"tree levels: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
