#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("pad_power_mw", "pad"),
]
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_ROWS = 40

# CELL KINDS
OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "H", "L", "GCLK", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# INSTANCE NAMES
UNNAMED = re.compile(r"^_\d+_$")
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+)\.")
REGISTER_NAME = re.compile(r"^([^\[$]+)")
FLOW_GROUPS = [
    (re.compile(r"^clkbuf_"), "clock tree buffers"),
    (re.compile(r"_clock_buffer$"), "SRAM clock buffers"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^scan_en_buffer_"), "scan-enable buffers"),
]
OTHER_FLOW = "other flow cells"
WALKS = [
    ("unnamed forward", "unnamed, to the unit most reached forward"),
    ("unnamed backward", "unnamed, reaching nothing forward, to the unit most reached backward"),
    ("unnamed none", "unnamed, reaching no register either way (top)"),
    ("unnamed split", "unnamed, reaching more than one unit (also counted above)"),
    ("flow inside", "named by the flow, reaching one unit only"),
    ("flow across", "named by the flow, reaching several units (other flow cells)"),
    ("flow none", "named by the flow, reaching no register (other flow cells)"),
    ("named", "named after a unit, not a register"),
]
PHYSICAL = "fill, taps and end caps"
TOP = "top"

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def short_path(path):
    return "/".join(os.path.abspath(path).split(os.sep)[-3:])


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{where} is not a number ({value!r})")
    if value < 0:
        fail(f"{where} is negative ({value})")
    return float(value)


# SIGN-OFF REPORT
def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read as JSON ({error})")
    if not isinstance(report, dict):
        fail(f"{path} is not a sign-off report")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    values = {}
    for key, _ in FIGURES:
        if key not in figures:
            fail(f"{path} has no figure {key}")
        values[key] = number(figures[key], f"{path} figure {key}")
    checks = report.get("checks")
    power = checks.get("power") if isinstance(checks, dict) else None
    if not isinstance(power, dict) or "status" not in power:
        fail(f"{path} has no power check")
    items = power.get("items", [])
    if not isinstance(items, list) or not all(isinstance(item, dict) for item in items):
        fail(f"{path} has a power check without a list of items")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        fail(f"{path} lists no inputs")
    return {
        "name": str(report.get("name", "")),
        "top": str(report.get("top", "")),
        "version": str(report.get("version", "")),
        "verdict": str(report.get("verdict", "")),
        "figures": values,
        "power_status": power["status"],
        "power_text": [str(item.get("text", "")) for item in items if item.get("name") == "total"],
        "inputs": inputs,
    }


# SIGN-OFF CONFIGURATION
def read_config(config, report):
    merged = {"macro_mw": {}, "vars": {}, "files": {}, "name": None}
    seen = set()

    def load(path):
        if path in seen:
            fail(f"{path} is included twice")
        seen.add(path)
        if not os.path.isfile(path):
            fail(f"no sign-off configuration {path}")
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"{path} cannot be read as TOML ({error})")
        include = data.get("include", [])
        for part in [include] if isinstance(include, str) else include:
            load(part)
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            merged["macro_mw"][cell] = number(value, f"{path} power.macro_mw.{cell}")
        merged["vars"].update(data.get("vars", {}))
        merged["files"].update(data.get("files", {}))
        if "name" in data:
            merged["name"] = data["name"]

    load(config)
    name = merged["name"] or report["top"]
    if name != report["name"]:
        fail(f"{config} is the configuration of {name!r}, the report is of {report['name']!r}")
    layout = merged["files"].get("def")
    if not isinstance(layout, str):
        fail(f"{config} names no DEF in its files")
    layout = re.sub(r"\$(\w+)", lambda match: str(merged["vars"].get(match.group(1), match.group(0))), layout)
    return merged["macro_mw"], layout


# PER-INSTANCE POWER TABLE
def read_table(run):
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"no power table {path}")
    try:
        with open(path, encoding="utf-8") as handle:
            return parse_table(path, handle)
    except UnicodeDecodeError as error:
        fail(f"{path} is not text ({error})")


