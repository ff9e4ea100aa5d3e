import argparse
import csv
import os
import re
import subprocess
import sys

CHECK_DIR = os.path.dirname(os.path.abspath(__file__))


def run_check(script, arguments):
    command = [sys.executable, os.path.join(CHECK_DIR, script)] + arguments
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    failures = [line for line in result.stdout.splitlines() if line.startswith(("FAIL", "CANNOT RUN"))]
    return result.returncode, failures


def move_component(text, name, dx, dy):
    pattern = re.compile(r"(- %s \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))" % re.escape(name))
    match = pattern.search(text)
    if not match:
        raise RuntimeError("component %s not found" % name)
    x = int(match.group(2)) + dx
    y = int(match.group(3)) + dy
    return text[:match.start()] + "%s%d %d%s" % (match.group(1), x, y, match.group(4)) + text[match.end():]


def swap_pin_places(text, first, second):
    pattern = r"(- %s \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+ -?\d+)( \))"
    a = re.search(pattern % re.escape(first), text, re.S)
    b = re.search(pattern % re.escape(second), text, re.S)
    if not a or not b:
        raise RuntimeError("pins %s or %s not found" % (first, second))
    places = {first: b.group(2), second: a.group(2)}
    for name in (first, second):
        text = re.sub(pattern % re.escape(name), lambda m: m.group(1) + places[name] + m.group(3), text, count=1, flags=re.S)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--scan-area", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    text = open(args.def_file).read()
    table = list(csv.DictReader(open(args.table)))
    row_height = 270
    register = next(row for row in table if row["group"] == "decompose_sum" and row["bit"] == "100")
    escaped = re.sub(r"([\[\]])", r"\\\1", register["instance"])
    cases = []

    # SLICE CHECK
    slice_args = ["--settings", args.settings, "--table", args.table]
    cases.append(("slice", "good layout", slice_args + ["--def", args.def_file], 0))
    moved = os.path.join(args.work, "register_moved.def")
    open(moved, "w").write(move_component(text, escaped, 2000, 0))
    cases.append(("slice", "a register 2 um from its site", slice_args + ["--def", moved], 1))
    # The site table moves with the register here, so only the slice rows can catch it.
    shifted = os.path.join(args.work, "register_other_slice.def")
    open(shifted, "w").write(move_component(text, escaped, 0, -4 * row_height))
    shifted_table = os.path.join(args.work, "register_other_slice.csv")
    with open(shifted_table, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(table[0].keys()))
        writer.writeheader()
        for row in table:
            if row is register:
                row = dict(row, y_um="%.3f" % (float(row["y_um"]) - 4 * row_height / 1000.0))
            writer.writerow(row)
    cases.append(("slice", "a register in the next slice", ["--settings", args.settings, "--table", shifted_table,
                                                             "--def", shifted], 1))
    cases.append(("slice", "a missing table", ["--settings", args.settings, "--table", os.path.join(args.work, "none.csv"),
                                                "--def", args.def_file], 2))

    # FLOORPLAN CHECK
    floorplan_args = ["--settings", args.settings, "--scan-area", args.scan_area]
    cases.append(("floorplan", "good layout", floorplan_args + ["--def", args.def_file], 0))
    swapped = os.path.join(args.work, "pins_swapped.def")
    open(swapped, "w").write(swap_pin_places(text, "in_data[40]", "in_data[41]"))
    cases.append(("floorplan", "two data pins out of bit order", floorplan_args + ["--def", swapped], 1))
    turned = os.path.join(args.work, "macro_turned.def")
    open(turned, "w").write(re.sub(r"(- u_sram_k[./\\]+u_macro fakeram7_64x256 \+ FIXED \( -?\d+ -?\d+ \) )FN", r"\1N", text))
    cases.append(("floorplan", "an SRAM with its pins facing west", floorplan_args + ["--def", turned], 1))
    area = os.path.join(args.work, "scan_area_large.txt")
    lines = []
    for line in open(args.scan_area):
        words = line.split()
        if words and words[0] == "cell_area_um2":
            line = "cell_area_um2 %.3f\n" % (float(words[1]) * 1.05)
        lines.append(line)
    open(area, "w").writelines(lines)
    cases.append(("floorplan", "a netlist 5% larger than the outline", ["--settings", args.settings, "--scan-area", area,
                                                                         "--def", args.def_file], 1))
    settings = os.path.join(args.work, "config_m8.mk")
    open(settings, "w").write(re.sub(r"(export MAX_ROUTING_LAYER\s*=\s*)M7", r"\1M8", open(args.settings).read()))
    cases.append(("floorplan", "signals allowed on M8", ["--settings", settings, "--scan-area", args.scan_area,
                                                         "--def", args.def_file], 1))
    # A placed layout has no routing, so one wire is added to the first net that the NETS section lists.
    high_wire = os.path.join(args.work, "signal_wire_m8.def")
    first_net = text.index(" + USE SIGNAL", text.index("\nNETS "))
    open(high_wire, "w").write(text[:first_net] + " + ROUTED M8 ( 50000 100000 ) ( 52000 * )" + text[first_net:])
    cases.append(("floorplan", "a signal wire on M8", floorplan_args + ["--def", high_wire], 1))
    broken = os.path.join(args.work, "chain_broken.def")
    nets = text.index("\nNETS ")
    open(broken, "w").write(text[:nets] + text[nets:].replace("( PIN scan_out[3] ) ", "", 1))
    cases.append(("floorplan", "a scan chain cut before its port", floorplan_args + ["--def", broken], 1))

    wrong = 0
    for check, label, arguments, expected in cases:
        code, failures = run_check("%s_check.py" % check, arguments)
        good = code == expected if expected == 0 else code != 0 and (expected != 2 or code == 2)
        print("%s: %s check on %s: exit %d, expected %s%s" % ("ok" if good else "WRONG", check, label, code,
              "0" if expected == 0 else "non-zero", "; " + failures[0] if failures else ""))
        wrong += not good
    print("check self-test: %s" % ("PASS" if not wrong else "FAIL, %d cases wrong" % wrong))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
