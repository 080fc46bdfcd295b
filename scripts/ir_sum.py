#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

# The specification's limit is 3% of the supply per rail at 1.25 times the
# peak workload's power. Sign-off simulates the workload's power itself, and
# the static drop scales with the current.
LIMIT_PCT = 3.0
POWER_FACTOR = 1.25
LEVELS = ("im2col_top", "im2col_slice")


class Refused(Exception):
    pass


def read_drops(folder, level):
    """The static drop of each rail in percent of the supply, and the
    status of the level's own ir check."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise Refused(f"{level}: no sign-off report ({error})")
    if report.get("top") != level:
        raise Refused(f"{level}: {path} is the report of {report.get('top')}")
    if "ir" in report.get("not_run", []):
        raise Refused(f"{level}: the ir check was not run in {path}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Refused(f"{level}: {path} has no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        reasons = "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") == "error")
        raise Refused(f"{level}: the ir check did not run ({check.get('status')}: {reasons or 'no reason given'})")

    drops = {}
    for item in check.get("items", []):
        name = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not name:
            continue
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Refused(f"{level}: no drop was measured on {name.group(1)} ({item.get('text', '')})")
        drops[name.group(1)] = float(value.group(1))
    if not drops:
        raise Refused(f"{level}: the ir check in {path} gives no rail's drop")
    return drops, check["status"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--slice", required=True, help="the slice's sign-off output folder")
    parser.add_argument("--levels", nargs=2, default=LEVELS, metavar=("TOP", "SLICE"),
                        help="the levels' names that the reports must carry")
    args = parser.parse_args()

    try:
        top, top_status = read_drops(args.top, args.levels[0])
        block, block_status = read_drops(args.slice, args.levels[1])
    except Refused as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    failed = 0
    limit = LIMIT_PCT / POWER_FACTOR
    print(f"{'rail':<6} {'top_pct':>8} {'slice_pct':>10} {'sum_pct':>8} {'at_1.25x_pct':>13}")
    for rail in sorted(set(top) | set(block)):
        if rail not in top or rail not in block:
            print(f"FAIL ir_sum/{rail}: only the {'top' if rail in top else 'slice'} reports this rail")
            failed += 1
            continue
        total = top[rail] + block[rail]
        print(f"{rail:<6} {top[rail]:8.3f} {block[rail]:10.3f} {total:8.3f} {POWER_FACTOR * total:13.3f}")
        ok = total <= limit + 1e-9
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} ir_sum/{rail}: {POWER_FACTOR * total:.3f}% at {POWER_FACTOR:g} times the "
              f"workload's power (at most {LIMIT_PCT:g}%), {total:.3f}% at its power (at most {limit:.3g}%)")
    for level, status in zip(("top", "slice"), (top_status, block_status)):
        if status != "pass":
            print(f"note: the {level}'s own ir check is {status}")
    print(f"{failed} rails over the limit" if failed else "the levels' drops together are within the limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