def parse_table(path, handle):
    rows = {}
    header = handle.readline().rstrip("\n").split("\t")
    if header != TABLE_HEADER:
        fail(f"{path} line 1: header {' '.join(header)!r}, expected {' '.join(TABLE_HEADER)!r}")
    for line_number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        where = f"{path} line {line_number}"
        if len(fields) != len(TABLE_HEADER) or not fields[0] or not fields[1]:
            fail(f"{where}: cannot be parsed ({line.rstrip()!r})")
        values = []
        for column, text in zip(TABLE_HEADER[2:], fields[2:]):
            try:
                value = float(text)
            except ValueError:
                fail(f"{where}: {column} {text!r} is not a number")
            values.append(number(value, f"{where}: {column}"))
        internal, switching, leakage, total = values
        # The sign-off's sums are single precision, so rows agree to about 1e-7 only.
        if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-18:
            fail(f"{where}: total_w {total} is not internal + switching + leakage")
        if fields[0] in rows:
            fail(f"{where}: {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def check_def(netlist, judged_key, inputs):
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    layout = os.path.join(os.path.dirname(netlist), "final.def")
    if not os.path.isfile(layout):
        fail(f"no DEF beside the netlist ({layout})")
    digest = hashlib.sha256()
    with open(layout, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    digest = digest.hexdigest()
    judged = inputs.get(judged_key)
    if not isinstance(judged, str):
        fail(f"the run lists no input {judged_key}")
    if digest != judged:
        fail(f"{layout} (sha256 {digest[:8]}) is not the DEF that the run judged ({judged_key}, sha256 {judged[:8]})")
    return digest


# NETLIST
class Netlist:
    def __init__(self):
        self.names = []
        self.cells = []
        self.pins = []
        self.index = {}
        self.widths = {}
        self.inputs = []


def tokens_of(statement, where):
    out = []
    for match in TOKEN.finditer(statement):
        escaped, word, literal, mark = match.groups()
        if escaped is not None:
            out.append(("id", escaped[1:]))
        elif word is not None:
            out.append(("id", word))
        elif literal is not None:
            out.append(("num", literal))
        elif mark is not None:
            out.append(("mark", mark))
    if statement.strip() and not out:
        fail(f"{where}: cannot be parsed")
    return out


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except UnicodeDecodeError as error:
        fail(f"{path} is not text ({error})")
    text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    netlist = Netlist()
    module = None
    line = 1
    for statement in text.split(";"):
        lead = len(statement) - len(statement.lstrip())
        where = f"{path} line {line + statement.count(chr(10), 0, lead)}"
        line += statement.count("\n")
        tokens = tokens_of(statement, where)
        if not tokens:
            continue
        if tokens[0] == ("id", "endmodule"):
            tokens = tokens[1:]
            if module is None:
                fail(f"{where}: endmodule outside a module")
            if tokens:
                fail(f"{where}: the netlist holds more than one module, so it is not flat")
            module = False
            continue
        if module is False:
            fail(f"{where}: text after endmodule")
        keyword = tokens[0][1]
        if keyword == "module":
            if module is not None or len(tokens) < 2:
                fail(f"{where}: cannot parse the module statement")
            module = tokens[1][1]
            continue
        if module is None:
            fail(f"{where}: statement before the module")
        if keyword in ("input", "output", "inout", "wire"):
            declare(netlist, keyword, tokens[1:], where)
        elif keyword in ("assign", "reg", "parameter", "localparam", "supply0", "supply1"):
            fail(f"{where}: {keyword} is not expected in a flat cell netlist")
        else:
            try:
                instance(netlist, tokens, where)
            except (IndexError, ValueError):
                fail(f"{where}: cannot parse the instance {tokens[1][1] if len(tokens) > 1 else ''}")
    if module is not False:
        fail(f"{path}: no complete module")
    return netlist


def declare(netlist, keyword, tokens, where):
    width = None
    if tokens and tokens[0] == ("mark", "["):
        try:
            msb, lsb = int(tokens[1][1]), int(tokens[3][1])
        except (IndexError, ValueError):
            fail(f"{where}: cannot parse the range of a {keyword}")
        if tokens[2] != ("mark", ":") or tokens[4] != ("mark", "]"):
            fail(f"{where}: cannot parse the range of a {keyword}")
        width = (msb, lsb)
        tokens = tokens[5:]
    names = [text for kind, text in tokens if kind == "id"]
    if not names or len(tokens) != 2 * len(names) - 1:
        fail(f"{where}: cannot parse the {keyword} declaration")
    for name in names:
        netlist.widths[name] = width
        if keyword == "input":
            netlist.inputs.extend(expand(name, width))
        elif keyword == "inout":
            fail(f"{where}: inout port {name} is not expected")


def expand(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def instance(netlist, tokens, where):
    if len(tokens) < 4 or tokens[0][0] != "id" or tokens[1][0] != "id" or tokens[2] != ("mark", "("):
        fail(f"{where}: cannot parse the instance")
    if tokens[-1] != ("mark", ")"):
        fail(f"{where}: cannot parse the instance {tokens[1][1]}")
    cell, name = tokens[0][1], tokens[1][1]
    pins = []
    position = 3
    end = len(tokens) - 1
    while position < end:
        if tokens[position] != ("mark", ".") or tokens[position + 1][0] != "id" or tokens[position + 2] != ("mark", "("):
            fail(f"{where}: cannot parse the connections of {name}")
        pin = tokens[position + 1][1]
        position, nets = expression(netlist, tokens, position + 3, where, name)
        if tokens[position] != ("mark", ")"):
            fail(f"{where}: cannot parse pin {pin} of {name}")
        position += 1
        if tokens[position] == ("mark", ","):
            position += 1
        elif position != end:
            fail(f"{where}: cannot parse the connections of {name}")
        for net in nets:
            if net is not None:
                pins.append((pin, net))
    if name in netlist.index:
        fail(f"{where}: instance {name} appears twice")
    netlist.index[name] = len(netlist.names)
    netlist.names.append(name)
    netlist.cells.append(cell)
    netlist.pins.append(pins)


def expression(netlist, tokens, position, where, name):
    kind, text = tokens[position]
    if (kind, text) == ("mark", ")"):
        return position, []
    if (kind, text) == ("mark", "{"):
        nets = []
        position += 1
        while True:
            position, part = expression(netlist, tokens, position, where, name)
            nets.extend(part)
            if tokens[position] == ("mark", ","):
                position += 1
            elif tokens[position] == ("mark", "}"):
                return position + 1, nets
            else:
                fail(f"{where}: cannot parse a concatenation on {name}")
    if kind == "num":
        size = text.split("'")[0] if "'" in text else "32"
        return position + 1, [None] * int(size)
    if kind != "id":
        fail(f"{where}: cannot parse a connection of {name}")
    position += 1
    if tokens[position] == ("mark", "["):
        if tokens[position + 2] == ("mark", "]"):
            return position + 3, [f"{text}[{int(tokens[position + 1][1])}]"]
        if tokens[position + 2] == ("mark", ":") and tokens[position + 4] == ("mark", "]"):
            width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
            return position + 5, expand(text, width)
        fail(f"{where}: cannot parse a bit select on {name}")
    return position, expand(text, netlist.widths.get(text))


# CONNECTIVITY
def build_graph(netlist):
    count = len(netlist.names)
    driver = {}
    loads = defaultdict(list)
    out_nets = [[] for _ in range(count)]
    in_nets = [[] for _ in range(count)]
    clock_nets = [[] for _ in range(count)]
    for net in netlist.inputs:
        driver[net] = -1
    for index, pins in enumerate(netlist.pins):
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                if net in driver:
                    fail(f"net {net} has two drivers ({netlist.names[index]} and another)")
                driver[net] = index
                out_nets[index].append(net)
            else:
                loads[net].append(index)
                in_nets[index].append(net)
                if pin in CLOCK_PINS:
                    clock_nets[index].append(net)
    for net in loads:
        if net not in driver:
            fail(f"net {net} has loads but no driver, so an output pin is of a kind not known here")
    return driver, loads, out_nets, in_nets, clock_nets


def classify(netlist):
    kinds = []
    for cell, pins in zip(netlist.cells, netlist.pins):
        names = {pin for pin, _ in pins}
        if PHYSICAL_CELL.match(cell):
            if pins:
                fail(f"physical cell {cell} has signal pins")
            kinds.append("physical")
        elif not STANDARD_CELL.search(cell):
            kinds.append("macro")
        elif cell.startswith("ICG") or "GCLK" in names:
            kinds.append("gate")
        elif "CLK" in names:
            kinds.append("register")
        else:
            kinds.append("logic")
    return kinds


def topological(transparent, out_nets, loads, names):
    order = []
    pending = {}
    for index in transparent:
        pending[index] = 0
    for index in transparent:
        for net in out_nets[index]:
            for load in loads.get(net, ()):
                if load in pending:
                    pending[load] += 1
    ready = [index for index, count in pending.items() if count == 0]
    while ready:
        index = ready.pop()
        order.append(index)
        for net in out_nets[index]:
            for load in loads.get(net, ()):
                if load in pending:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    if len(order) != len(transparent):
        stuck = sorted(names[index] for index, count in pending.items() if count > 0)
        fail(f"combinational loop through {len(stuck)} cells, for example {', '.join(stuck[:3])}")
    return order


def module_of(name):
    match = UNIT_NAME.match(name)
    return match.group(1) if match else TOP


# ATTRIBUTION
def attribute(netlist, kinds, graph):
    driver, loads, out_nets, in_nets, clock_nets = graph
    names = netlist.names
    endpoints = sorted((module_of(names[index]), names[index], index)
                       for index, kind in enumerate(kinds) if kind in ("register", "gate", "macro"))
    masks = {}
    ranges = []
    for bit, (module, _, index) in enumerate(endpoints):
        masks[index] = 1 << bit
        if not ranges or ranges[-1][0] != module:
            ranges.append([module, bit, bit + 1])
        else:
            ranges[-1][2] = bit + 1

    transparent = [index for index, kind in enumerate(kinds) if kind == "logic"]
    order = topological(transparent, out_nets, loads, names)

    # The walks carry the reached registers as bit sets, so reconvergent cones count each register once.
    forward = {}
    for index in reversed(order):
        reached = 0
        for net in out_nets[index]:
            for load in loads.get(net, ()):
                if load in masks:
                    reached |= masks[load]
                elif load in forward:
                    reached |= forward[load]
        forward[index] = reached
    backward = {}
    for index in order:
        reached = 0
        for net in in_nets[index]:
            source = driver[net]
            if source in masks:
                reached |= masks[source]
            elif source in backward:
                reached |= backward[source]
        backward[index] = reached

    def counts(reached):
        found = []
        for module, low, high in ranges:
            count = ((reached >> low) & ((1 << (high - low)) - 1)).bit_count()
            if count:
                found.append((count, module))
        return found

    groups = {}
    statistics = Counter()
    for index, kind in enumerate(kinds):
        name = names[index]
        if kind == "physical":
            groups[index] = PHYSICAL
            continue
        if kind != "logic":
            groups[index] = module_of(name)
            continue
        fixed = next((group for pattern, group in FLOW_GROUPS if pattern.search(name)), None)
        if fixed:
            groups[index] = fixed
            continue
        if UNIT_NAME.match(name):
            groups[index] = module_of(name)
            statistics["named"] += 1
            continue
        unnamed = bool(UNNAMED.match(name))
        found = counts(forward[index])
        way = "forward"
        if not found:
            found = counts(backward[index])
            way = "backward"
        if not found:
            groups[index] = TOP if unnamed else OTHER_FLOW
            statistics["unnamed none" if unnamed else "flow none"] += 1
            continue
        found.sort(key=lambda item: (-item[0], item[1]))
        if unnamed:
            groups[index] = found[0][1]
            statistics[f"unnamed {way}"] += 1
            if len(found) > 1:
                statistics["unnamed split"] += 1
        elif len(found) == 1:
            groups[index] = found[0][1]
            statistics["flow inside"] += 1
        else:
            groups[index] = OTHER_FLOW
            statistics["flow across"] += 1

    # CLOCK NETWORK
    clock = set()
    stack = [net for index, kind in enumerate(kinds) if kind in ("register", "gate", "macro") for net in clock_nets[index]]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        source = driver[net]
        if source < 0:
            continue
        if kinds[source] == "logic":
            clock.add(source)
            stack.extend(in_nets[source])
        elif kinds[source] == "gate":
            clock.add(source)
            stack.extend(clock_nets[source])
    return groups, statistics, clock


# SUMS AND CHECKS
def compare(rows, netlist, kinds):
    missing = [name for name, row in rows.items()
               if name not in netlist.index and not (PHYSICAL_CELL.match(row[0]) and row[4] == 0)]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, "
             f"for example {', '.join(sorted(missing)[:3])}")
    absent = [name for name, kind in zip(netlist.names, kinds) if kind != "physical" and name not in rows]
    if absent:
        fail(f"{len(absent)} instances of the netlist are not in the power table, "
             f"for example {', '.join(sorted(absent)[:3])}")
    for name, row in rows.items():
        index = netlist.index.get(name)
        if index is not None and netlist.cells[index] != row[0]:
            fail(f"{name} is {netlist.cells[index]} in the netlist and {row[0]} in the power table")
    return sum(1 for name, kind in zip(netlist.names, kinds) if kind == "physical" and name not in rows)


class Sum:
    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.total = 0.0

    def add(self, row):
        self.cells += 1
        self.internal += row[1] * 1e3
        self.switching += row[2] * 1e3
        self.leakage += row[3] * 1e3
        self.total += row[4] * 1e3

    def merge(self, other):
        self.cells += other.cells
        self.internal += other.internal
        self.switching += other.switching
        self.leakage += other.leakage
        self.total += other.total

    def columns(self):
        return [f"{self.cells:,}", mw(self.internal), mw(self.switching), mw(self.leakage), mw(self.total)]


def add_up(rows, netlist, kinds, groups, clock):
    total = Sum()
    modules = defaultdict(Sum)
    registers = defaultdict(Sum)
    register_kind = {}
    classes = defaultdict(Sum)
    macro_cells = Counter()
    for name, row in rows.items():
        total.add(row)
        index = netlist.index.get(name)
        if index is None:
            modules[PHYSICAL].add(row)
            classes["combinational"].add(row)
            continue
        kind = kinds[index]
        modules[groups[index]].add(row)
        if kind == "register":
            match = REGISTER_NAME.match(name)
            group = match.group(1) if match else name
            register_kind[group] = "flops"
            registers[group].add(row)
        elif kind in ("gate", "macro"):
            register_kind[name] = "clock gate" if kind == "gate" else "macro"
            registers[name].add(row)
        if kind == "macro":
            macro_cells[row[0]] += 1
            classes["macro"].add(row)
        elif index in clock:
            classes["clock"].add(row)
        elif kind == "register":
            classes["sequential"].add(row)
        else:
            classes["combinational"].add(row)
    return total, modules, registers, register_kind, classes, macro_cells


def within(ours, theirs, tolerance):
    return abs(ours - theirs) <= tolerance / 100.0 * abs(theirs) + 1e-6


def percent(ours, theirs):
    value = 100.0 * (ours - theirs) / theirs if theirs else 0.0
    return f"{value:+.4f}%" if abs(value) >= 5e-5 else "0.0000%"


def mw(value):
    return f"{value:.4f}"


def table(header, rows, align):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for position, row in enumerate(text):
        cells = [cell.rjust(width) if side == "r" and position else cell.ljust(width)
                 for cell, width, side in zip(row, widths, align)]
        lines.append(" ".join(cells).rstrip())
        if position == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by module and register group")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="final netlist that the run judged")
    parser.add_argument("--config", required=True, help="sign-off configuration of the run")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--label", default="", help="title of the report")
    parser.add_argument("--rule", default="analysis/power/power_groups.py", help="what writes the report")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    options = parser.parse_args()
    try:
        lines, checks = run(options)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    for passed, text in checks:
        print(("PASS: " if passed else "FAIL: ") + text)
    if not all(passed for passed, _ in checks):
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    partial = options.out + ".part"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, options.out)
    print(f"power groups: wrote {options.out}")
    return 0


def run(options):
    report = read_report(options.run)
    macro_mw, judged_key = read_config(options.config, report)
    rows = read_table(options.run)
    digest = check_def(options.netlist, judged_key, report["inputs"])
    netlist = read_netlist(options.netlist)
    kinds = classify(netlist)
    graph = build_graph(netlist)
    netlist_only = compare(rows, netlist, kinds)
    groups, statistics, clock = attribute(netlist, kinds, graph)
    total, modules, registers, register_kind, classes, macro_cells = add_up(rows, netlist, kinds, groups, clock)
    figures = report["figures"]
    tolerance = options.tolerance

    # FIXED MACRO POWER
    sram_count = sum(macro_cells[cell] for cell in macro_mw)
    fixed = sum(macro_cells[cell] * value for cell, value in macro_mw.items())
    fixed_text = " + ".join(f"{macro_cells[cell]} x {value:g} mW of {cell}" for cell, value in sorted(macro_mw.items()))
    fixed_text = fixed_text or "no fixed macro power"
    added = figures["power_mw"] - total.total
    added_macro = figures["macro_power_mw"] - classes["macro"].total

    # CHECKS
    ours = {
        "power_mw": total.total + fixed,
        "internal_power_mw": total.internal,
        "switching_power_mw": total.switching,
        "leakage_power_mw": total.leakage,
        "clock_power_mw": classes["clock"].total,
        "sequential_power_mw": classes["sequential"].total,
        "combinational_power_mw": classes["combinational"].total,
        "macro_power_mw": classes["macro"].total + fixed,
        "pad_power_mw": 0.0,
    }
    checks = [(within(ours["power_mw"], figures["power_mw"], tolerance),
               f"instance total {mw(total.total)} mW + {fixed_text} = {mw(ours['power_mw'])} mW, "
               f"power_mw {mw(figures['power_mw'])} mW ({percent(ours['power_mw'], figures['power_mw'])}, "
               f"limit {tolerance:g}%), and power_mw less the instance total is {mw(added)} mW"
               + (f", {mw(added / sram_count)} mW per SRAM" if sram_count else ""))]
    for key, label in FIGURES[1:]:
        checks.append((within(ours[key], figures[key], tolerance),
                       f"{label} {mw(ours[key])} mW from the instances"
                       + (" with the fixed macro power" if key == "macro_power_mw" else "")
                       + f", {key} {mw(figures[key])} mW ({percent(ours[key], figures[key])})"))
    by_class = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                            "macro_power_mw", "pad_power_mw"))
    checks.append((within(by_class, figures["power_mw"], tolerance),
                   f"the sign-off's clock, sequential, combinational, macro and pad figures add up to "
                   f"{mw(by_class)} mW, power_mw {mw(figures['power_mw'])} mW"))

    # HEADING
    label = options.label or report["name"]
    title = f"Power by group, {label}"
    run_name = os.path.basename(os.path.normpath(options.run))
    components = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    lines = [
        f".. Written by {options.rule} from the sign-off run folder {run_name}, final DEF sha256 {digest[:8]}.",
        "",
        title,
        "=" * len(title),
        "",
        f"The figures come from the power check of the sign-off run {report['name']} "
        f"(sign-off {report['version']}, verdict {report['verdict']}, power check {report['power_status']}), "
        f"which gives {'; '.join(report['power_text']) or 'no total line'}. "
        f"The netlist is {short_path(options.netlist)}, beside the DEF that the run judged (sha256 {digest[:8]}). "
        f"The per-instance table of the run holds {len(rows):,} instances, "
        f"{modules[PHYSICAL].cells + netlist_only:,} of them fill, tap and end cap cells without power.",
        "",
    ]

    # SIGN-OFF FIGURES
    lines += ["Sign-off figures", "----------------", ""]
    text = (f"The sign-off adds a fixed power to every macro of a listed cell ({fixed_text}, {mw(fixed)} mW in all). "
            f"It is part of the total and the macro figure, but not of the internal, switching and leakage figures, "
            f"which add up to {mw(components)} mW. ")
    if sram_count:
        text += (f"Each SRAM is therefore counted at its own Liberty power plus the fixed power, "
                 f"{mw((classes['macro'].total + fixed) / sram_count)} mW on average. ")
    text += ("The last column sums the instance table, with the fixed power added to the total and the macro figure. "
             "Clock cells are those that drive a clock pin, through buffers and clock gates.")
    lines += [text, ""]
    lines += table(["figure", "sign-off mW", "instances mW"],
                   [[name, mw(figures[key]), mw(ours[key])] for key, name in FIGURES], "lrr")

    # MODULES
    lines += ["", "Modules", "-------", ""]
    lines.append(
        "Registers, clock gates and macros belong to the unit that their name starts with, or to the top level. "
        "An unnamed cell is walked forward through every combinational cell to the first registers, clock gates "
        "or macros, and goes to the unit that holds most of them. When the forward walk reaches none, which is "
        "logic that only drives ports, the walk goes backward instead. Cells that the flow named form groups of "
        "their own (clock tree, SRAM clock, hold, port and scan-enable buffers). Repair buffers, remapped gates "
        "and ECO cells go to a unit when every register that they reach lies in it, and to the other flow cells "
        "otherwise.")
    lines.append("")
    lines += table(["combinational cells", "count"], [[text, f"{statistics[key]:,}"] for key, text in WALKS], "lr")
    lines.append("")
    modules[PHYSICAL].cells += netlist_only
    module_rows = [[name] + values.columns() + [f"{100.0 * values.total / total.total:.2f}"]
                   for name, values in sorted(modules.items(), key=lambda item: (-item[1].total, item[0]))]
    total.cells += netlist_only
    module_rows.append(["all instances"] + total.columns() + ["100.00"])
    lines += table(["module or group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"],
                   module_rows, "lrrrrrr")
    lines += ["", f"The rows hold no fixed macro power, so the SRAM units carry only the macros' own Liberty power "
                  f"({mw(classes['macro'].total)} mW for {classes['macro'].cells} macros)."]

    # REGISTER GROUPS
    lines += ["", "Register groups", "---------------", ""]
    lines.append(f"A group is a register name without its bit index and cell suffix, and its cells are flops. "
                 f"Clock gates and macros are rows of their own. The {REGISTER_ROWS} largest rows are listed.")
    lines.append("")
    ranked = sorted(registers.items(), key=lambda item: (-item[1].total, item[0]))
    register_rows = [[name, register_kind[name]] + values.columns() for name, values in ranked[:REGISTER_ROWS]]
    rest = Sum()
    rest_kinds = Counter()
    for name, values in ranked[REGISTER_ROWS:]:
        rest.merge(values)
        rest_kinds[register_kind[name]] += 1
    if rest_kinds:
        plural = {"flops": "flop groups", "clock gate": "clock gates", "macro": "macros"}
        kinds_text = ", ".join(f"{count} {plural[kind]}" for kind, count in sorted(rest_kinds.items()))
        register_rows.append([f"other {len(ranked) - REGISTER_ROWS} rows", kinds_text] + rest.columns())
    every = Sum()
    for _, values in ranked:
        every.merge(values)
    register_rows.append([f"all {len(ranked)} rows", ""] + every.columns())
    lines += table(["register group", "kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW"],
                   register_rows, "llrrrrr")
    hidden = [(name, values) for name, values in ranked[REGISTER_ROWS:] if register_kind[name] != "flops"]
    if hidden:
        lines += ["", "Outside the list: " + ", ".join(f"{name} ({register_kind[name]}) {mw(values.total)} mW"
                                                      for name, values in hidden) + "."]

    # CHECK
    lines += ["", "Check", "-----", ""]
    lines += [f"- {'PASS' if passed else 'FAIL'}: {text}." for passed, text in checks]
    lines += ["", f"The fixed macro power is {mw(added_macro)} mW in the macro figure (macro_power_mw less the "
                  f"macros' rows) and {mw(added)} mW in the total (power_mw less the instance total)."]
    return lines, checks


if __name__ == "__main__":
    sys.exit(main())
