#!/usr/bin/env python3
"""Hold buffers of a finished layout by endpoint group and by clock gate."""

import argparse
import re
import sys
from collections import Counter

GROUPS = ["macro inputs", "port paths", "scan hops", "register to register"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "GCLK", "Q", "QN"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    driver = {}
    clock_of = {}
    cells = {}
    body = text[text.find(";", text.find("module")) + 1:]
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS and net:
                driver[net] = name
        if "CLK" in connections:
            clock_of[name] = connections["CLK"]
    if not cells:
        fail(f"no cell instance read from {path}")
    return cells, driver, clock_of


def read_buffers(path):
    """Rows of the flow's table; a group name may hold a comma, the other fields never do."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != "buffer,cell,source,load,group,added":
        fail(f"{path} does not start with the header of a hold buffer table")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) < 6 or fields[-1] not in ("0", "1") or not re.fullmatch(r"hold\d+", fields[0]):
            fail(f"unparsed line {number} in {path}: {line}")
        rows.append({"buffer": fields[0], "cell": fields[1], "source": fields[2], "load": fields[3],
                     "group": ",".join(fields[4:-1]), "added": fields[-1]})
    if not rows:
        fail(f"no hold buffer listed in {path}")
    return rows


def read_starts(paths):
    """Endpoint to startpoint, from the endpoint tables of the hold repairs."""
    starts = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not lines or lines[0] != "scene,endpoint,startpoint,slack_ps,group":
            fail(f"{path} does not start with the header of a hold endpoint table")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split(",")
            if len(fields) < 5:
                fail(f"unparsed line {number} in {path}: {line}")
            starts.setdefault(fields[1], fields[2])
    return starts


def gate_of(instance, cells, driver, clock_of):
    """The first clock gate met walking back from a register's clock pin, or 'free'."""
    net = clock_of.get(instance)
    for _ in range(64):
        if net is None or net not in driver:
            return "free"
        source = driver[net]
        cell, connections = cells[source]
        if cell.startswith("ICG"):
            return source
        if not cell.startswith("BUF") and not cell.startswith("INV"):
            return "free"
        net = connections.get("A")
    return "free"


def group_of(row):
    source, load = row["source"], row["load"]
    if row["group"] == "SRAM inputs":
        return "macro inputs"
    if "/" not in source or "/" not in load:
        return "port paths"
    if load.endswith("/SI"):
        return "scan hops"
    return "register to register"


def instance_of(pin):
    return pin.rsplit("/", 1)[0].replace("\\", "") if "/" in pin else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--buffers", required=True, help="hold_buffers.csv of the routed repair")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--gates", nargs="*", default=[], help="clock gates to count buffers for")
    parser.add_argument("--endpoints", nargs="*", default=[],
                        help="hold_endpoints.csv of the repairs, for the start of each buffered path")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    rows = read_buffers(args.buffers)
    cells, driver, clock_of = read_netlist(args.netlist)
    for gate in args.gates:
        if gate not in cells or not cells[gate][0].startswith("ICG"):
            fail(f"no clock gate {gate} in {args.netlist}")
    missing = [row["buffer"] for row in rows if row["buffer"] not in cells]
    if missing:
        fail(f"{len(missing)} listed buffers are not in {args.netlist}, first {missing[0]}")

    starts = read_starts(args.endpoints)
    groups = Counter(group_of(row) for row in rows)
    by_gate = Counter()
    for row in rows:
        launch = instance_of(starts.get(row["load"].replace("\\", ""), row["source"]))
        capture = instance_of(row["load"])
        gates = {gate_of(name, cells, driver, clock_of) for name in (launch, capture) if name in cells}
        for gate in args.gates:
            if gate in gates:
                by_gate[gate, group_of(row)] += 1

    label = f" {args.label}" if args.label else ""
    print(f"hold buffers{label}: {len(rows)}")
    for group in GROUPS:
        print(f"  {group}: {groups[group]}")
    for gate in args.gates:
        total = sum(by_gate[gate, group] for group in GROUPS)
        detail = ", ".join(f"{group} {by_gate[gate, group]}" for group in GROUPS if by_gate[gate, group])
        print(f"  behind {gate} (launch or capture): {total}" + (f" ({detail})" if detail else ""))


if __name__ == "__main__":
    main()
