import argparse
import collections
import random
import re
import sys

LANES = 4096
MASK = (1 << LANES) - 1
OUTPUTS = {"Y", "QN", "L", "H", "CON", "SN", "GCLK"}
STATUS = 0x04
REGISTERS = (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14)


# NETLIST, LIBERTY AND PLACES
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip().replace("\\", "") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.replace("\\", "")] = (master, pins)
    return cells


def read_functions(paths):
    functions = {}
    for path in paths:
        text = open(path).read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[cell] = pins
    return functions


def read_places(path):
    places = {}
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def index(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def is_state(master):
    return master.startswith(("SDFH", "DFF", "fakeram", "ICG", "TIE"))


def compile_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(re.sub(r"\b([A-Za-z]\w*)\b", lambda m: 'v["%s"]' % m.group(1), text), "function", "eval")


# RANDOM SIMULATION
# Every net in the cones of the register block's flip-flops is evaluated on a few thousand lanes at
# once. Addresses and sizes are drawn mostly from the register map, so that each decode is seen often.
class Cone:
    def __init__(self, cells, functions, seed):
        self.cells = cells
        self.functions = functions
        self.drivers, self.loads = index(cells)
        self.values = {}
        self.code = {}
        self.random = random.Random(seed)

    def lanes(self, chooser):
        value = 0
        for lane in range(LANES):
            if chooser(lane):
                value |= 1 << lane
        return value

    def drive_inputs(self):
        draw = self.random
        addresses = [draw.choice(list(REGISTERS) + [STATUS, STATUS, draw.getrandbits(8), 0x05, 0x06, 0x07, 0x84, 0x44, 0x24])
                     for _ in range(LANES)]
        sizes = [draw.choice([2, 2, 2, 0, 1, 3, 6]) for _ in range(LANES)]
        for bit in range(8):
            self.values["ahb_haddr[%d]" % bit] = self.lanes(lambda lane: (addresses[lane] >> bit) & 1)
        for bit in range(3):
            self.values["ahb_hsize[%d]" % bit] = self.lanes(lambda lane: (sizes[lane] >> bit) & 1)
        for port in ("ahb_hsel", "ahb_hready", "ahb_htrans[1]", "rst_fab_n", "ahb_hwrite"):
            share = 0.3 if port == "ahb_hwrite" else 0.8
            self.values[port] = self.lanes(lambda lane: draw.random() < share)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or is_state(self.cells[driver[0]][0]):
                self.values[current] = self.random.getrandbits(LANES)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.cells[name]
            missing = [n for p, n in pins.items() if p not in OUTPUTS and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.code:
                if pin not in self.functions.get(master, {}):
                    raise SystemExit("access count: no Liberty function for %s/%s" % (master, pin))
                self.code[key] = compile_function(self.functions[master][pin])
            inputs = {p: self.values[n] for p, n in pins.items() if p not in OUTPUTS}
            self.values[current] = eval(self.code[key], {}, {"v": inputs}) & MASK
            stack.pop()
        return self.values[net]


def equal(bits, value):
    result = MASK
    for position, bit in enumerate(bits):
        result &= bit if (value >> position) & 1 else ~bit & MASK
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the layout")
    parser.add_argument("--flop", required=True, help="the clk_fab spare flip-flop")
    parser.add_argument("--seed", type=int, default=15)
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO stage")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    places = read_places(args.def_path)
    cone = Cone(cells, functions, args.seed)
    problems = []

    def register(prefix):
        names = [name for name in cells if name == prefix or name.startswith(prefix + "$")]
        if len(names) != 1:
            raise SystemExit("access count: %d cells match %s" % (len(names), prefix))
        return names[0]

    if args.flop not in cells or not cells[args.flop][0].startswith("SDFH"):
        raise SystemExit("access count: no spare flip-flop %s" % args.flop)
    cluster = args.flop.rsplit("_", 1)[0]
    flop_x, flop_y = places[args.flop]

    # EVALUATE THE REGISTER BLOCK
    cone.drive_inputs()
    regs = [name for name in cells if name.startswith("u_regs.") and "D" in cells[name][1]]
    for name in regs:
        cone.value(cells[name][1]["D"])
    values = cone.values

    # TERMS OF THE RTL
    # The register value of a scan flip-flop is the complement of its QN.
    def state(prefix):
        return ~values[cells[register(prefix)][1]["QN"]] & MASK

    address = [values["ahb_haddr[%d]" % bit] for bit in range(8)]
    size = [values["ahb_hsize[%d]" % bit] for bit in range(3)]
    write = values["ahb_hwrite"]
    ready = values["ahb_hready"]
    reset_n = values["rst_fab_n"]
    transfer = values["ahb_hsel"] & ready & values["ahb_htrans[1]"]
    known = 0
    for item in REGISTERS:
        known |= equal(address, item)
    legal = known & equal(size, 2) & (~write & MASK | equal(address, 0))
    load = transfer & ~write & MASK & legal
    decode = equal(address, STATUS)
    hreadyout = state("u_regs.hreadyout_q")
    first_error_cycle = ~hreadyout & MASK
    hrdata4 = register("u_regs.hrdata_q[4]")
    hrdata4_d = cells[hrdata4][1]["D"]

    terms = [
        ("set", "first ERROR cycle, the complement of hreadyout_q", first_error_cycle),
        ("reset", "rst_fab_n", reset_n),
        ("reset_n", "rst_fab_n inverted", ~reset_n & MASK),
        ("decode", "STATUS decode, haddr = 0x04", decode),
        ("load", "read-data load enable", load),
        ("load_n", "read-data load enable inverted", ~load & MASK),
        ("reset_load_n", "NAND of rst_fab_n and the read-data load enable", ~(reset_n & load) & MASK),
    ]
    by_value = collections.defaultdict(list)
    for net, value in values.items():
        by_value[value].append(net)

    def distance(net):
        ends = [places[name] for name, _ in cone.loads.get(net, []) if name in places]
        driver = cone.drivers.get(net)
        if driver and driver[0] in places:
            ends.append(places[driver[0]])
        if not ends:
            return 1e9
        return min(abs(x - flop_x) + abs(y - flop_y) for x, y in ends)

    chosen = {}
    print("TERMS")
    for key, label, value in terms:
        nets = sorted(by_value.get(value, []), key=lambda net: (distance(net), net))
        nets = [net for net in nets if not net.startswith(("ahb_", "rst_"))] or nets
        if not nets:
            print("  %-13s %-55s no net" % (key, label))
            chosen[key] = None
            continue
        chosen[key] = nets[0]
        others = ", ".join(nets[1:4])
        print("  %-13s %-55s %s (%.1f um from the flip-flop)%s" % (
            key, label, nets[0], distance(nets[0]), "; also " + others if others else ""))

    # HREADY IN THE LOAD ENABLE
    # The clear must hold ahb_hready; the load enable that it reuses does if no lane with hready low loads.
    load_without_ready = load & ~ready & MASK
    print("  read-data load enable with ahb_hready low in %d of %d lanes" % (bin(load_without_ready).count("1"), LANES))
    if load_without_ready:
        problems.append("the read-data load enable does not hold ahb_hready")

    # The hrdata_q[4] input is 0 at every STATUS read, so the flag can join it with an XOR.
    status_read = reset_n & load & decode
    if values[hrdata4_d] & status_read:
        problems.append("hrdata_q[4]'s input is not 0 at a STATUS read")
    print("  hrdata_q[4] input %s, 0 at every STATUS read in %d lanes" % (hrdata4_d, bin(status_read).count("1")))
    for key in ("set", "reset", "reset_n", "decode", "reset_load_n"):
        if chosen[key] is None:
            problems.append("no net carries %s" % key)

    # SPARE CELLS OF THE CLUSTER
    needs = [("decode_flag_n", "NAND2x1", "nand2_0"), ("status_clear", "NOR2x1", "nor2_0"),
             ("clear_hold", "NOR2x1", "nor2_1"), ("next_n", "AOI22x1", "aoi22"), ("hrdata_d", "XOR2x1", "xor2")]
    print("SPARES")
    spares = {}
    for net, master, role in needs:
        name = "%s_%s" % (cluster, role)
        if name not in cells or not cells[name][0].startswith(master):
            problems.append("cluster %s has no %s %s" % (cluster, master, role))
            continue
        spares[role] = name
        print("  %-22s %-20s drives %s" % (name, cells[name][0], net))

    # SCAN SPLICE
    # The spare goes between the two flip-flops of the clk_fab chain where it adds the least wire.
    chain_flops = []
    drivers, loads = cone.drivers, cone.loads

    def next_scan_input(net):
        search = [net]
        seen = set()
        while search:
            current = search.pop(0)
            for name, pin in loads.get(current, []):
                if pin == "SI":
                    return name, current
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if master.startswith(("BUF", "HB", "INV")) and name not in seen and "Y" in pins:
                    seen.add(name)
                    search.append(pins["Y"])
        return None

    chain_line = [line for line in open(args.chains) if " clk_fab " in line]
    if len(chain_line) != 1:
        raise SystemExit("access count: no single clk_fab chain in %s" % args.chains)
    chain_index = int(chain_line[0].split()[1])
    head = "scan_in[%d]" % chain_index
    net = head
    while True:
        found = next_scan_input(net)
        if found is None:
            break
        name, _ = found
        chain_flops.append(name)
        net = cells[name][1]["QN"]
    expected = int(chain_line[0].split()[3])
    print("SCAN\n  clk_fab chain %d: %d flip-flops traced, %d in the chain report" % (chain_index, len(chain_flops), expected))
    if len(chain_flops) != expected:
        problems.append("the clk_fab chain traced to %d flip-flops, not %d" % (len(chain_flops), expected))
    best = None
    for previous, following in zip(chain_flops, chain_flops[1:]):
        px, py = places[previous]
        nx, ny = places[following]
        added = (abs(px - flop_x) + abs(py - flop_y) + abs(flop_x - nx) + abs(flop_y - ny)
                 - abs(px - nx) - abs(py - ny))
        if best is None or added < best[0]:
            best = (added, previous, following)
    added, previous, following = best
    link = cells[previous][1]["QN"]
    feed = cells[following][1]["SI"]
    buffers = []
    net = link
    while net != feed:
        found = [(name, pin) for name, pin in loads.get(net, []) if cells[name][0].startswith(("BUF", "HB", "INV"))
                 and next_scan_input(cells[name][1]["Y"]) and next_scan_input(cells[name][1]["Y"])[0] == following]
        if not found:
            break
        buffers.append(found[0][0])
        net = cells[found[0][0]][1]["Y"]
    print("  splice after %s, before %s, %.2f um of added wire" % (previous, following, added))
    print("  buffers on the opened hop: %s" % (", ".join("%s (%s)" % (b, cells[b][0]) for b in buffers) or "none"))
    scan_enable = cells[previous][1]["SE"]

    if problems:
        for problem in problems:
            print("access count: FAIL, %s" % problem)
        sys.exit(1)

    # PLAN
    with open(args.plan, "w") as plan:
        plan.write("# Written by flow/access_count.py from %s\n" % args.netlist)
        plan.write("set access_flop {%s}\n" % args.flop)
        for key in ("set", "reset", "reset_n", "decode", "reset_load_n"):
            plan.write("set access_net(%s) {%s}\n" % (key, chosen[key]))
        plan.write("set access_hrdata {%s}\n" % hrdata4)
        for role, name in spares.items():
            plan.write("set access_spare(%s) {%s}\n" % (role, name))
        plan.write("set access_scan_previous {%s}\n" % previous)
        plan.write("set access_scan_next {%s}\n" % following)
        plan.write("set access_scan_enable {%s}\n" % scan_enable)
        hop_load = (buffers[0], "A") if buffers else (following, "SI")
        plan.write("set access_scan_load {%s %s}\n" % hop_load)
    print("access count: plan written to %s" % args.plan)


if __name__ == "__main__":
    main()
