#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_groups as groups_report  # noqa: E402
from power_groups import Failure, fail, mw, table  # noqa: E402

LOADS_HEADER = ["kind", "name", "edges", "loads", "changes"]
FREE_CLOCK = "clk_core"
FABRIC_CLOCK = "clk_fab"
GATE_SUFFIX = ".u_icg"
FEEDERS_SHOWN = 3


# LOAD COUNTS
def read_loads(path):
    if not os.path.isfile(path):
        fail(f"no load counts {path}")
    groups, gates, pairs = {}, {}, None
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != LOADS_HEADER:
            fail(f"{path} line 1: header {','.join(header)!r}, expected {','.join(LOADS_HEADER)!r}")
        for line_number, line in enumerate(handle, 2):
            where = f"{path} line {line_number}"
            fields = line.rstrip("\n").split(",")
            if len(fields) != len(LOADS_HEADER) or not fields[1]:
                fail(f"{where}: cannot be parsed ({line.rstrip()!r})")
            kind, name = fields[0], fields[1]
            try:
                edges, loads, changes = (int(text) for text in fields[2:])
            except ValueError:
                fail(f"{where}: the counts are not whole numbers ({line.rstrip()!r})")
            if min(edges, loads, changes) < 0:
                fail(f"{where}: a count is negative")
            if kind == "group":
                if name in groups:
                    fail(f"{where}: group {name} appears twice")
                if loads > edges or changes > edges:
                    fail(f"{where}: {name} loads or changes in more cycles than its clock has edges")
                groups[name] = (edges, loads, changes)
            elif kind == "gate":
                if name in gates:
                    fail(f"{where}: gate {name} appears twice")
                # The gate's output edges and the cycles of its enable are counted apart, and must agree.
                if loads != changes:
                    fail(f"{where}: gate {name} opened {loads} times, but its enable was high in {changes} cycles")
                gates[name] = (edges, loads)
            elif kind == "pairs":
                if pairs is not None:
                    fail(f"{where}: a second line of pairs")
                pairs = (edges, loads, changes)
            else:
                fail(f"{where}: unknown kind {kind!r}")
    if not groups:
        fail(f"{path} holds no group")
    if pairs is None:
        fail(f"{path} has no line of pairs")
    if pairs[1] == 0:
        fail(f"{path}: no pair was delivered")
    return groups, gates, pairs


# POWER TABLE
def read_power(path):
    if not os.path.isfile(path):
        fail(f"no power table {path}")
    try:
        with open(path, encoding="utf-8") as handle:
            return groups_report.parse_table(path, handle)
    except UnicodeDecodeError as error:
        fail(f"{path} is not text ({error})")


def group_of(name):
    return groups_report.REGISTER_NAME.match(name).group(1)


# CLOCK OF EACH FLOP
def clock_source(net, graph, netlist, kinds, known):
    driver, _, _, in_nets, _ = graph
    path = []
    while net not in known:
        path.append(net)
        source = driver.get(net)
        if source is None:
            fail(f"clock net {net} has no driver")
        if source < 0:
            known[net] = net
            break
        name = netlist.names[source]
        if kinds[source] == "gate":
            known[net] = name[:-len(GATE_SUFFIX)] if name.endswith(GATE_SUFFIX) else name
            break
        if kinds[source] != "logic" or len(in_nets[source]) != 1:
            fail(f"clock net {net} is driven by {name} ({netlist.cells[source]}), which is no buffer")
        net = in_nets[source][0]
    for step in path:
        known[step] = known[net]
    return known[path[0]] if path else known[net]


def clock_label(source):
    if source == FREE_CLOCK:
        return "free"
    if source == FABRIC_CLOCK:
        return FABRIC_CLOCK
    return source


