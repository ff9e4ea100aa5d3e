import argparse
import csv
import os
import re
import subprocess
import sys

CHECK_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, CHECK_DIR)
import floorplan_check
import layout_files as files
import slice_check
import spare_check


def run_check(script, arguments):
    command = [sys.executable, os.path.join(CHECK_DIR, script)] + arguments
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    failures = [line for line in result.stdout.splitlines() if line.startswith(("FAIL", "CANNOT RUN"))]
    return result.returncode, failures


def move_component(text, name, dx, dy):
    pattern = re.compile(r"(- %s \S+ (?:\+ SOURCE \S+ )?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))" % re.escape(name))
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


def settings_copy(path, work, name, values):
    """A copy of the settings with some variables set again at its end, where they override the included files."""
    copy = os.path.join(work, name)
    with open(copy, "w") as out:
        out.write(open(path).read().rstrip("\n") + "\n\n")
        for key, value in values.items():
            out.write("export %s = %s\n" % (key, value))
    return copy


def taller_outline(settings, design, macros, scan_area):
    """Die and core grown north by the fewest rows, two or more, that put the utilization out of tolerance."""
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    height = files.core_box(design)[4]
    macro_area = sum(macros[c.master].width * macros[c.master].height
                     for c in design.components.values() if macros[c.master].cls.startswith("BLOCK"))
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["CORE_UTILIZATION_TOLERANCE"])
    rows = 2
    while rows < 1000:
        area = (core[2] - core[0]) * (core[3] - core[1] + rows * height)
        utilization = 100.0 * (scan_area + macro_area) / area
        if abs(utilization - target) > tolerance:
            break
        rows += 1
    grow = rows * height
    return rows, utilization, {"DIE_AREA": "%g %g %.3f %.3f" % (die[0], die[1], die[2], die[3] + grow),
                               "CORE_AREA": "%g %g %.3f %.3f" % (core[0], core[1], core[2], core[3] + grow)}


def port_buffer_behind_macro(settings, design, macros):
    """The first in_data port buffer behind a macro at the core's west edge, a fixed one if there is one."""
    found = []
    for bit, (pin, _) in sorted(slice_check.pins_behind_west_macros(settings, design, macros).items()):
        loads = [inst for inst, _ in design.nets.get(pin.net, []) if inst != "PIN"]
        if len(loads) == 1 and design.components[loads[0]].master.startswith(slice_check.BUFFER_CELLS):
            found.append((design.components[loads[0]].status != "FIXED", bit, design.components[loads[0]]))
    if not found:
        return None, None
    _, bit, buffer = min(found, key=lambda item: item[:2])
    return bit, buffer


