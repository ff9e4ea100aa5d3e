import argparse
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files as files

# GROUPS IN DATA-FLOW ORDER, WEST TO EAST
GROUPS = [
    ("input_stream", "u_input", "stream_q", 0),
    ("decompose_operand", "u_decompose", "operand_q", 1),
    ("decompose_sum", "u_decompose", "acc_sum_q", 1),
    ("decompose_carry", "u_decompose", "acc_carry_q", 1),
    ("endomorphism_operand", "u_endomorphism", "operand_q", 2),
    ("endomorphism_sum", "u_endomorphism", "acc_sum_q", 2),
    ("endomorphism_carry", "u_endomorphism", "acc_carry_q", 2),
    ("output_digits", "u_output", "digits_q", 3),
    ("output_stream", "u_output", "stream_q", 3),
]
TOLERANCE_UM = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    settings = files.read_settings(args.settings)
    slices = int(settings["SLICE_COUNT"])
    macros = files.read_lef(files.library_paths(settings))
    design = files.read_def(args.def_file, nets=False)
    if not os.path.exists(args.table):
        raise files.CheckError("no table of sites %s" % args.table)
    table = list(csv.DictReader(open(args.table)))
    report = files.Report("slice check of %s" % os.path.basename(args.def_file))

    # Registers in the layout, found by name
    patterns = [(label, re.compile(r"^%s[./]%s(?:_reg)?[\[_](\d+)[\]_]?(?:\$.*|_reg.*)?$" % (unit, register)))
                for label, unit, register, _ in GROUPS]
    found = {label: {} for label, _, _, _ in GROUPS}
    for component in design.components.values():
        if component.master not in macros or not component.master.startswith(("SDF", "DFF")):
            continue
        name = files.plain(component.name)
        for label, pattern in patterns:
            match = pattern.match(name)
            if match:
                found[label][int(match.group(1))] = component
                break
    for label, unit, register, _ in GROUPS:
        report.check(found[label], "%s.%s has flops in the layout (%d)" % (unit, register, len(found[label])))

    listed = {(row["group"], int(row["bit"])) for row in table}
    missing = [(label, bit) for label in found for bit in found[label] if (label, bit) not in listed]
    report.check(not missing, "every register bit has an assigned site (%d missing%s)"
                 % (len(missing), ", first %s[%d]" % missing[0] if missing else ""))

    # Each assigned register on its site and inside its slice
    moved = []
    outside = []
    loose = []
    wrong_slice = []
    for row in table:
        label = row["group"]
        bit = int(row["bit"])
        component = found.get(label, {}).get(bit)
        if component is None:
            moved.append("%s[%d] missing" % (label, bit))
            continue
        distance = ((component.x - float(row["x_um"])) ** 2 + (component.y - float(row["y_um"])) ** 2) ** 0.5
        if distance > TOLERANCE_UM:
            moved.append("%s %.2f um from its site" % (files.plain(component.name), distance))
        if component.status != "FIXED":
            loose.append(files.plain(component.name))
        index = min(bit, slices - 1)
        if int(row["slice"]) != index:
            wrong_slice.append("%s[%d] listed in slice %s" % (label, bit, row["slice"]))
        bottom, top = files.slice_span(design, index, slices)
        x1, y1, x2, y2 = files.component_box(component, macros)
        if y1 < bottom - 1e-6 or y2 > top + 1e-6:
            outside.append("%s at y %.3f to %.3f, slice %d is %.3f to %.3f"
                           % (files.plain(component.name), y1, y2, index, bottom, top))
    report.check(not moved, "every register within %.1f um of its site (%d off%s)"
                 % (TOLERANCE_UM, len(moved), ", first " + moved[0] if moved else ""))
    report.check(not outside, "every register and its pins inside the rows of its slice (%d outside%s)"
                 % (len(outside), ", first " + outside[0] if outside else ""))
    report.check(not loose, "every register is fixed (%d not%s)" % (len(loose), ", first " + loose[0] if loose else ""))
    report.check(not wrong_slice, "every listed slice follows the formula (%d wrong%s)"
                 % (len(wrong_slice), ", first " + wrong_slice[0] if wrong_slice else ""))

    # Columns follow the data flow from west to east
    medians = {}
    for label, _, _, stage in GROUPS:
        if found[label]:
            medians[label] = (stage, statistics.median(component.x for component in found[label].values()))
    ordered = True
    for label_a, (stage_a, x_a) in medians.items():
        for label_b, (stage_b, x_b) in medians.items():
            if stage_a < stage_b and x_a >= x_b:
                ordered = False
    report.check(ordered, "register columns run west to east as input, decomposition, endomorphism, output")
    return report.finish()


if __name__ == "__main__":
    sys.exit(files.run(main))