# WHAT FEEDS THE D PINS
def source_sets(netlist, kinds, graph):
    driver, loads, out_nets, in_nets, _ = graph
    names = netlist.names
    logic = [index for index, kind in enumerate(kinds) if kind == "logic"]
    order = groups_report.topological(logic, out_nets, loads, names)
    interned = {}
    reached = {}

    def of_net(net):
        source = driver[net]
        if source < 0:
            return frozenset([f"port {net.split('[')[0]}"])
        kind = kinds[source]
        if kind == "register":
            return frozenset([group_of(names[source])])
        if kind in ("macro", "gate"):
            return frozenset([names[source]])
        return reached[source]

    for index in order:
        found = frozenset().union(*(of_net(net) for net in in_nets[index])) if in_nets[index] else frozenset()
        reached[index] = interned.setdefault(found, found)
    return of_net


# Control registers reach every D pin of a group through its load multiplexer, as the group itself does, so
# feeders that reach as many pins are listed widest first, which puts the data ahead of the control.
def feeders_text(counts, group, widths):
    others = {name: count for name, count in counts.items() if name != group}
    if not others:
        return "itself only" if group in counts else "constants only"
    ranked = sorted(others.items(), key=lambda item: (-item[1], -widths(item[0]), item[0]))
    shown = [f"{name} ({count})" for name, count in ranked[:FEEDERS_SHOWN]]
    if len(ranked) > FEEDERS_SHOWN:
        shown.append(f"{len(ranked) - FEEDERS_SHOWN} more")
    if group in counts:
        shown.append(f"itself ({counts[group]})")
    return ", ".join(shown)


# RANKING
def run(options):
    counted, gates, pairs = read_loads(options.loads)
    rows = read_power(options.power)
    netlist = groups_report.read_netlist(options.netlist)
    kinds = groups_report.classify(netlist)

    table_groups = {}
    for name in rows:
        index = netlist.index.get(name)
        if index is not None and kinds[index] == "register":
            table_groups.setdefault(group_of(name), []).append(name)
    missing = sorted(set(counted) - set(table_groups))
    if missing:
        subject = "a group is" if len(missing) == 1 else f"{len(missing)} groups are"
        fail(f"{subject} in the load counts and missing from the power table: {', '.join(missing[:3])}")
    groups_report.compare(rows, netlist, kinds)
    graph = groups_report.build_graph(netlist)

    icg_rows = [(row[4], name) for name, row in rows.items()
                if netlist.index.get(name) is not None and kinds[netlist.index[name]] == "gate"]
    if not icg_rows:
        fail(f"{options.power} holds no clock gate")
    icg_w, icg_name = max(icg_rows)
    icg_mw = icg_w * 1e3

    core_edges, delivered, fab_edges = pairs
    known = {}
    of_net = source_sets(netlist, kinds, graph)
    out_nets = graph[2]

    def widths(source):
        if source.startswith("port "):
            port = source[len("port "):]
            width = netlist.widths.get(port)
            return abs(width[0] - width[1]) + 1 if width else 1
        if source in table_groups:
            return len(table_groups[source])
        index = netlist.index.get(source)
        return len(out_nets[index]) if index is not None else 1

    ranked = []
    for group, (edges, loads, changes) in counted.items():
        clocks = Counter()
        feeders = Counter()
        internal = 0.0
        for name in table_groups[group]:
            index = netlist.index[name]
            pins = netlist.pins[index]
            clock = [net for pin, net in pins if pin in groups_report.CLOCK_PINS]
            data = [net for pin, net in pins if pin == "D"]
            if len(clock) != 1 or len(data) != 1:
                fail(f"{name} has {len(clock)} clock and {len(data)} D connections, expected one each")
            clocks[clock_source(clock[0], graph, netlist, kinds, known)] += 1
            for source in of_net(data[0]):
                feeders[source] += 1
            internal += rows[name][1] * 1e3
        if len(clocks) != 1:
            fail(f"{group} is clocked from {', '.join(sorted(clocks))}, so it is no single group")
        source = next(iter(clocks))
        if source == FREE_CLOCK:
            expected = core_edges
        elif source == FABRIC_CLOCK:
            expected = fab_edges
        elif source in gates:
            expected = gates[source][1]
        else:
            fail(f"{group} is clocked by {source}, which has no line in the load counts")
        # The netlist's clock and the monitor's clock of a group must be the same clock.
        if edges != expected:
            fail(f"{group} is clocked by {source} in the netlist, which has {expected} edges in the run, "
                 f"but its monitor counted {edges}")
        rate = loads / edges if edges else 0.0
        saving = internal * (1.0 - rate) - icg_mw
        ranked.append({
            "group": group, "flops": len(table_groups[group]), "clock": clock_label(source),
            "edges": edges / delivered, "loads": loads / delivered, "changes": changes / delivered,
            "rate": rate, "internal": internal, "saving": saving, "feeders": feeders_text(feeders, group, widths),
        })
    ranked.sort(key=lambda item: (-item["saving"], item["group"]))
    return ranked, gates, pairs, icg_mw, icg_name


