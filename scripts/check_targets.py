#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PHYSICAL_ONLY, Report, read_def, split_level  # noqa: E402

CORNERS = ("slow", "fast")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

TARGETS = {
    "im2col_slice": {
        "slvt_share": 0.25,
        "skew_ps": 80.0,
        "insertion_ps": 250.0,
    },
    "im2col_top": {
        "slvt_share": 0.25,
        "skew_ps": 80.0,
        "insertion_ps": 500.0,
        "block_offset_ps": 40.0,
    },
}


def check_slvt(report, design, targets):
    counts = {"R": 0, "L": 0, "SL": 0}
    others = set()
    for component in design["components"].values():
        master = component["master"]
        if PHYSICAL_ONLY.match(master):
            continue
        flavor = VT_SUFFIX.search(master)
        if flavor:
            counts[flavor.group(1)] += 1
        else:
            others.add(master)
    cells = sum(counts.values())
    if cells == 0:
        report.item("slvt_share", False, f"no standard cells in {design['path']}")
        return
    share = counts["SL"] / cells
    report.item("slvt_share", share <= targets["slvt_share"] + 1e-9,
                f"{counts['SL']} of {cells} cells ({100 * share:.1f}%) are SLVT, at most {100 * targets['slvt_share']:.0f}%; "
                f"{counts['L']} LVT, {counts['R']} RVT, not counted: {', '.join(sorted(others)) or 'none'}")


def read_clock_report(path):
    """{corner: {figure: value, "pins": {name: ps from the mean}}} from a
    clock report of the flow."""
    corners = {}
    corner = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if line.startswith("corner ") and len(words) >= 2:
                corner = corners.setdefault(words[1], {"pins": {}})
            elif not line.startswith("  "):
                corner = None
            elif corner is None:
                continue
            elif len(words) == 2 and words[0].endswith("_ps"):
                corner[words[0]] = float(words[1])
            elif words[:1] == ["memory"]:
                offset = re.match(r"\s*memory (\S+) ([-0-9.]+) ps from the mean", line)
                corner["pins"][words[1]] = float(offset.group(2)) if offset else None
    return corners


def corner_figures(report, name, corners, path):
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        report.item(name, False, f"no corner {', '.join(missing)} in {path}")
        return False
    return True


def check_clocks(report, corners, path, targets):
    if not corner_figures(report, "clock_skew", corners, path):
        return
    spreads = {corner: corners[corner].get("spread_ps") for corner in CORNERS}
    if None in spreads.values():
        report.item("clock_skew", False, f"no register spread in {path}")
    else:
        worst = max(spreads.values())
        report.item("clock_skew", worst <= targets["skew_ps"] + 1e-9,
                    ", ".join(f"{spreads[c]:.1f} ps at {c}" for c in CORNERS) +
                    f" between the earliest and latest register (at most {targets['skew_ps']:g})")

    means = {corner: corners[corner].get("insertion_mean_ps") for corner in CORNERS}
    if None in means.values():
        report.item("insertion_delay", False, f"no mean insertion delay in {path}")
    else:
        worst = max(means.values())
        report.item("insertion_delay", worst <= targets["insertion_ps"] + 1e-9,
                    ", ".join(f"{means[c]:.1f} ps at {c}" for c in CORNERS) +
                    f" mean register insertion (at most {targets['insertion_ps']:g})")


def check_block_alignment(report, corners, block_corners, path, block_path, targets):
    """A slice's registers lie the slice's own mean insertion behind its
    clock pin, which the top's report gives from the top's register mean."""
    if not corner_figures(report, "block_clocks", corners, path) or \
            not corner_figures(report, "block_clocks", block_corners, block_path):
        return
    faults = []
    offsets = []
    for corner in CORNERS:
        insertion = block_corners[corner].get("insertion_mean_ps")
        pins = {name: value for name, value in corners[corner]["pins"].items() if re.fullmatch(r"u_slice\d+/clk", name)}
        if insertion is None or len(pins) != 4:
            faults.append(f"{corner}: {len(pins)} slice clock pins, slice insertion {insertion}")
            continue
        for name, value in sorted(pins.items()):
            if value is None:
                faults.append(f"{name} unclocked at {corner}")
                continue
            offset = value + insertion
            offsets.append(abs(offset))
            if abs(offset) > targets["block_offset_ps"] + 1e-9:
                faults.append(f"{name.split('/')[0]} registers {offset:+.1f} ps from the top's mean at {corner}")
    detail = f"slice registers at most {max(offsets, default=0.0):.1f} ps from the top's register mean " \
             f"(at most {targets['block_offset_ps']:g})"
    report.item("block_clocks", not faults, "; ".join([detail] + faults))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("--clock", help="clock report of the level (default: the DEF's name with .clock)")
    parser.add_argument("--block-clock", help="the slice's clock report, for the top")
    parser.add_argument("--level", help="default: the DEF's design name")
    args = parser.parse_args()

    clock_path = args.clock or os.path.splitext(args.def_file)[0] + ".clock"
    try:
        design = read_def(args.def_file)
        level = args.level or design["name"]
        targets = TARGETS[split_level(level)[0]]
        corners = read_clock_report(clock_path)
        block_corners = None
        if "block_offset_ps" in targets:
            if not args.block_clock:
                raise ValueError("the top needs the slice's clock report (--block-clock)")
            block_corners = read_clock_report(args.block_clock)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 2

    print(f"checking {args.def_file} and {clock_path} as {level}")
    report = Report()
    check_slvt(report, design, targets)
    check_clocks(report, corners, clock_path, targets)
    if block_corners is not None:
        check_block_alignment(report, corners, block_corners, clock_path, args.block_clock, targets)
    print(f"{report.failed} of the target items failed" if report.failed else "all target items pass")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
