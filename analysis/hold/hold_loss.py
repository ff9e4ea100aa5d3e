#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

HEADER = "scene,endpoint,startpoint,slack_ps,group"
SCENES = ["func_ff", "shift_ff", "func_ss", "shift_ss"]
PERCENTILES = (50, 90, 99)
FAST_SCENES = ("func_ff", "shift_ff")
FINAL_MARGIN_PS = 6.0
ROUTED_MARGIN_PS = 8.0
SPLIT_ROWS = 12

# BUFFER CLASSES
CLASSES = {
    "SRAM inputs": "macro inputs",
    "input ports": "port paths",
    "output ports": "port paths",
    "scan links": "scan hops",
}
REGISTER_TO_REGISTER = "register to register"
CLASS_ORDER = ["macro inputs", "port paths", "scan hops", REGISTER_TO_REGISTER]

REGISTER_STEM = re.compile(r"^([^\[$/]+)")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# TABLES
def read_table(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        fail(f"{path}: the first line is not '{HEADER}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        # The group is the last field and may itself hold a comma ("other registers, output").
        fields = line.split(",", 4)
        if len(fields) != 5 or not all(field.strip() for field in fields):
            fail(f"{path}, line {number}: cannot read {line!r}")
        scene, endpoint, startpoint, slack, group = fields
        if scene not in SCENES:
            fail(f"{path}, line {number}: unknown scene {scene!r}")
        try:
            slack_ps = float(slack)
        except ValueError:
            fail(f"{path}, line {number}: slack {slack!r} is not a number")
        if not math.isfinite(slack_ps):
            fail(f"{path}, line {number}: slack {slack!r} is not a number")
        key = (scene, endpoint)
        if key in rows:
            fail(f"{path}, line {number}: {endpoint} appears twice in {scene}")
        rows[key] = (startpoint, slack_ps, group)
    if not rows:
        fail(f"{path} holds no endpoint")
    return rows


def join(global_rows, routed_rows):
    joined = []
    for key in sorted(global_rows.keys() & routed_rows.keys()):
        startpoint, global_ps, group = global_rows[key]
        routed_ps = routed_rows[key][1]
        joined.append({
            "scene": key[0],
            "endpoint": key[1],
            "startpoint": startpoint,
            "group": group,
            "global_ps": global_ps,
            "routed_ps": routed_ps,
            "loss_ps": global_ps - routed_ps,
        })
    if not joined:
        fail("the two tables have no endpoint in common")
    for scene in SCENES:
        if not any(row["scene"] == scene for row in joined):
            fail(f"the two tables have no endpoint in common in {scene}")
    return joined


# FIGURES
def nearest_rank(values, percent):
    ranked = sorted(values)
    return ranked[max(1, math.ceil(percent / 100 * len(ranked))) - 1]


def figures(rows):
    losses = [row["loss_ps"] for row in rows]
    return [
        str(len(rows)),
        *[f"{nearest_rank(losses, percent):+.1f}" for percent in PERCENTILES],
        f"{max(losses):+.1f}",
        str(sum(row["routed_ps"] < FINAL_MARGIN_PS for row in rows)),
        str(sum(row["routed_ps"] < ROUTED_MARGIN_PS for row in rows)),
    ]


def buffer_class(group):
    return CLASSES.get(group, REGISTER_TO_REGISTER)


def register_stem(pin):
    match = REGISTER_STEM.match(pin)
    return match.group(1) if match else pin


# RST
def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header, *rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in cells[1:])
    lines.append("")
    return lines


def list_table(first, rows):
    return rst_table([first, "endpoints", "median", "90th pct.", "99th pct.", "largest",
                      f"routed < {FINAL_MARGIN_PS:g} ps", f"routed < {ROUTED_MARGIN_PS:g} ps"], rows)


def heading(text, mark):
    return [text, mark * len(text), ""]


def margins(joined, args):
    lines = heading("Margins on the global routes", "-")
    lines += [f"Each group's margin is its {args.percentile:g}th percentile of loss at FF (func_ff and shift_ff "
              f"together), over the endpoints that had less than {args.window:g} ps on the global routes, rounded "
              "up to whole ps and never below 0 ps. Endpoints with more slack than that are left out, because "
              "their loss does not reach a margin. A group with no endpoint in that range gets 0 ps.", ""]
    groups = defaultdict(list)
    for row in joined:
        if row["scene"] in FAST_SCENES:
            groups[row["group"]].append(row)
    table = []
    for group in sorted(groups):
        near = [row["loss_ps"] for row in groups[group] if row["global_ps"] < args.window]
        every = f"{nearest_rank([row['loss_ps'] for row in groups[group]], args.percentile):+.1f}"
        if near:
            percentile = nearest_rank(near, args.percentile)
            margin = max(0, math.ceil(round(percentile, 1)))
            table.append([group, str(len(near)), f"{percentile:+.1f}", every, str(margin)])
        else:
            table.append([group, "0", "", every, "0"])
    header = ["group", f"endpoints under {args.window:g} ps, both scenes", f"{args.percentile:g}th pct. of them",
              f"{args.percentile:g}th pct. of all", "margin, ps"]
    return lines + rst_table(header, table)


def report(joined, args, unmatched):
    lines = heading("Hold slack lost between global routes and routed layout", "=")
    lines += [
        f"Written by ``analysis/hold/hold_loss.py`` from ``{args.global_table}`` ({args.global_label}) and "
        f"``{args.routed_table}`` ({args.routed_label}).",
        "",
        "The loss of an endpoint is its hold slack on the global routes less its slack on the routed layout, so "
        "a positive loss is slack that routing took. Percentiles are by nearest rank, in ps. An endpoint is "
        "compared where both tables list it in the same scene, each table holding the endpoints under 80 ps. "
        f"{unmatched[0]} lines of the global-route table and {unmatched[1]} of the routed one have no partner.",
        "",
    ]
    by_scene = defaultdict(list)
    for row in joined:
        by_scene[row["scene"]].append(row)

    lines += heading("By endpoint group", "-")
    for scene in SCENES:
        rows = by_scene[scene]
        groups = defaultdict(list)
        for row in rows:
            groups[row["group"]].append(row)
        table = [[group, *figures(groups[group])] for group in sorted(groups)]
        table.append(["all", *figures(rows)])
        lines += heading(scene, "~") + list_table("group", table)

    lines += heading("By buffer class", "-")
    lines += ["SRAM inputs are the macro inputs, input and output ports the port paths, scan links the scan hops, "
              "and every other group is register to register.", ""]
    for scene in SCENES:
        classes = defaultdict(list)
        for row in by_scene[scene]:
            classes[buffer_class(row["group"])].append(row)
        table = [[name, *figures(classes[name])] for name in CLASS_ORDER if classes[name]]
        lines += heading(scene, "~") + list_table("class", table)

    lines += margins(joined, args)

    lines += heading("Other registers by launch and capture", "-")
    lines += [f"The groups named other registers, split by the register that launches and the one that captures. "
              f"The {SPLIT_ROWS} pairs with the most endpoints are shown, largest loss first, and the rest are "
              "summed.", ""]
    for scene in SCENES:
        pairs = defaultdict(list)
        for row in by_scene[scene]:
            if row["group"].startswith("other registers"):
                launch = register_stem(row["startpoint"])
                capture = register_stem(row["endpoint"])
                pairs[f"``{launch}`` to ``{capture}``"].append(row)
        if not pairs:
            continue
        ranked = sorted(pairs, key=lambda pair: (-len(pairs[pair]), pair))
        shown = sorted(ranked[:SPLIT_ROWS], key=lambda pair: (-max(row["loss_ps"] for row in pairs[pair]), pair))
        table = [[pair, *figures(pairs[pair])] for pair in shown]
        rest = [row for pair in ranked[SPLIT_ROWS:] for row in pairs[pair]]
        if rest:
            table.append([f"{len(ranked) - SPLIT_ROWS} other pairs", *figures(rest)])
        lines += heading(scene, "~") + list_table("launch to capture", table)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Hold slack lost between global routes and routed layout.")
    parser.add_argument("--global", dest="global_table", required=True)
    parser.add_argument("--routed", dest="routed_table", required=True)
    parser.add_argument("--global-label", default="global routes")
    parser.add_argument("--routed-label", default="routed layout")
    parser.add_argument("--window", type=float, default=40.0, help="global-route slack below which loss sets a margin, ps")
    parser.add_argument("--percentile", type=float, default=99.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        global_rows = read_table(args.global_table)
        routed_rows = read_table(args.routed_table)
        joined = join(global_rows, routed_rows)
        unmatched = (len(global_rows) - len(joined), len(routed_rows) - len(joined))
        text = report(joined, args, unmatched)
    except Failure as failure:
        if os.path.exists(args.out):
            os.remove(args.out)
        print(f"FAIL: {failure}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"hold loss: {len(joined)} endpoints compared, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
