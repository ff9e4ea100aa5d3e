import argparse
import csv
import os
import re
import sys

FLIPPED = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}
SPARE_CELLS = ("TAPCELL", "FILLER", "DECAP")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def move_register(text, args, units):
    table = list(csv.DictReader(open(args.table)))
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    if args.fault == "register-off-site":
        site = next(row for row in table if row["group"] == "endomorphism_operand" and row["bit"] == "37")
        dx, dy, flip = int(2 * units), 0, False
    else:
        # Onto the row north of its slice's first row, which is closer than 1 um to its site.
        first = lambda row: int(row["slice"]) * len(rows) // args.slices
        site = next(row for row in table if int(row["slice"]) > 0 and int(row["row"]) == first(row))
        dx, dy, flip = 0, abs(rows[1] - rows[0]), True
    pattern = re.compile(r"^(\s+- %s \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)" % re.escape(escaped(site["instance"])), re.M)
    match = pattern.search(text)
    if not match:
        sys.exit("no component %s" % site["instance"])
    x = int(match.group(2)) + dx
    y = int(match.group(3)) + dy
    orient = FLIPPED[match.group(5)] if flip else match.group(5)
    print("%s moved from (%s, %s) to (%d, %d) %s" % (site["instance"], match.group(2), match.group(3), x, y, orient))
    return text[:match.start()] + "%s%d %d%s%s" % (match.group(1), x, y, match.group(4), orient) + text[match.end():]


def raise_wire(text):
    start = text.index("\nNETS ")
    match = re.compile(r"^(\s+NEW )M[4-7]( \( -?\d+ -?\d+ \) \()", re.M).search(text, start)
    if not match:
        sys.exit("no wire on M4 to M7 in the NETS section")
    net = text[text.rindex("\n    - ", start, match.start()):].split()[1]
    print("a wire of %s moved to M8" % net)
    return text[:match.start()] + match.group(1) + "M8" + match.group(2) + text[match.end():]


def swap_flavour(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    count = [0, 0]

    def swap(match):
        if match.group(2).startswith(SPARE_CELLS):
            return match.group(0)
        count[0] += 1
        if count[0] % 3:
            return match.group(0)
        count[1] += 1
        return "%s%s_ASAP7_75t_SL " % (match.group(1), match.group(2))

    body = re.sub(r"^(\s+- \S+ )(\S+)_ASAP7_75t_L ", swap, text[start:end], flags=re.M)
    print("%d of %d LVT cells swapped to SLVT" % (count[1], count[0]))
    return text[:start] + body + text[end:]


def untie_spare(text, cluster):
    start = text.index("\nNETS ")
    match = re.compile(r" \( (spare_%s_nand2_0) A \)" % (cluster or r"\d{2}_\d{2}")).search(text, start)
    if not match:
        sys.exit("no spare NAND input in the NETS section")
    print("input A of %s taken off its tie net" % match.group(1))
    return text[:match.start()] + text[match.end():]


# A pin of a used spare goes back onto its cluster's tie net, as if the change had left it out.
def retie_spare(text, pin):
    inst, name = pin.split("/")
    start = text.index("\nNETS ")
    entry = " ( %s %s )" % (inst, name)
    position = text.find(entry, start)
    if position < 0:
        sys.exit("no pin %s in the NETS section" % pin)
    text = text[:position] + text[position + len(entry):]
    tie = "_".join(inst.split("_")[:3]) + "_low"
    match = re.compile(r"^\s*- %s(?= )" % re.escape(tie), re.M).search(text, start)
    if not match:
        sys.exit("no tie net %s" % tie)
    print("pin %s moved back onto %s" % (pin, tie))
    return text[:match.end()] + entry + text[match.end():]


def move_macro(text, name, microns, units):
    pattern = re.compile(r"^(\s+- u_sram_%s[./\\]+u_macro \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) )" % name, re.M)
    match = pattern.search(text)
    if not match:
        sys.exit("no macro u_sram_%s" % name)
    x = int(match.group(2)) - int(round(microns * units))
    print("u_sram_%s moved %.2f um west, from x %s to %d" % (name, microns, match.group(2), x))
    return text[:match.start()] + "%s%d%s" % (match.group(1), x, match.group(3)) + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["register-off-site", "register-out-of-slice", "signal-wire-m8", "slvt-share",
                                                      "spare-untied", "spare-retied", "macro-west"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", default="")
    parser.add_argument("--slices", type=int, default=256)
    parser.add_argument("--cluster", default="", help="spare-untied: the cluster, CC_RR; default the first in the DEF")
    parser.add_argument("--pin", default="", help="spare-retied: INSTANCE/PIN of a used spare")
    parser.add_argument("--macro", default="d", help="macro-west: the macro, k, x, y, d or e")
    parser.add_argument("--um", type=float, default=12.0, help="macro-west: how far")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    if args.fault.startswith("register"):
        text = move_register(text, args, units)
    elif args.fault == "signal-wire-m8":
        text = raise_wire(text)
    elif args.fault == "spare-untied":
        text = untie_spare(text, args.cluster)
    elif args.fault == "spare-retied":
        text = retie_spare(text, args.pin)
    elif args.fault == "macro-west":
        text = move_macro(text, args.macro, args.um, units)
    else:
        text = swap_flavour(text)

    # The damaged layout replaces the file rather than overwriting it, so a linked copy of the build stays whole.
    with open(args.def_file + ".damaged", "w") as handle:
        handle.write(text)
    os.replace(args.def_file + ".damaged", args.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
