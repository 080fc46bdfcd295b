#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--net", required=True)
    parser.add_argument("--ohms", type=float, required=True, help="resistance of the wire next to the net's driver")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.spef).read()
    mapped = re.search(r"^(\*\d+) %s$" % re.escape(args.net), text, re.M)
    name = mapped.group(1) if mapped else args.net
    section = re.search(r"^\*D_NET %s .*?^\*END$" % re.escape(name), text, re.M | re.S)
    if not section:
        sys.exit(f"resistive via: no parasitics of {args.net} in {args.spef}")
    body = section.group(0)

    driver = re.search(r"^\*[IP] (\S+) O\b", body, re.M)
    if not driver:
        sys.exit(f"resistive via: {args.net} has no driver in {args.spef}")
    wire = re.search(r"^(\d+ (?:%s \S+|\S+ %s)) (\S+)$" % ((re.escape(driver.group(1)),) * 2), body, re.M)
    if not wire:
        sys.exit(f"resistive via: no resistor at the driver {driver.group(1)} of {args.net}")
    print(f"{args.net}: {wire.group(1)} from {wire.group(2)} to {args.ohms:g} ohm")
    body = body[:wire.start(2)] + f"{args.ohms:g}" + body[wire.end(2):]

    text = text[:section.start()] + body + text[section.end():]
    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
