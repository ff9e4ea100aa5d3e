import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")

# Table order, names and checks of the interface groups that the timing script reports in each mode.
BOTH = ("setup", "hold")
GROUPS = {
    "func": [("west_inputs", "west inputs (in_data, in_valid)", BOTH),
             ("in_ready", "in_ready", BOTH),
             ("east_outputs", "east outputs (out_data, out_digits, out_valid)", BOTH),
             ("out_ready", "out_ready", BOTH),
             ("ahb_inputs", "AHB-Lite inputs", BOTH),
             ("ahb_outputs", "AHB-Lite outputs", BOTH),
             ("rst_core_n", "rst_core_n", BOTH),
             ("rst_core_n_crossing", "rst_core_n to the clk_fab synchronizer", ("setup",)),
             ("rst_fab_n", "rst_fab_n", BOTH)],
    "shift": [("scan_in", "scan_in", BOTH),
              ("scan_out", "scan_out", BOTH)],
}

# Ports of each group, for the self-test's edit of a Liberty copy.
GROUP_PINS = {
    "west_inputs": r"in_data\[\d+\]|in_valid",
    "out_ready": r"out_ready",
    "scan_in": r"scan_in\[\d+\]",
}


class CheckError(Exception):
    pass


# HARNESS NETLIST
def liberty_ports(path):
    """The ports of the one cell in a timing model, in the order of the file, with their bus ranges."""
    text = open(path).read()
    ranges = {}
    for match in re.finditer(r'type \("(\w+)"\) \{(.*?)\}', text, re.S):
        start = re.search(r"bit_from : (\d+);", match.group(2))
        end = re.search(r"bit_to : (\d+);", match.group(2))
        if not start or not end:
            raise CheckError("%s: bus type %s has no bit range" % (path, match.group(1)))
        ranges[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    cells = re.findall(r'^  cell \("(\w+)"\)', text, re.M)
    if len(cells) != 1:
        raise CheckError("%s holds %d cells, not one" % (path, len(cells)))
    ports = []
    pattern = r'^    (pin|bus)\("([^"\[\]]+)"\) \{\s*(?:bus_type : (\w+);\s*)?direction : (\w+);'
    for kind, name, bus_type, direction in re.findall(pattern, text, re.M):
        if direction not in ("input", "output"):
            raise CheckError("%s: port %s has direction %s" % (path, name, direction))
        if kind == "bus" and bus_type not in ranges:
            raise CheckError("%s: bus %s has no type" % (path, name))
        ports.append((name, direction, ranges[bus_type] if kind == "bus" else None))
    if not ports:
        raise CheckError("%s: no ports found" % path)
    return cells[0], ports


def harness(args):
    cell, ports = liberty_ports(args.liberty)
    names = [name for name, _, _ in ports]
    lines = ["// Written by tests/checks/model_check.py from %s." % os.path.basename(args.liberty),
             "module %s (%s);" % (args.top, ", ".join(names))]
    for name, direction, bits in ports:
        lines.append("  %s %s%s;" % (direction, "[%d:%d] " % bits if bits else "", name))
    lines.append("  %s u_block (%s);" % (cell, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("harness: %s around %s, %d ports" % (args.top, cell, len(ports)))
    return 0


# RESULTS
def read_results(folder, side, labels):
    """{label: {(mode, corner, group, check): slack in ps}} of the four sessions of one side."""
    slacks = {label: {} for label in labels}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, "%s_%s.txt" % (mode, corner))
            if not os.path.isfile(path):
                raise CheckError("%s %s %s: no result file %s" % (side, mode, corner, path))
            expected = {(label, group, check) for label in labels for group, _, checks in GROUPS[mode]
                        for check in checks}
            for number, line in enumerate(open(path).read().splitlines(), 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "reference" and len(words) == 6 and side == "block":
                    continue
                if words[0] not in labels or len(words) != 6 or (words[1], words[2]) != (mode, corner):
                    raise CheckError("%s:%d: unparsed line: %s" % (path, number, line))
                label, group, check, value = words[0], words[3], words[4], words[5]
                if (label, group, check) not in expected:
                    raise CheckError("%s:%d: unknown or repeated group or check: %s" % (path, number, line))
                if value == "none":
                    raise CheckError("%s:%d: %s %s has no constrained path on the %s side" % (
                        path, number, group, check, side))
                try:
                    slacks[label][(mode, corner, group, check)] = float(value)
                except ValueError:
                    raise CheckError("%s:%d: unparsed slack: %s" % (path, number, line))
                expected.discard((label, group, check))
            if expected:
                raise CheckError("%s: missing %s" % (path, ", ".join("%s %s %s" % item for item in sorted(expected))))
    return slacks


# Groups whose bound ignores clock latency, with the clock whose tree the model's arcs hold.
LATENCY_FREE = {"rst_core_n_crossing": "clk_fab"}


def clock_insertion(path, clock):
    """The model's insertion delay of a clock for its sharpest edge: the least rise value of the clock
    pin's min_clock_tree_path arc."""
    text = open(path).read()
    pin = re.search(r'\n    pin\("%s"\) \{(.*?)\n    \}' % re.escape(clock), text, re.S)
    if not pin:
        raise CheckError("%s: no pin %s" % (path, clock))
    arc = re.search(r"timing_type : min_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([^\"]+)\"\)", pin.group(1))
    if not arc:
        raise CheckError("%s: no min_clock_tree_path arc on %s" % (path, clock))
    return min(float(value) for value in arc.group(1).split(","))


def compare(args):
    block = read_results(args.block, "block", ("slack", "no_crpr"))
    model = read_results(args.model, "model", ("slack",))["slack"]
    # A bound that ignores clock latency can't take out the tree that the model's setup arc holds, so the
    # model reads such a path better by that clock's insertion, which is taken off its slack here. The MSM
    # core must do the same where it bounds the path.
    libraries = dict(item.split("=", 1) for item in args.liberty)
    for (mode, corner, group, check) in list(model):
        if group in LATENCY_FREE:
            key = "%s_%s" % (mode, corner)
            if key not in libraries:
                raise CheckError("no model given for %s %s to read the insertion of %s" % (mode, corner, LATENCY_FREE[group]))
            model[(mode, corner, group, check)] -= clock_insertion(libraries[key], LATENCY_FREE[group])
    rows = []
    for mode in MODES:
        for group, label, checks in GROUPS[mode]:
            for corner, check in (("SS", "setup"), ("FF", "hold"), ("SS", "hold"), ("FF", "setup")):
                if check not in checks:
                    continue
                key = (mode, corner, group, check)
                difference = model[key] - block["no_crpr"][key]
                over = abs(difference) > args.tolerance
                rows.append((mode, group, label, corner, check, block["slack"][key], block["no_crpr"][key],
                             model[key], difference, over))

    with open(args.table, "w") as handle:
        handle.write("Worst boundary slack in ps of the block on its final layout and of its timing model in the"
                     " harness.\nThe block is also timed without clock reconvergence pessimism removal (no CRPR),"
                     " which the model\ncan't carry, and difference = model - that figure. Tolerance %.1f ps. The model's slack of a path\n"
                     "bounded without clock latency is taken less the capturing clock's insertion in the model.\n\n"
                     % args.tolerance)
        header = "%-6s %-46s %-6s %-6s %9s %9s %9s %11s" % (
            "mode", "group", "corner", "check", "block", "no CRPR", "model", "difference")
        handle.write(header + "\n" + "-" * len(header) + "\n")
        for mode, _, label, corner, check, block_slack, without_crpr, model_slack, difference, over in rows:
            handle.write("%-6s %-46s %-6s %-6s %9.1f %9.1f %9.1f %+11.1f%s\n" % (
                mode, label, corner, check, block_slack, without_crpr, model_slack, difference, "  OVER" if over else ""))
    print(open(args.table).read(), end="")

    failures = [row for row in rows if row[9]]
    for mode, group, _, corner, check, _, _, _, difference, _ in failures:
        print("FAIL: %s %s %s %s differs by %+.1f ps, more than %.1f ps" % (
            mode, group, corner, check, difference, args.tolerance))
    largest = max([abs(row[8]) for row in rows if not row[9]] + [0.0])
    if failures:
        print("FAIL: %d of %d comparisons over the tolerance, largest difference of the others %.1f ps" % (
            len(failures), len(rows), largest))
        return 1
    print("PASS: %d comparisons within %.1f ps, largest difference %.1f ps" % (len(rows), args.tolerance, largest))
    return 0


# SELF-TEST INPUT
def skew(args):
    """Copies a timing model with the setup or hold arcs of one group's pins moved by some ps."""
    text = open(args.liberty).read()
    pins = re.compile(r"(?:%s)$" % GROUP_PINS[args.group])
    timing_type = "%s_rising" % args.check
    moved = 0

    def shift_values(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                         lambda number: "%g" % (float(number.group(0)) + args.ps), match.group(2))
        return match.group(1) + numbers + match.group(3)

    def shift_pin(match):
        nonlocal moved
        if not pins.match(match.group(2)):
            return match.group(0)
        body = match.group(3)
        parts = re.split(r"(\n      timing\(\) \{)", body)
        for index in range(2, len(parts), 2):
            if re.search(r"timing_type : %s;" % timing_type, parts[index]):
                parts[index] = re.sub(r'((?:rise|fall)_constraint\(\w+\) \{\s*values\()([^)]*)(\))', shift_values,
                                      parts[index])
                moved += 1
        return match.group(1) + "".join(parts)

    text = re.sub(r'(\n    pin\("([^"]+)"\) \{)(.*?)(?=\n    (?:pin|bus)\(|\n  \}\n)', shift_pin, text, flags=re.S)
    if moved == 0:
        raise CheckError("no %s arc of %s found in %s" % (args.check, args.group, args.liberty))
    with open(args.out, "w") as handle:
        handle.write(text)
    print("self-test model: %d %s arcs of %s moved by %+g ps in %s" % (moved, args.check, args.group, args.ps, args.out))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("harness")
    step.add_argument("--liberty", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("compare")
    step.add_argument("--block", required=True)
    step.add_argument("--model", required=True)
    step.add_argument("--tolerance", type=float, required=True)
    step.add_argument("--table", required=True)
    step.add_argument("--liberty", action="append", default=[], help="MODE_CORNER=path of each model")
    step = commands.add_parser("skew")
    step.add_argument("--liberty", required=True)
    step.add_argument("--group", choices=sorted(GROUP_PINS), required=True)
    step.add_argument("--check", choices=CHECKS, required=True)
    step.add_argument("--ps", type=float, required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"harness": harness, "compare": compare, "skew": skew}[args.command](args)
    except (CheckError, OSError) as error:
        print("FAIL: cannot check the timing models: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
