#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = [os.path.join(ROOT, "formal", "mutants", "slot_rows_check.sv"), os.path.join(ROOT, "tests", "slot_rows_feed.sv")]


def tags(rows, groups=None, live=None):
    """Plusargs of eight slots: rows by slot, groups by slot (0 by default), live slots (all by default)."""
    groups = groups or [0] * 8
    live = (1 << 8) - 1 if live is None else live
    row_word = sum(row << (8 * s) for s, row in enumerate(rows))
    group_word = sum(group << (4 * s) for s, group in enumerate(groups))
    return [f"+live={live:02x}", f"+rows={row_word:016x}", f"+groups={group_word:08x}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join("build", "slot_rows_faults"))
    args = parser.parse_args()
    out = os.path.realpath(args.out)
    os.makedirs(out, exist_ok=True)

    binary = os.path.join(out, "Vslot_rows_feed")
    build = subprocess.run(["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "slot_rows_feed",
                            "-Mdir", out, "-o", "Vslot_rows_feed", *SOURCES], capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr, end="")
        print("BAD CASE build: the check and its feed do not build")
        return 1

    failures = 0

    def run(plusargs):
        result = subprocess.run([binary, *plusargs], capture_output=True, text=True, cwd=out)
        return result.returncode, result.stdout + result.stderr

    def good(name, plusargs):
        nonlocal failures
        code, output = run(plusargs)
        if code != 0 or "slot rows clash" in output or "slot tags fed" not in output:
            print(output, end="")
            print(f"BAD CASE {name}: the good input does not pass, so its faults show nothing")
            failures += 1
        else:
            print(f"passes as expected: {name}")

    def fault(name, plusargs, line_wanted):
        nonlocal failures
        code, output = run(plusargs)
        line = next((l for l in output.splitlines() if re.search(line_wanted, l)), None)
        if code == 0 or line is None:
            print(output, end="")
            print(f"BAD CASE {name}: exit {code}, no line matching '{line_wanted}'")
            failures += 1
        else:
            print(f"refused as expected ({name}): {line.strip()}")

    # rows of a 7x7 pass and the next row, and rows 128 apart in other groups or dead slots
    good("eight live rows of one group", tags([20, 21, 22, 23, 24, 25, 26, 27]))
    good("rows 128 apart in two groups", tags([3, 4, 5, 6, 7, 131, 8, 9], groups=[0, 0, 0, 0, 0, 1, 0, 0]))
    good("rows 128 apart, one slot not live", tags([3, 4, 5, 6, 7, 131, 8, 9], live=0xdf))

    # live rows of one group that agree in their low seven bits
    fault("rows 3 and 131", tags([3, 4, 5, 6, 7, 131, 8, 9]), r"slot rows clash in .*: slots 0 and 5 rows 3 and 131")
    fault("first and last slot", tags([0, 1, 2, 3, 4, 5, 6, 128], groups=[2] * 8),
          r"slot rows clash in .*: slots 0 and 7 rows 0 and 128")

    print(f"{failures} fault cases were not refused as expected" if failures else "every fault case was refused as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
