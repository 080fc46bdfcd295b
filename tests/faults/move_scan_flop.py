#!/usr/bin/env python3

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0].isdigit():
            chains.setdefault(int(words[0]), {})[int(words[1])] = words[2].replace("\\", "")
    return chains


def find_instance(text, name):
    pattern = r"^ \w+ +(?:\\%s |%s) *\((.*?)\);$" % (re.escape(name), re.escape(name))
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        sys.exit(f"move scan flop: {name} is not in the netlist")
    return match


def pin_net(match, pin):
    net = re.search(r"\.%s\(([^()]*)\)" % pin, match.group(1))
    if not net:
        sys.exit(f"move scan flop: {match.group(0).split()[1]} has no pin {pin}")
    return net.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--from-chain", type=int, required=True)
    parser.add_argument("--to-chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="order of the flop that moves")
    parser.add_argument("--after", type=int, help="order of the flop that it then follows (default: --position)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    chains = read_chains(args.chains)
    source = chains[args.from_chain]
    target = chains[args.to_chain]
    after = args.position if args.after is None else args.after
    moved = source[args.position]
    after_moved = source[args.position + 1]
    target_flop = target[after]
    after_target = target[after + 1]
    if moved in (target_flop, after_target):
        sys.exit(f"move scan flop: {moved} would stay where it is")
    for name in (moved, after_moved, target_flop, after_target):
        if name.startswith(("u_slice", "scan_lockup")):
            sys.exit(f"move scan flop: {name} is not a flop of this level")

    # The moved flop's successor takes the moved flop's scan input, and the
    # moved flop goes between the target flop and its successor. Every net is
    # the one in the netlist as read.
    edits = [
        (after_moved, pin_net(find_instance(text, moved), "SI")),
        (moved, pin_net(find_instance(text, after_target), "SI")),
        (after_target, pin_net(find_instance(text, moved), "QN")),
    ]
    for name, net in edits:
        match = find_instance(text, name)
        body = re.sub(r"\.SI\([^()]*\)", f".SI({net})", match.group(1))
        text = text[:match.start(1)] + body + text[match.end(1):]
        print(f"{name}: SI on {net}")

    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
