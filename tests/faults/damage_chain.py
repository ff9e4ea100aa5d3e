import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from scan_shift import read_liberty, read_netlist, trace_chains  # noqa: E402


def statement(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    for name in ("\\" + instance + " ", instance + " "):
        start = text.find(" " + name)
        if start >= 0:
            return start, text.index(";", start)
    sys.exit("instance %s not found" % instance)


def scan_input(text, instance):
    start, end = statement(text, instance)
    match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    if not match:
        sys.exit("%s has no SI connection" % instance)
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut", "reorder"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--chain", type=int, required=True)
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    libraries = sorted(glob.glob(os.path.join(args.liberty_dir, "*_SS.lib")))
    cells = read_liberty(libraries, {master for master, _ in netlist.instances.values()})
    flops = trace_chains(netlist, cells)[args.chain]["flops"]
    text = open(args.netlist).read()

    # CUT
    # The scan input of the middle flop is left open, as if its wire were missing.
    if args.fault == "cut":
        victim = flops[len(flops) // 2]
        start, end, net = scan_input(text, victim)
        text = text[:start] + text[end:]
        print("chain %d cut at %s.SI (%s), flop %d of %d" % (args.chain, victim, net.strip(), len(flops) // 2 + 1, len(flops)))

    # REORDER
    # The first two flops change places, so the chain keeps its length but starts at the second flop.
    else:
        first, second, third = flops[:3]
        places = [scan_input(text, flop) for flop in (first, second, third)]
        wanted = {first: places[2][2], second: places[0][2], third: places[1][2]}
        for (start, end, _), flop in sorted(zip(places, (first, second, third)), reverse=True):
            text = text[:start] + wanted[flop] + text[end:]
        print("chain %d now starts %s, %s, %s" % (args.chain, second, first, third))

    with open(args.netlist + ".damaged", "w") as handle:
        handle.write(text)
    os.replace(args.netlist + ".damaged", args.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
