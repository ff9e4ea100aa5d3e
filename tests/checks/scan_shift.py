import argparse
import gzip
import json
import os
import re
import sys

CHECK_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, CHECK_DIR)
from layout_files import CheckError, Report, read_settings, run  # noqa: E402
from spare_check import used_pins  # noqa: E402

CHAINS = 9
CORE_CHAINS = 8
MARGIN_CYCLES = 200
MIN_MATCH_BITS = 100
PERIOD_NS = 10
SPARE_PREFIX = "spare_"


# LIBERTY FUNCTIONS
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|\S", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError("cannot read the function %r" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("|", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^"):
                return node
            node = ("&", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_not()
        while self.peek() == "^":
            self.take()
            node = ("^", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("~", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("~", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise CheckError("unbalanced function %s" % " ".join(self.tokens))
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError("unexpected %r in function %s" % (token, " ".join(self.tokens)))
        return ("name", token)

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def verilog(self, node=None, rename=None):
        node = self.tree if node is None else node
        rename = rename or {}
        kind = node[0]
        if kind == "name":
            return rename.get(node[1], node[1])
        if kind == "const":
            return "1'b%d" % node[1]
        if kind == "~":
            return "~%s" % self.verilog(node[1], rename)
        return "(%s %s %s)" % (self.verilog(node[1], rename), kind, self.verilog(node[2], rename))

    def value(self, inputs, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "name":
            return inputs[node[1]]
        if kind == "const":
            return node[1]
        if kind == "~":
            return 1 - self.value(inputs, node[1])
        left = self.value(inputs, node[1])
        right = self.value(inputs, node[2])
        return {"&": left & right, "|": left | right, "^": left ^ right}[kind]


# LIBERTY CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}  # name: direction
        self.functions = {}  # output: Expression
        self.flop = None  # (state, inverted state, clocked_on, next_state)
        self.latch = None  # (state, inverted state, enable, data_in)
        self.clock_gate = ""
        self.gate_pins = {}

    def inputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "output")

    def single_input_polarity(self):
        """0 for a buffer, 1 for an inverter, None for anything else."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.flop or self.latch or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0])
        if function is None or function.names() != {inputs[0]}:
            return None
        low = function.value({inputs[0]: 0})
        high = function.value({inputs[0]: 1})
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        return None

    def is_scan_flop(self):
        return self.flop is not None and "SI" in self.pins and "SE" in self.pins

    def shift_polarity(self, output):
        """0 if the output shows the bit shifted in at SI, 1 if it shows its complement."""
        state, inverted, _, next_state = self.flop
        values = {pin: 0 for pin in self.inputs()}
        results = []
        for bit in (0, 1):
            values.update(SE=1, SI=bit)
            stored = next_state.value(values)
            results.append(self.functions[output].value({state: stored, inverted: 1 - stored}))
        if results == [0, 1]:
            return 0
        if results == [1, 0]:
            return 1
        raise CheckError("%s.%s does not follow SI in shift" % (self.name, output))


def quoted(line):
    match = re.search(r':\s*"?([^";]*)"?\s*;', line)
    return match.group(1).strip() if match else ""


def read_liberty(paths, wanted):
    cells = {}
    start = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("no Liberty file %s" % path)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        matches = list(start.finditer(text))
        for index, match in enumerate(matches):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
            cells[name] = parse_cell(name, text[match.start():end])
    return cells


def parse_cell(name, block):
    cell = Cell(name)
    pin = None
    group = None
    values = {}
    for line in block.splitlines():
        words = line.strip()
        pin_match = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", words)
        group_match = re.match(r"(ff|latch)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*,\s*\"?([A-Za-z0-9_]+)\"?\s*\)", words)
        if pin_match:
            pin = pin_match.group(1)
            group = None
        elif group_match:
            group = group_match.groups()
            pin = None
        elif words.startswith("clock_gating_integrated_cell"):
            cell.clock_gate = quoted(words)
        elif words.startswith("direction") and pin:
            cell.pins[pin] = quoted(words)
        elif words.startswith("function") and pin:
            cell.functions[pin] = Expression(quoted(words))
        elif words.startswith("state_function") and pin:
            cell.functions[pin] = Expression(quoted(words))
        elif re.match(r"clock_gate_(clock|enable|test|out)_pin\s*:\s*true", words) and pin:
            cell.gate_pins[words.split("_")[2]] = pin
        elif group and re.match(r"(clocked_on|next_state|clear|preset|enable|data_in)\s*:", words):
            values[(group, words.split(":")[0].strip())] = quoted(words)
    groups = {key[0] for key in values}
    for group in groups:
        kind, state, inverted = group
        get = lambda key: values.get((group, key), "")
        if kind == "ff":
            if get("clear") or get("preset"):
                raise CheckError("%s has an asynchronous control, which this check does not model" % name)
            cell.flop = (state, inverted, get("clocked_on"), Expression(get("next_state")))
        else:
            cell.latch = (state, inverted, Expression(get("enable")), Expression(get("data_in")))
    return cell


# CELL MODELS
def model_of(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    lines = ["module %s (%s);" % (cell.name, ", ".join(inputs + outputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin in outputs]
    # Flops take non-blocking assignments, so that the zero-delay buffers and gates of a clock tree cannot
    # let a bit pass two flops on one edge.
    if cell.flop:
        state, inverted, clocked_on, next_state = cell.flop
        clock = Expression(clocked_on)
        edge = "posedge"
        if clock.tree[0] == "~":
            edge = "negedge"
            clock.tree = clock.tree[1]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverted, state))
        lines.append("  always @(%s %s) %s <= %s;" % (edge, clock.verilog(), state, next_state.verilog()))
    elif cell.latch:
        state, inverted, enable, data_in = cell.latch
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverted, state))
        lines.append("  always @* if (%s) %s = %s;" % (enable.verilog(), state, data_in.verilog()))
    elif cell.clock_gate:
        if cell.clock_gate != "latch_posedge_precontrol":
            raise CheckError("%s is a %s clock gate, which this check does not model" % (cell.name, cell.clock_gate))
        clock = cell.gate_pins.get("clock", "CLK")
        enable = cell.gate_pins.get("enable", "ENA")
        test = cell.gate_pins.get("test", "SE")
        lines.append("  reg IQ;")
        lines.append("  always @* if (!%s) IQ = %s | %s;" % (clock, enable, test))
        lines.append("  assign %s = %s & IQ;" % (cell.gate_pins.get("out", "GCLK"), clock))
        lines.append("endmodule")
        return "\n".join(lines)
    for pin in outputs:
        if pin not in cell.functions:
            raise CheckError("%s.%s has no function" % (cell.name, pin))
        lines.append("  assign %s = %s;" % (pin, cell.functions[pin].verilog()))
    lines.append("endmodule")
    return "\n".join(lines)


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.top = ""
        self.ports = {}  # name: (direction, msb, lsb)
        self.port_order = []
        self.instances = {}  # name: (master, {pin: [bits]})
        self.aliases = {}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    if not os.path.exists(path):
        raise CheckError("no netlist %s" % path)
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    widths = {}
    position = 0

    def bits(index):
        """One connection expression from tokens[index]: its bits, most significant first, and the next index."""
        token = tokens[index]
        if token == "{":
            result = []
            index += 1
            while tokens[index] != "}":
                part, index = bits(index)
                result += part
                if tokens[index] == ",":
                    index += 1
            return result, index + 1
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))], index + 1
        name = plain(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[" and not token.startswith("\\"):
            first = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                second = int(tokens[index + 3])
                step = -1 if first >= second else 1
                return ["%s[%d]" % (name, bit) for bit in range(first, second + step, step)], index + 5
            return ["%s[%d]" % (name, first)], index + 3
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)], index
        return [name], index

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.top = plain(tokens[position + 1])
            position = tokens.index(";", position) + 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            msb = lsb = None
            if words and words[0] == "[":
                msb, lsb = int(words[1]), int(words[3])
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = plain(word)
                if msb is not None:
                    widths[name] = (msb, lsb)
                if token != "wire":
                    netlist.ports[name] = (token, msb, lsb)
                    netlist.port_order.append(name)
            position = end + 1
        elif token == "assign":
            left, index = bits(position + 1)
            right, index = bits(index + 1)
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            position = tokens.index(";", index) + 1
        elif token == "endmodule":
            position += 1
        else:
            master = plain(token)
            name = plain(tokens[position + 1])
            index = position + 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise CheckError("cannot read the connections of %s near %r" % (name, tokens[index]))
                pin = plain(tokens[index + 1])
                index += 3
                if tokens[index] == ")":
                    pins[pin] = []
                else:
                    pins[pin], index = bits(index)
                index += 1
            netlist.instances[name] = (master, pins)
            position = tokens.index(";", index) + 1
    if not netlist.top:
        raise CheckError("%s holds no module" % path)
    return netlist


# CHAIN TRACE
def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def trace_chains(netlist, cells):
    """Walks each chain from scan_in to scan_out through buffers, inverters and scan flops."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, nets in pins.items():
            if cell.pins.get(pin) == "input" and len(nets) == 1:
                loads.setdefault(resolve(nets[0], netlist.aliases), []).append((name, pin))
    port_nets = {}
    for bit in range(CHAINS):
        port = "scan_out[%d]" % bit
        port_nets.setdefault(resolve(port, netlist.aliases), []).append(bit)

    def output_net(instance, pin):
        nets = netlist.instances[instance][1].get(pin, [])
        return resolve(nets[0], netlist.aliases) if nets else None

    def reach(net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with parity."""
        found = []
        stack = [(net, 0, 0)]
        visited = set()
        while stack:
            current, parity, depth = stack.pop()
            if current in visited or depth > 64:
                continue
            visited.add(current)
            for bit in port_nets.get(current, []):
                found.append(("port", bit, parity))
            for instance, pin in loads.get(current, []):
                cell = cells[netlist.instances[instance][0]]
                if cell.is_scan_flop() and pin == "SI":
                    found.append(("flop", instance, parity))
                    continue
                polarity = cell.single_input_polarity()
                if polarity is not None:
                    out = output_net(instance, cell.outputs()[0])
                    if out:
                        stack.append((out, parity ^ polarity, depth + 1))
        return found

    chains = []
    for bit in range(CHAINS):
        chain = {"chain": bit, "flops": [], "inversions": 0, "fault": ""}
        net = resolve("scan_in[%d]" % bit, netlist.aliases)
        visited = set()
        while True:
            found = reach(net)
            ends = [item for item in found if item[0] == "port"]
            flops = [item for item in found if item[0] == "flop"]
            if ends and not flops:
                if [item[1] for item in ends] != [bit]:
                    chain["fault"] = "ends at scan_out %s" % ",".join(str(item[1]) for item in ends)
                chain["inversions"] += ends[0][2]
                break
            if len(flops) != 1 or ends:
                where = chain["flops"][-1] if chain["flops"] else "scan_in[%d]" % bit
                chain["fault"] = "after %s the chain reaches %d scan inputs and %d scan outputs" % (
                    where, len(flops), len(ends))
                break
            _, instance, parity = flops[0]
            if instance in visited:
                chain["fault"] = "loop at %s" % instance
                break
            visited.add(instance)
            master, pins = netlist.instances[instance]
            cell = cells[master]
            output = next((pin for pin in cell.outputs() if pins.get(pin)), None)
            if output is None:
                chain["fault"] = "%s drives nothing" % instance
                break
            chain["flops"].append(instance)
            chain["inversions"] += parity + cell.shift_polarity(output)
            net = output_net(instance, output)
        chains.append(chain)
    return chains


def read_chain_report(path):
    chains = {}
    pattern = re.compile(r"^chain (\d+) (\S+) (\d+) flops first (\S+) last (\S+)")
    for line in open(path):
        match = pattern.match(line)
        if match:
            index, clock, count, first, last = match.groups()
            chains[int(index)] = {"clock": clock, "flops": int(count),
                                  "first": first.replace("\\", ""), "last": last.replace("\\", "")}
    return chains


# PATTERN
def pattern(chain, cycles):
    """A maximal-length 16-bit sequence, seeded apart for each chain."""
    state = (0xACE1 ^ (0x1F35 * (chain + 1))) & 0xFFFF or 1
    result = []
    for _ in range(cycles):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        result.append(state & 1)
    return result


# BENCH
def write_bench(path, netlist, cycles, patterns):
    tied_high = {"rst_core_n", "rst_fab_n", "scan_mode", "scan_en"}
    driven = {"clk_core", "clk_fab", "scan_in"}
    connections = []
    for name in netlist.port_order:
        direction, msb, lsb = netlist.ports[name]
        if name in driven:
            connections.append("    .%s(%s)" % (name, name))
        elif direction == "input":
            connections.append("    .%s(%s)" % (name, "'1" if name in tied_high else "'0"))
        else:
            connections.append("    .%s(%s)" % (name, name if name == "scan_out" else ""))
    words = ["    %d'h%x" % (cycles, int("".join(str(bit) for bit in reversed(bits)), 2)) for bits in patterns]
    text = """`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = %(chains)d;
  localparam int CORE_CHAINS = %(core)d;
  localparam int CYCLES = %(cycles)d;
  localparam logic [CYCLES-1:0] PATTERN [CHAINS] = '{
%(words)s
  };

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CYCLES-1:0] seen [CHAINS];
  int core_cycle = 0;
  int fab_cycle = 0;

  %(top)s dut (
%(connections)s
  );

  // CLOCKS
  // Both clocks run at 100 MHz, the fabric clock a quarter period behind the core clock.
  always #%(half)g clk_core = ~clk_core;
  initial begin
    #%(quarter)g;
    forever #%(half)g clk_fab = ~clk_fab;
  end

  // SHIFT
  // Each falling edge samples scan_out, then puts the next bit on scan_in for the next rising edge.
  always @(negedge clk_core) begin
    if (core_cycle < CYCLES) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        seen[chain][core_cycle] = scan_out[chain];
        scan_in[chain] = PATTERN[chain][core_cycle];
      end
      core_cycle = core_cycle + 1;
    end
  end

  always @(negedge clk_fab) begin
    if (fab_cycle < CYCLES) begin
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++) begin
        seen[chain][fab_cycle] = scan_out[chain];
        scan_in[chain] = PATTERN[chain][fab_cycle];
      end
      fab_cycle = fab_cycle + 1;
    end
  end

  // REPORT
  initial begin
    wait (core_cycle == CYCLES && fab_cycle == CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %%0d seen %%b", chain, seen[chain]);
    end
    $display("scan shift bench done after %%0d cycles", CYCLES);
    $finish;
  end

endmodule
""" % {"chains": CHAINS, "core": CORE_CHAINS, "cycles": cycles, "words": ",\n".join(words),
       "top": netlist.top, "connections": ",\n".join(connections), "half": PERIOD_NS / 2.0,
       "quarter": PERIOD_NS / 4.0}
    with open(path, "w") as handle:
        handle.write(text)


# PREPARE
def prepare(args):
    netlist = read_netlist(args.netlist)
    masters = {master for master, _ in netlist.instances.values()}
    given = {}
    for path in args.model:
        if not os.path.exists(path):
            raise CheckError("no model %s" % path)
        for name in re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", open(path).read(), re.M):
            given[name] = path
    cells = read_liberty(args.liberty, masters)
    missing = []
    models = []
    empty = []
    for master in sorted(masters):
        if master in given:
            continue
        if master in cells:
            models.append(model_of(cells[master]))
            continue
        uses = [pins for name, (kind, pins) in netlist.instances.items() if kind == master]
        if all(not pins for pins in uses):
            empty.append(master)
            models.append("module %s;\nendmodule" % master)
        else:
            missing.append(master)
    if missing:
        raise CheckError("no Liberty cell or model for %s" % ", ".join(missing))

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "cells.v"), "w") as handle:
        handle.write("// Generated by tests/checks/scan_shift.py from the Liberty functions of the cells in use.\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n\n".join(models) + "\n")

    chains = trace_chains(netlist, cells)
    report = read_chain_report(args.chains) if args.chains else {}
    longest = max([len(chain["flops"]) for chain in chains] + [item["flops"] for item in report.values()] + [1])
    cycles = longest + MARGIN_CYCLES + MIN_MATCH_BITS
    patterns = [pattern(chain, cycles) for chain in range(CHAINS)]
    write_bench(os.path.join(args.work, "scan_shift_tb.sv"), netlist, cycles, patterns)
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        for path in [os.path.join(args.work, "cells.v")] + sorted(set(given.values())) + [
                args.netlist, os.path.join(args.work, "scan_shift_tb.sv")]:
            print(os.path.abspath(path), file=handle)

    expected = {"netlist": os.path.abspath(args.netlist), "cycles": cycles, "patterns": patterns,
                "chains": chains, "report": {str(key): value for key, value in report.items()}}
    if args.settings:
        expected["spares"] = spare_flops(netlist, cells, chains, used_pins(read_settings(args.settings)))
    with open(os.path.join(args.work, "expected.json"), "w") as handle:
        json.dump(expected, handle)
    write_table(os.path.join(args.work, "scan_chains.csv"), chains, report)
    print("scan shift: %s, %d instances, %d cell models from Liberty, %d given, %d without pins, %d cycles"
          % (netlist.top, len(netlist.instances), len(models) - len(empty),
             len([name for name in given if name in masters]), len(empty), cycles))
    for chain in chains:
        print("chain %d traced: %d flops, %d inversions%s" % (
            chain["chain"], len(chain["flops"]), chain["inversions"],
            ", " + chain["fault"] if chain["fault"] else ""))
    if args.settings:
        spares = expected["spares"]
        print("spare flip-flops: %d in the netlist, %d of them among the %d spares of SPARE_USED in %s" % (
            len(spares["flops"]), len(spares["used"]), spares["listed"], args.settings))
    return 0


def spare_flops(netlist, cells, chains, used):
    """Spare scan flops of the netlist, those that SPARE_USED names, and the chain of each that is in one."""
    flops = sorted(name for name, (master, _) in netlist.instances.items()
                   if name.startswith(SPARE_PREFIX) and master in cells and cells[master].is_scan_flop())
    chain_of = {flop: chain["chain"] for chain in chains for flop in chain["flops"] if flop in flops}
    return {"flops": flops, "used": [name for name in flops if name in used], "chains": chain_of,
            "listed": len(used), "missing": sorted(name for name in used if name not in netlist.instances)}


def write_table(path, chains, report):
    with open(path, "w") as handle:
        print("chain,clock,length,inversions,scan_in,scan_out,first_flop,last_flop", file=handle)
        for chain in chains:
            index = chain["chain"]
            clock = report.get(index, {}).get("clock", "clk_core" if index < CORE_CHAINS else "clk_fab")
            flops = chain["flops"]
            print("%d,%s,%d,%d,scan_in[%d],scan_out[%d],%s,%s" % (
                index, clock, len(flops), chain["inversions"], index, index,
                flops[0] if flops else "", flops[-1] if flops else ""), file=handle)


def table(args):
    """The chains of a netlist as a table, for the hand-off."""
    netlist = read_netlist(args.netlist)
    cells = read_liberty(args.liberty, {master for master, _ in netlist.instances.values()})
    chains = trace_chains(netlist, cells)
    report = read_chain_report(args.chains) if args.chains else {}
    faults = ["chain %d: %s" % (chain["chain"], chain["fault"]) for chain in chains if chain["fault"]]
    if faults:
        raise CheckError("broken chains in %s: %s" % (args.netlist, "; ".join(faults)))
    write_table(args.out, chains, report)
    print("scan chains: %s" % ", ".join("%d flops" % len(chain["flops"]) for chain in chains))
    return 0


# JUDGE
def measure(sent, seen):
    """Shift length and inversion at which scan_out repeats scan_in, or None."""
    cycles = len(sent)
    for length in range(0, cycles - MIN_MATCH_BITS + 1):
        for inverted in (0, 1):
            if all(seen[cycle] == str(sent[cycle - length] ^ inverted) for cycle in range(length, cycles)):
                return length, inverted
    return None


def judge(args):
    expected_path = os.path.join(args.work, "expected.json")
    if not os.path.exists(expected_path):
        raise CheckError("no %s: the bench was not prepared" % expected_path)
    expected = json.load(open(expected_path))
    if not os.path.exists(args.log):
        raise CheckError("no simulation log %s" % args.log)
    log = open(args.log, errors="replace").read()
    cycles = expected["cycles"]
    if not re.search(r"^scan shift bench done after %d cycles" % cycles, log, re.M):
        raise CheckError("the simulation did not finish, see %s" % args.log)
    seen = {}
    for match in re.finditer(r"^chain (\d+) seen ([01xXzZ]+)\s*$", log, re.M):
        bits = match.group(2).lower().rjust(cycles, "0")
        seen[int(match.group(1))] = bits[::-1]
    report = Report("scan shift")
    for chain in expected["chains"]:
        index = chain["chain"]
        flops = len(chain["flops"])
        listed = expected["report"].get(str(index))
        label = "chain %d" % index
        report.check(not chain["fault"], "%s is one path from scan_in to scan_out in the netlist%s" % (
            label, " (" + chain["fault"] + ")" if chain["fault"] else ""))
        if listed:
            report.check(listed["flops"] == flops, "%s has %d flops in the netlist, %d in the chain report" % (
                label, flops, listed["flops"]))
            if flops:
                report.check(listed["first"] == chain["flops"][0] and listed["last"] == chain["flops"][-1],
                             "%s starts and ends at the flops that the chain report names" % label)
        if index not in seen:
            report.check(False, "%s: the simulation printed no result" % label)
            continue
        expected_length = listed["flops"] if listed else flops
        expected_inverted = chain["inversions"] % 2
        result = measure(expected["patterns"][index], seen[index])
        if result is None:
            unknown = seen[index].count("x") + seen[index].count("z")
            report.check(False, "%s: scan_out never repeats scan_in within %d cycles (%d unknown samples)" % (
                label, cycles, unknown))
            continue
        length, inverted = result
        report.check(length == expected_length and inverted == expected_inverted,
                     "%s shifts in %d cycles, %s, for a chain of %d flops and %d inversions" % (
                         label, length, "inverted" if inverted else "not inverted", expected_length,
                         chain["inversions"]))

    # SPARE FLIP-FLOPS
    spares = expected.get("spares")
    if spares is not None:
        used = set(spares["used"])
        free = [name for name in spares["flops"] if name not in used]
        stitched = ["%s in chain %d" % (name, spares["chains"][name]) for name in free if name in spares["chains"]]
        report.check(not stitched, "%d spare flip-flops outside SPARE_USED, none in a chain (%d in one%s)" % (
            len(free), len(stitched), ", first " + stitched[0] if stitched else ""))
        if spares["listed"]:
            placed = ["%s in chain %d" % (name, spares["chains"][name]) for name in spares["used"] if name in spares["chains"]]
            outside = ["%s outside every chain" % name for name in spares["used"] if name not in spares["chains"]]
            outside += ["%s not in the netlist" % name for name in spares["missing"]]
            report.check(not outside, "%d spare flip-flops of SPARE_USED, each in a chain: %s (%d faults%s)" % (
                len(used), ", ".join(placed) or "none", len(outside), ", first " + outside[0] if outside else ""))
    return report.finish()


# BROKEN CHAINS
def cut(args):
    """A copy of the netlist with the scan input or the scan enable of one flop tied low."""
    netlist = read_netlist(args.netlist)
    report = read_chain_report(args.chains)
    cells = read_liberty(args.liberty, {master for master, _ in netlist.instances.values()})
    chains = trace_chains(netlist, cells)
    flops = chains[args.chain]["flops"]
    if len(flops) < 3:
        raise CheckError("chain %d is too short to break" % args.chain)
    victim = flops[len(flops) // 2]
    text = open(args.netlist).read()
    start = text.find(" \\" + victim + " ")
    if start < 0:
        start = text.find(" " + victim + " ")
    if start < 0:
        raise CheckError("instance %s not found in the text" % victim)
    end = text.find(";", start)
    pin = args.pin
    changed = re.sub(r"\.%s\([^)]*\)" % pin, ".%s(1'b0)" % pin, text[start:end], count=1)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print("scan shift: chain %d broken at %s.%s, flop %d of %d (%d in the chain report)" % (
        args.chain, victim, pin, len(flops) // 2 + 1, len(flops), report.get(args.chain, {}).get("flops", 0)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", default="")
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--model", nargs="*", default=[])
    step.add_argument("--work", required=True)
    step.add_argument("--settings", default="")
    step = commands.add_parser("judge")
    step.add_argument("--work", required=True)
    step.add_argument("--log", required=True)
    step = commands.add_parser("cut")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--chain", type=int, required=True)
    step.add_argument("--pin", choices=["SI", "SE"], default="SI")
    step.add_argument("--out", required=True)
    step = commands.add_parser("table")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", default="")
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"prepare": prepare, "judge": judge, "cut": cut, "table": table}[args.command](args)


if __name__ == "__main__":
    sys.exit(run(main))
