#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--name", required=True, help="component as the DEF names it")
    place = parser.add_mutually_exclusive_group(required=True)
    place.add_argument("--by", nargs=2, type=float, metavar=("DX", "DY"), help="um")
    place.add_argument("--to", nargs=2, type=float, metavar=("X", "Y"),
                       help="um; a negative coordinate counts from the die's east or north edge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    pattern = r"^(\s*-\s+%s\s+\S+[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)\s+(-?\d+)" % re.escape(args.name)
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"move component: no placed {args.name} in {args.def_file}")
    if args.by:
        x = int(match.group(2)) + round(args.by[0] * dbu)
        y = int(match.group(3)) + round(args.by[1] * dbu)
    else:
        die = [int(n) for n in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
        x, y = (round(value * dbu) + (edge if value < 0 else 0) for value, edge in zip(args.to, die[2:]))
    text = text[:match.start(2)] + f"{x} {y}" + text[match.end(3):]
    print(f"{args.name}: from ({match.group(2)} {match.group(3)}) to ({x} {y})")
    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
