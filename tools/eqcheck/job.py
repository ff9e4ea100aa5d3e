import argparse
import os
import re
import shutil
import sys


def strip_ports(text, top, ports):
    """Turn the named outputs of the top module into internal wires, keeping their drivers."""
    header = re.search(r"module\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"the netlist has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--golden-x", default="free", choices=["free", "dont_care"])
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    reference = os.path.join(inputs, "reference.v")
    for needed in (reference, reference + ".boxes", args.netlist, *args.liberty):
        if not os.path.isfile(needed):
            sys.exit(f"missing input {needed}")
    if not args.clock:
        sys.exit("name at least one clock")

    with open(args.netlist) as source:
        netlist = source.read()
    if args.remove_port:
        netlist = strip_ports(netlist, args.top, args.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(netlist)

    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(path) for path in args.liberty)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # With two clocks the pulse and crossing guards cannot hold, so they are off and the
    # crossings are left to the sign-off crossing check.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = [item.split("=") for item in args.constant]
        if any(len(pair) != 2 or pair[1] not in ("0", "1") for pair in pairs):
            sys.exit("constants are NAME=0 or NAME=1")
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")
    if args.hints:
        if not os.path.isdir(args.hints):
            sys.exit(f"missing hints folder {args.hints}")
        shutil.copytree(args.hints, os.path.join(inputs, "hints"))
        lines.append("hints: ['in/hints']")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
