import argparse
import os
import re
import sys
from collections import Counter

CHECK_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, CHECK_DIR)
from layout_files import CheckError, read_def, read_lef, run  # noqa: E402

FLAVOURS = [("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"), ("SRAM", "SRAM")]
FLAVOUR_NAME = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


def masters_of_def(path):
    return Counter(component.master for component in read_def(path, nets=False).components.values())


def masters_of_netlist(path):
    """Masters of a flat netlist's instances, read statement by statement."""
    if not os.path.exists(path):
        raise CheckError("no netlist %s" % path)
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
    found = Counter()
    for statement in re.split(r";(?=\s)", text):
        match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", statement)
        if match and match.group(1) not in keywords:
            found[match.group(1)] += 1
    if not found:
        raise CheckError("%s holds no instances" % path)
    return found


def kind_of(master, macros):
    """tap, filler, macro or a flavour; the LEF class decides where it names one."""
    macro = macros.get(master)
    kind = macro.cls.upper() if macro else ""
    if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
        return "macro"
    if "WELLTAP" in kind or (not kind and master.startswith("TAPCELL")):
        return "tap"
    if "SPACER" in kind or (not kind and master.startswith(("FILLER", "DECAP"))):
        return "filler"
    match = FLAVOUR_NAME.search(master)
    if match:
        return match.group(1)
    if macro is None and not master.endswith(("_L", "_SL", "_R")):
        return "macro"
    return "unknown"


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--limit", type=float, default=25.0)
    args = parser.parse_args()

    masters = masters_of_def(args.def_file) if args.def_file else masters_of_netlist(args.netlist)
    macros = read_lef(args.lef) if args.lef else {}
    counts = Counter()
    unknown = []
    for master, count in masters.items():
        kind = kind_of(master, macros)
        counts[kind] += count
        if kind == "unknown":
            unknown.append(master)
    if unknown:
        raise CheckError("cells of no known flavour: %s" % ", ".join(sorted(unknown)))

    cells = sum(counts[suffix] for suffix, _ in FLAVOURS)
    if cells == 0:
        raise CheckError("no standard cells in %s" % (args.def_file or args.netlist))
    share = 100.0 * counts["SL"] / cells
    print("threshold flavours of %s" % (args.def_file or args.netlist))
    print("%-16s %8s %8s" % ("", "cells", "share"))
    for suffix, name in FLAVOURS:
        print("%-16s %8d %7.1f%%" % (name, counts[suffix], 100.0 * counts[suffix] / cells))
    print("%-16s %8d" % ("standard cells", cells))
    print("%-16s %8d" % ("taps", counts["tap"]))
    print("%-16s %8d" % ("fillers, decaps", counts["filler"]))
    print("%-16s %8d" % ("macros", counts["macro"]))
    print()
    if share > args.limit:
        print("FAIL: SLVT is %.2f%% of the standard cells, over the limit of %g%%" % (share, args.limit))
        print("vt share: FAIL")
        return 1
    print("pass: SLVT is %.2f%% of the standard cells, within the limit of %g%%" % (share, args.limit))
    print("vt share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(run(main))
