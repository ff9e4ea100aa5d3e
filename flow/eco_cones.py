import argparse
import collections
import re
import sys


# LIBERTY PIN DIRECTIONS
def pin_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


# NETLIST
def read_netlist(path):
    text = open(path).read()
    ports = set()
    for kind, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(","):
            name = name.strip()
            if not width:
                ports.add(name)
                continue
            high, low = (int(value) for value in width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add("%s[%d]" % (name, bit))
    instances = {}
    for master, name, body in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def register_name(instance):
    return instance.split("$")[0]


def is_register(master):
    return master.startswith("DFF")


def tcl_word(text):
    return "{" + text + "}"


# CONES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--new", nargs="*", default=[], help="registers that the start database lacks")
    parser.add_argument("--patched", nargs="*", default=[],
                        help="registers whose cones the ECO patches by hand")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.liberty)
    ports, instances = read_netlist(args.netlist)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit("eco cones: no Liberty cell %s for %s" % (master, name))
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction == "output":
                driver[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                sys.exit("eco cones: no direction for %s/%s" % (master, pin))

    registers = {}
    for name, (master, pins) in instances.items():
        if is_register(master):
            registers.setdefault(register_name(name), []).append(name)
    chosen = []
    for register in args.registers:
        found = registers.get(register, [])
        if len(found) != 1:
            sys.exit("eco cones: register %s matches %d flops of %s" % (register, len(found), args.netlist))
        chosen.append(found[0])

    # Each cone runs back from a D pin to register outputs, ports and constants.
    cells = {}
    leaves = {}

    def leaf_of(net):
        if net in ("1'b0", "1'b1"):
            return "const:" + net[-1]
        if net in ports and net not in driver:
            return "port:" + net
        source, pin = driver[net]
        master = instances[source][0]
        if is_register(master):
            return "reg:%s:%s" % (register_name(source), pin)
        return None

    def walk(net):
        if net in leaves or net in cells:
            return
        leaf = leaf_of(net)
        if leaf:
            leaves[net] = leaf
            return
        source, _ = driver[net]
        master, pins = instances[source]
        for pin, output_net in pins.items():
            if directions[master][pin] == "output":
                cells[output_net] = source
        for pin, input_net in pins.items():
            if directions[master][pin] == "input":
                walk(input_net)

    for flop in chosen:
        walk(instances[flop][1]["D"])
    cone_cells = sorted(set(cells.values()))

    # Every load of a new register must sit in a copied cone, or in a cone that the ECO patches by hand.
    inside = set(cone_cells) | set(chosen)
    outside = collections.Counter()
    for flop in chosen:
        if register_name(flop) not in args.new:
            continue
        for pin, net in instances[flop][1].items():
            if directions[instances[flop][0]][pin] != "output":
                continue
            for load, _ in loads[net]:
                if load in inside:
                    continue
                target = register_name(load) if is_register(instances[load][0]) else None
                outside[target or load] += 1
    # A load outside the cones is followed forward to the registers that it reaches.
    unexplained = []
    for load in outside:
        reached = set()
        pending = [load]
        seen = set()
        while pending:
            item = pending.pop()
            if item in seen:
                continue
            seen.add(item)
            if item not in instances:
                reached.add(item)
                continue
            master, pins = instances[item]
            if is_register(master):
                reached.add(register_name(item))
                continue
            for pin, net in pins.items():
                if directions[master][pin] == "output":
                    pending.extend(name for name, _ in loads[net])
        for target in reached:
            if not any(re.fullmatch(pattern, target) for pattern in args.patched):
                unexplained.append("%s (through %s)" % (target, load))

    # Internal nets get new names, since the database names its nets differently.
    net_names = {}
    for index, net in enumerate(sorted(cells)):
        net_names[net] = "eco_net_%d" % index

    def reference(net):
        if net in leaves:
            return leaves[net]
        return "net:" + net_names[net]

    with open(args.out, "w") as handle:
        handle.write("# Written by flow/eco_cones.py from %s.\n" % args.netlist)
        handle.write("set eco_registers {\n")
        for flop in chosen:
            master, pins = instances[flop]
            handle.write("  {%s %s %s %s}\n" % (tcl_word(register_name(flop)), tcl_word(flop), master,
                                                 tcl_word(reference(pins["D"]))))
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for index, cell in enumerate(cone_cells):
            master, pins = instances[cell]
            connections = []
            for pin in sorted(pins):
                net = pins[pin]
                if directions[master][pin] == "output":
                    connections.append("%s %s" % (pin, tcl_word("net:" + net_names[net]) if net in cells
                                                  else "{open}"))
                else:
                    connections.append("%s %s" % (pin, tcl_word(reference(net))))
            handle.write("  {eco_cell_%d %s {%s}}\n" % (index, master, " ".join(connections)))
        handle.write("}\n")

    print("eco cones: %d registers, %d cells, %d leaves (%d register outputs, %d ports, %d constants)" % (
        len(chosen), len(cone_cells), len(set(leaves.values())),
        len({leaf for leaf in leaves.values() if leaf.startswith("reg:")}),
        len({leaf for leaf in leaves.values() if leaf.startswith("port:")}),
        len({leaf for leaf in leaves.values() if leaf.startswith("const:")})))
    for master, count in collections.Counter(instances[cell][0] for cell in cone_cells).most_common():
        print("  %-28s %d" % (master, count))
    if unexplained:
        for load in sorted(unexplained):
            print("eco cones: FAIL, a load of a copied register lies outside every cone: %s" % load)
        sys.exit(1)


if __name__ == "__main__":
    main()