def splice_spare(text, settings, design, macros):
    """The layout with an unused clk_core spare flip-flop spliced into the shortest core chain, beside the
    middle flop of that chain, and the names of the spare and that flop; None if there is no such spare."""
    netlist = floorplan_check.Netlist(design, macros)
    used = spare_check.used_pins(settings)
    spares = [name for name, c in design.components.items() if c.master.startswith("SDF")
              and files.plain(name).startswith(floorplan_check.SPARE_PREFIX) and files.plain(name) not in used
              and netlist.clock_port(name) == "clk_core"]
    if not spares:
        return None
    chains = []
    for index in range(int(settings["SCAN_CORE_CHAINS"])):
        chain = []
        net = design.pins["scan_in[%d]" % index].net
        while True:
            found = netlist.forward(net, lambda inst, pin: inst != "PIN" and pin == "SI")
            if len(found) != 1 or found[0][0] in chain:
                break
            chain.append(found[0][0])
            net = netlist.net_of.get((chain[-1], "QN"))
        chains.append(chain)
    chain = min(chains, key=len)
    links = [(flop, after) for flop, after in zip(chain, chain[1:])
             if (after, "SI") in design.nets.get(netlist.net_of.get((flop, "QN")), [])]
    if not links:
        raise RuntimeError("no direct scan link in chain %d" % chains.index(chain))
    flop, after = links[len(links) // 2]
    spare = min(spares, key=lambda name: abs(design.components[name].x - design.components[flop].x)
                + abs(design.components[name].y - design.components[flop].y))

    # SI and SE of the spare leave its tie net for the link and the flop's scan enable, and its QN drives
    # a new net to the SI of the next flop.
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    for inst, pin in ((spare, "SI"), (spare, "SE"), (after, "SI")):
        body = re.sub(r"\( %s %s \) ?" % (re.escape(inst), pin), "", body, count=1)
    for pin, net in (("SI", netlist.net_of[(flop, "QN")]), ("SE", netlist.net_of[(flop, "SE")])):
        body = re.sub(r"^(\s*- %s )" % re.escape(net), lambda match: "%s( %s %s ) " % (match.group(1), spare, pin),
                      body, count=1, flags=re.M)
    head = re.match(r"\nNETS (\d+) ;", body)
    body = "\nNETS %d ;\n    - selftest_spare_link ( %s QN ) ( %s SI ) + USE SIGNAL ;%s" % (
        int(head.group(1)) + 1, spare, after, body[head.end():])
    return text[:start] + body + text[end:], files.plain(spare), files.plain(flop)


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
    values = files.read_settings(args.settings)
    macros = files.read_lef(files.library_paths(values))
    design = files.read_def(args.def_file)
    bit, buffer = port_buffer_behind_macro(values, design, macros)
    if buffer is not None:
        buffer_moved = os.path.join(args.work, "port_buffer_out_of_slice.def")
        core = files.core_box(design)
        step = 3 * row_height if buffer.y + 4 * core[4] <= core[3] else -3 * row_height
        open(buffer_moved, "w").write(move_component(text, buffer.name, 0, step))
        cases.append(("slice", "the port buffer of in_data[%d] 3 rows out of its slice" % bit,
                      slice_args + ["--def", buffer_moved], 1, r"^FAIL: \d+ in_data port buffers behind the west macro column"))
    elif slice_check.pins_behind_west_macros(values, design, macros):
        print("note: no port buffers behind the west macro column in this layout, so no case moves one")

    # FLOORPLAN CHECK
    floorplan_args = ["--settings", args.settings, "--scan-area", args.scan_area]
    cases.append(("floorplan", "good layout", floorplan_args + ["--def", args.def_file], 0))
    swapped = os.path.join(args.work, "pins_swapped.def")
    open(swapped, "w").write(swap_pin_places(text, "in_data[40]", "in_data[41]"))
    cases.append(("floorplan", "two data pins out of bit order", floorplan_args + ["--def", swapped], 1))
    turned = os.path.join(args.work, "macro_turned.def")
    open(turned, "w").write(re.sub(r"(- u_sram_k[./\\]+u_macro fakeram7_\w+ \+ FIXED \( -?\d+ -?\d+ \) )FN", r"\1N", text))
    cases.append(("floorplan", "an SRAM with its pins facing west", floorplan_args + ["--def", turned], 1))
    # Where an inner column abuts its neighbour, a gap of 12 um leaves too few rows between the two halos.
    columns = values.get("MACRO_COLUMNS", "").split()
    if len(columns) > 2:
        inner = columns[1].split(":")[0].split(",")
        opened = text
        for name in inner:
            component = re.search(r"^\s*- (u_sram_%s[./\\]+u_macro) " % name, text, re.M).group(1)
            opened = move_component(opened, component, -12000, 0)
        path = os.path.join(args.work, "inner_column_gap.def")
        open(path, "w").write(opened)
        label = "".join(name.upper() for name in inner)
        cases.append(("floorplan", "the %s column 12 um west of its neighbour" % label, floorplan_args + ["--def", path], 1,
                      r"^FAIL: %s column has [0-9.]+ um of rows on its east side" % label))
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
    settings = settings_copy(args.settings, args.work, "config_m8.mk", {"MAX_ROUTING_LAYER": "M8"})
    cases.append(("floorplan", "signals allowed on M8", ["--settings", settings, "--scan-area", args.scan_area,
                                                         "--def", args.def_file], 1))
    scan_area = float(dict(line.split()[:2] for line in open(args.scan_area) if line.strip())["cell_area_um2"])
    rows, utilization, outline = taller_outline(values, design, macros, scan_area)
    settings = settings_copy(args.settings, args.work, "config_taller.mk", outline)
    cases.append(("floorplan", "an outline %d rows taller (%.2f%% utilization)" % (rows, utilization),
                  ["--settings", settings, "--scan-area", args.scan_area, "--def", args.def_file], 1,
                  r"^FAIL: starting utilization "))
    # The die alone grows east by four rows' height, so only its aspect and the layout's die disagree.
    die = [float(value) for value in values["DIE_AREA"].split()]
    wide = "%g %g %.3f %g" % (die[0], die[1], die[2] + 4 * files.core_box(design)[4], die[3])
    settings = settings_copy(args.settings, args.work, "config_aspect.mk", {"DIE_AREA": wide})
    cases.append(("floorplan", "a die %s um, its aspect off %s" % (wide, values["DIE_ASPECT_RATIO"]),
                  ["--settings", settings, "--scan-area", args.scan_area, "--def", args.def_file], 1,
                  r"^FAIL: die .* height over width "))
    # A placed layout has no routing, so one wire is added to the first net that the NETS section lists.
    high_wire = os.path.join(args.work, "signal_wire_m8.def")
    first_net = text.index(" + USE SIGNAL", text.index("\nNETS "))
    open(high_wire, "w").write(text[:first_net] + " + ROUTED M8 ( 50000 100000 ) ( 52000 * )" + text[first_net:])
    cases.append(("floorplan", "a signal wire on M8", floorplan_args + ["--def", high_wire], 1))
    broken = os.path.join(args.work, "chain_broken.def")
    nets = text.index("\nNETS ")
    open(broken, "w").write(text[:nets] + text[nets:].replace("( PIN scan_out[3] ) ", "", 1))
    cases.append(("floorplan", "a scan chain cut before its port", floorplan_args + ["--def", broken], 1))
    spliced = splice_spare(text, values, design, macros)
    if spliced is not None:
        path = os.path.join(args.work, "spare_in_chain.def")
        open(path, "w").write(spliced[0])
        cases.append(("floorplan", "the unused spare %s spliced into a chain after %s" % spliced[1:],
                      floorplan_args + ["--def", path], 1, r"^FAIL: \d+ (unused )?spare flip-flops outside every chain"))

    wrong = 0
    for check, label, arguments, expected, *line in cases:
        code, failures = run_check("%s_check.py" % check, arguments)
        good = code == expected if expected == 0 else code != 0 and (expected != 2 or code == 2)
        # A case that names its line passes only when that line is among the failures, and reports it.
        if line:
            named = [text for text in failures if re.search(line[0], text)]
            good = good and bool(named)
            failures = named or ["no failure matches %s" % line[0]]
        print("%s: %s check on %s: exit %d, expected %s%s" % ("ok" if good else "WRONG", check, label, code,
              "0" if expected == 0 else "non-zero", "; " + failures[0] if failures else ""))
        wrong += not good
    print("check self-test: %s" % ("PASS" if not wrong else "FAIL, %d cases wrong" % wrong))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
