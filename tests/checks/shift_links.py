#!/usr/bin/env python3
"""Compares the scan links timed in shift with the scan chain table.

Each corner's result, written by shift_links.tcl, must time exactly as many SI pins as the chain table's
lengths add up to, leave no untied flip-flop untimed, and show no negative slack on an SI pin. Exit 0 on
a pass, 1 on a failed comparison, 2 where an input is missing or a line can't be read."""
import argparse
import csv
import re
import sys

LINE = re.compile(r"corner (\S+) flops (\d+) timed (\d+) tied (\d+) untimed (\d+) hold_ps (\S+) setup_ps (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="scan chain table (csv)")
    parser.add_argument("--result", action="append", required=True, help="result of one corner")
    parser.add_argument("--corners", default="SS FF", help="corners that must each have a result")
    args = parser.parse_args()
    try:
        with open(args.chains) as handle:
            rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
        chain_total = sum(int(row["length"]) for row in rows)
    except (OSError, KeyError, ValueError) as error:
        print(f"shift links: FAIL, chain table {args.chains} unreadable: {error}")
        return 2
    if not rows:
        print(f"shift links: FAIL, chain table {args.chains} has no chain")
        return 2
    seen = {}
    failed = False
    for path in args.result:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            print(f"shift links: FAIL, {error}")
            return 2
        match = LINE.match(lines[0]) if lines else None
        if not match or any(not line.startswith("untimed ") for line in lines[1:]):
            print(f"shift links: FAIL, {path} has a line that can't be read")
            return 2
        corner, flops, timed, tied, untimed, hold, setup = match.groups()
        timed, untimed = int(timed), int(untimed)
        seen[corner] = True
        verdict = "pass"
        if timed != chain_total or untimed:
            verdict = "FAIL"
        for value in (hold, setup):
            if value == "none" or float(value) < 0:
                verdict = "FAIL"
        failed |= verdict == "FAIL"
        print(f"shift links {corner}: {verdict}, {timed} SI pins timed for {chain_total} chain flip-flops "
              f"({flops} scan flip-flops, {tied} tied, {untimed} untimed), worst SI slack hold {hold} ps, setup {setup} ps")
        for line in lines[1:6]:
            print(f"  {line}")
    missing = [corner for corner in args.corners.split() if corner not in seen]
    if missing:
        print(f"shift links: FAIL, no result for {' '.join(missing)}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
