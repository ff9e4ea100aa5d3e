import os
import re

import odb
from openroad import Design, Tech

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

# SLICE REGISTERS
# label, unit and register, in the west-to-east order of the data flow
SLICE_REGISTERS = [
    ("input_stream", "u_input", "stream_q"),
    ("decompose_operand", "u_decompose", "operand_q"),
    ("decompose_sum", "u_decompose", "acc_sum_q"),
    ("decompose_carry", "u_decompose", "acc_carry_q"),
    ("endomorphism_operand", "u_endomorphism", "operand_q"),
    ("endomorphism_sum", "u_endomorphism", "acc_sum_q"),
    ("endomorphism_carry", "u_endomorphism", "acc_carry_q"),
    ("output_digits", "u_output", "digits_q"),
    ("output_stream", "u_output", "stream_q"),
]

MACROS = ["k", "x", "y", "d", "e"]
WEST_MACROS = ["k", "x"]
EAST_MACROS = ["y", "d", "e"]


def macro_columns(config):
    """Macro columns west to east as (names north to south, side the pins face, vertical placement).

    MACRO_COLUMNS reads like "k,x:east:centre d:west:centre y,e:east:south". Without it the macros stand
    in the two columns of the first floorplan, every pin facing east.
    """
    text = config.get("MACRO_COLUMNS", "").strip()
    if not text:
        return [(WEST_MACROS, "east", "centre"), (EAST_MACROS, "east", "centre")]
    columns = []
    for item in text.split():
        names, facing, align = item.split(":")
        if facing not in ("east", "west") or align not in ("centre", "south"):
            raise RuntimeError("MACRO_COLUMNS: bad column %s" % item)
        columns.append((names.split(","), facing, align))
    placed = sorted(name for names, _, _ in columns for name in names)
    if placed != sorted(MACROS):
        raise RuntimeError("MACRO_COLUMNS names %s, not the five macros" % " ".join(placed))
    return columns


def strip_bounds(config):
    """Macros west and east of the two arrays: the first column and the second."""
    columns = macro_columns(config)
    return columns[0], columns[1]


def settings():
    """Flow settings from the environment, with flow/config.mk filling what make did not export."""
    values = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$")
    lines = open(os.path.join(FLOW_DIR, "config.mk")).read().replace("\\\n", " ").splitlines()
    for line in lines:
        match = pattern.match(line)
        if match:
            values[match.group(1)] = match.group(2)
    for key in list(values):
        if key in os.environ:
            values[key] = os.environ[key]
    for key in ("DESIGN_NAME", "RESULTS_DIR", "LIB_FILES", "MACRO_COLUMNS", "MACRO_INNER_GAP"):
        if key in os.environ:
            values[key] = os.environ[key]
    return values


def plain_name(name):
    return name.replace("\\", "")


def register_pattern(unit, register):
    """Matches a flop of unit.register[bit] however synthesis spelled the flattened name."""
    return re.compile(
        r"^%s[./]%s(?:_reg)?[\[_](\d+)[\]_]?(?:\$.*|_reg.*)?$" % (re.escape(unit), re.escape(register))
    )


def find_slice_registers(block):
    """Every scripted register bit, as {label: {bit: inst}}."""
    found = {label: {} for label, _, _ in SLICE_REGISTERS}
    patterns = [(label, register_pattern(unit, register)) for label, unit, register in SLICE_REGISTERS]
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith(("SDF", "DFF")):
            continue
        name = plain_name(inst.getName())
        for label, pattern in patterns:
            match = pattern.match(name)
            if match:
                bit = int(match.group(1))
                if bit in found[label]:
                    raise RuntimeError("two flops for %s bit %d" % (label, bit))
                found[label][bit] = inst
                break
    return found


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.match(r"^u_sram_([kxyde])[./]u_macro$", plain_name(inst.getName()))
        if not match:
            raise RuntimeError("unexpected macro %s" % inst.getName())
        macros[match.group(1)] = inst
    missing = [name for name in MACROS if name not in macros]
    if missing:
        raise RuntimeError("macros missing: %s" % ", ".join(missing))
    return macros


def slice_rows(index, row_count, slice_count=256):
    """First and last row of a slice, counted from the north edge."""
    index = min(index, slice_count - 1)
    first = index * row_count // slice_count
    last = (index + 1) * row_count // slice_count - 1
    return first, last


def core_row_count(block):
    core = block.getCoreArea()
    height = block.getRows()[0].getSite().getHeight()
    return (core.yMax() - core.yMin()) // height


def slice_span(block, index, slice_count=256):
    """Lower and upper y of a slice in database units."""
    core = block.getCoreArea()
    height = block.getRows()[0].getSite().getHeight()
    first, last = slice_rows(index, core_row_count(block), slice_count)
    return core.yMax() - (last + 1) * height, core.yMax() - first * height


def open_design(def_file=None, verilog=None):
    config = settings()
    tech = Tech()
    tech.readLef(config["TECH_LEF"])
    for lef in (config["SC_LEF"] + " " + config["ADDITIONAL_LEFS"]).split():
        tech.readLef(lef)
    design = Design(tech)
    if verilog:
        design.readVerilog(verilog)
        design.link(config.get("DESIGN_NAME", "kalix_mfe"))
    if def_file:
        design.readDef(def_file)
    return config, tech, design


def um(design, dbu):
    return dbu / design.getBlock().getDbUnitsPerMicron()


def dbu(design, microns):
    return int(round(microns * design.getBlock().getDbUnitsPerMicron()))