def write(options, ranked, gates, pairs, icg_mw, icg_name):
    core_edges, delivered, fab_edges = pairs
    title = f"Register groups by the saving of a clock gate, {options.label}"
    lines = [
        f".. Written by analysis/power/rank_groups.py from {options.power}, {options.netlist} and {options.loads}.",
        "",
        title,
        "=" * len(title),
        "",
        f"The run delivered {delivered} pairs in {core_edges:,} clk_core and {fab_edges:,} clk_fab cycles. "
        "A group's rate is its load cycles over the edges of its own clock, which for a group behind a unit "
        "gate are the gate's open cycles. The clock-pin power is the flops' internal power in the power table. "
        f"The saving is that power times one less the rate, less {mw(icg_mw)} mW for the new gate, the power "
        f"of {icg_name}, the costliest clock gate in the table. It leaves out the leaf buffers that a gate "
        "would also stop and the hold buffers that it may cost.",
        "",
    ]
    body = []
    for position, item in enumerate(ranked, 1):
        body.append([str(position), item["group"], f"{item['flops']:,}", item["clock"], f"{item['edges']:.2f}",
                     f"{item['loads']:.2f}", f"{item['changes']:.2f}", f"{item['rate']:.3f}",
                     mw(item["internal"]), mw(item["saving"]), item["feeders"]])
    lines += table(["rank", "group", "flops", "clock", "edges per pair", "loads per pair", "changes per pair",
                    "load rate", "clock-pin mW", "saving mW", "D pins fed from (flops)"], body, "rlrlrrrrrrl")
    lines += ["", "Clock gates", "-----------", ""]
    gate_rows = [[name, f"{opened:,}", f"{opened / delivered:.2f}", f"{opened / edges:.3f}" if edges else "0.000"]
                 for name, (edges, opened) in sorted(gates.items())]
    lines += table(["gate", "open cycles", "per pair", "open rate"], gate_rows, "lrrr")
    partial = options.out + ".part"
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, options.out)


def main():
    parser = argparse.ArgumentParser(description="Register groups ranked by the saving of a clock gate")
    parser.add_argument("--power", required=True, help="per-instance power table of a sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist that the run judged")
    parser.add_argument("--loads", required=True, help="load counts of the workload run")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--label", default="release 1.6", help="title of the report")
    options = parser.parse_args()
    try:
        ranked, gates, pairs, icg_mw, icg_name = run(options)
        write(options, ranked, gates, pairs, icg_mw, icg_name)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    for position, item in enumerate(ranked[:10], 1):
        print(f"{position:2d} {item['group']:32s} {item['clock']:20s} loads/pair {item['loads']:6.2f} "
              f"rate {item['rate']:.3f} clock-pin {mw(item['internal'])} mW saving {mw(item['saving'])} mW")
    print(f"rank groups: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
