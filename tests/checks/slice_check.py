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
BUFFER_REACH_UM = 5.0
BUFFER_CELLS = ("BUF", "HB")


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

    behind = pins_behind_west_macros(settings, design, macros)
    if behind:
        check_port_buffers(report, settings, args.def_file, behind, found["input_stream"], macros, slices)
    return report.finish()


def pins_behind_west_macros(settings, design, macros):
    """in_data pins whose y falls within a macro, halo included, that lies flush with the core's west edge."""
    halo = float(settings["MACRO_HALO"])
    core = files.core_box(design)
    spans = []
    for component in design.components.values():
        if macros[component.master].cls.startswith("BLOCK") and component.status != "UNPLACED":
            x1, y1, x2, y2 = files.component_box(component, macros)
            if x1 - core[0] <= halo + 1e-6:
                spans.append((y1 - halo, y2 + halo))
    behind = {}
    for bit in range(256):
        pin = design.pins.get("in_data[%d]" % bit)
        if pin is None or not pin.shapes:
            continue
        layer, x1, y1, x2, y2 = pin.boxes()[0]
        if any(low <= (y1 + y2) / 2 <= high for low, high in spans):
            behind[bit] = (pin, layer)
    return behind


def check_port_buffers(report, settings, def_file, behind, registers, macros, slices):
    upper = settings["IO_PLACER_H"].split()[-1]
    design = files.read_def(def_file)
    on_upper = [name for name, pin in design.pins.items()
                if name.startswith("in_data[") and pin.shapes and pin.boxes()[0][0] == upper]
    lower = ["in_data[%d]" % bit for bit, (pin, layer) in sorted(behind.items()) if layer != upper]
    report.check(not lower, "%d in_data pins on %s, %d of them behind the west macro column (%d behind it on another layer%s)"
                 % (len(on_upper), upper, len(behind) - len(lower), len(lower), ", first " + lower[0] if lower else ""))

    # Port buffers, or before the tree stage the input stream registers themselves. Hold repair may put
    # buffers on the port's net in front of the fixed port buffer, so the buffers are followed from the pin.
    net_by_pin = {}
    for net, members in design.nets.items():
        for inst, name in members:
            net_by_pin[(inst, name)] = net

    def buffers_from(net):
        chain = []
        for _ in range(8):
            driver = chain[-1].name if chain else "PIN"
            loads = [(inst, name) for inst, name in design.nets.get(net, []) if inst not in ("PIN", driver)]
            if len(loads) != 1 or not design.components[loads[0][0]].master.startswith(BUFFER_CELLS):
                return chain, loads
            component = design.components[loads[0][0]]
            chain.append(component)
            outputs = [pin for pin, way in macros[component.master].pins.items() if way == "OUTPUT"]
            net = net_by_pin.get((component.name, outputs[0])) if outputs else None
        return chain, []

    buffered = {}
    direct = []
    wrong = []
    for bit, (pin, _) in sorted(behind.items()):
        register = registers.get(bit)
        chain, loads = buffers_from(pin.net)
        if chain:
            buffered[bit] = chain
        elif register is not None and loads == [(register.name, "D")]:
            direct.append(bit)
        else:
            wrong.append("in_data[%d] drives %s" % (bit, " ".join("%s/%s" % (files.plain(i), n) for i, n in loads) or "nothing"))
    if not buffered and not wrong:
        report.check(True, "%d in_data pins behind the west macro column drive their input stream registers directly (no port buffers)"
                     % len(direct))
        return
    wrong += ["in_data[%d] has no port buffer" % bit for bit in direct]

    # One fixed port buffer in the rows of its slice beside the bit's register, and any hold buffer before
    # or after it beside the register too
    farthest = (0.0, "")
    others = 0
    for bit, chain in sorted(buffered.items()):
        register = registers.get(bit)
        if register is None:
            wrong.append("in_data[%d] has no input stream register" % bit)
            continue
        fixed = [buffer for buffer in chain if buffer.status == "FIXED"]
        if len(fixed) != 1:
            wrong.append("in_data[%d] has %d fixed buffers on its way to the register (%s)"
                         % (bit, len(fixed), " ".join("%s %s" % (files.plain(b.name), b.status) for b in chain)))
            continue
        rx1, ry1, rx2, ry2 = files.component_box(register, macros)
        index = min(bit, slices - 1)
        bottom, top = files.slice_span(design, index, slices)
        for buffer in chain:
            name = files.plain(buffer.name)
            bx1, by1, bx2, by2 = files.component_box(buffer, macros)
            # Centre to centre
            distance = (((bx1 + bx2) - (rx1 + rx2)) ** 2 + ((by1 + by2) - (ry1 + ry2)) ** 2) ** 0.5 / 2
            if distance > farthest[0]:
                farthest = (distance, "%s of in_data[%d]" % (name, bit))
            faults = []
            if distance > BUFFER_REACH_UM:
                faults.append("%.2f um from its register" % distance)
            if buffer is fixed[0] and (by1 < bottom - 1e-6 or by2 > top + 1e-6):
                faults.append("at y %.3f to %.3f, slice %d is %.3f to %.3f" % (by1, by2, index, bottom, top))
            if buffer is not fixed[0]:
                others += 1
            if faults:
                wrong.append("%s (%s) of in_data[%d] %s" % (name, buffer.master, bit, ", ".join(faults)))
    report.check(not wrong, "%d in_data port buffers behind the west macro column fixed in the rows of their slice, they and "
                 "%d hold buffers on the same nets within %.1f um of the input stream register, farthest %.2f um, %s "
                 "(%d wrong%s)" % (len(buffered), others, BUFFER_REACH_UM, farthest[0], farthest[1] or "none",
                                   len(wrong), ", first " + wrong[0] if wrong else ""))


if __name__ == "__main__":
    sys.exit(files.run(main))
