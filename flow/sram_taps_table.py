#!/usr/bin/env python3
import argparse
import sys

HEADER = ("corner macro tap_net gate_ps buffer_ps pin_slew_ps input_hold_ps read_setup_ps "
          "enable_setup_ps enable_hold_ps").split()
MACROS = 5


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_corner(path, corner):
    try:
        lines = [line.split() for line in open(path) if line.strip()]
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0] != HEADER:
        fail(f"{path}: unexpected header")
    rows = {}
    for fields in lines[1:]:
        if len(fields) != len(HEADER):
            fail(f"{path}: unparsed line {' '.join(fields)}")
        row = dict(zip(HEADER, fields))
        if row["corner"] != corner:
            fail(f"{path}: corner {row['corner']}, expected {corner}")
        for name in HEADER[3:]:
            if row[name] != "-":
                try:
                    row[name] = float(row[name])
                except ValueError:
                    fail(f"{path}: {name} is not a number in {' '.join(fields)}")
        rows[row["macro"]] = row
    if len(rows) != MACROS:
        fail(f"{path}: {len(rows)} macros, expected {MACROS}")
    return rows


def number(value):
    return "-" if value == "-" else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ss", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--tt", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    corners = {corner: read_corner(path, corner) for corner, path in (("SS", args.ss), ("FF", args.ff), ("TT", args.tt))}
    if not corners["SS"].keys() == corners["FF"].keys() == corners["TT"].keys():
        fail("the corners name different macros")
    for macro in corners["SS"]:
        taps = {corners[corner][macro]["tap_net"] for corner in corners}
        if len(taps) != 1:
            fail(f"{macro}: the corners name different taps {sorted(taps)}")

    columns = ["macro", "tap net", "gate ps (SS)", "buffer and wires ps (SS)", "input hold ps (FF)",
               "input hold ps (SS)", "read path setup ps (SS)", "enable setup ps (SS)", "enable hold ps (FF)",
               "clock pin slew ps (TT)", "clock pin slew ps (SS)"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines += [("   * - " if index == 0 else "     - ") + name for index, name in enumerate(columns)]
    for macro in sorted(corners["SS"]):
        ss, ff, tt = corners["SS"][macro], corners["FF"][macro], corners["TT"][macro]
        values = [f"``{macro}``", f"``{ss['tap_net']}``", number(ss["gate_ps"]), number(ss["buffer_ps"]),
                  number(ff["input_hold_ps"]), number(ss["input_hold_ps"]), number(ss["read_setup_ps"]),
                  number(ss["enable_setup_ps"]), number(ff["enable_hold_ps"]), number(tt["pin_slew_ps"]),
                  number(ss["pin_slew_ps"])]
        lines += [("   * - " if index == 0 else "     - ") + value for index, value in enumerate(values)]
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
