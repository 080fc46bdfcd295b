#!/usr/bin/env python3
"""Wire length and vias by layer of the nets that an ECO routed again."""
import argparse
import re
import sys


def net_blocks(def_path, names):
    text = open(def_path).read()
    section = text.split('\nNETS ', 1)[1].split('\nEND NETS', 1)[0]
    for block in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)', block)
        if match and match.group(1).replace('\\', '') in names:
            yield match.group(1).replace('\\', ''), block


def lengths(block, dbu):
    per_layer = {}
    vias = 0
    for wire in re.finditer(r'(?:ROUTED|NEW)\s+(\w+)\s+(.*?)(?=\s+NEW\s|\Z)', block, re.S):
        layer, rest = wire.group(1), wire.group(2)
        points = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', rest)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            nx = last[0] if x == '*' else int(x)
            ny = last[1] if y == '*' else int(y)
            per_layer[layer] = per_layer.get(layer, 0) + abs(nx - last[0]) + abs(ny - last[1])
            last = (nx, ny)
        vias += len(re.findall(r'\)\s+(\w*V\w*|via\w*)', rest))
    return {layer: length / dbu for layer, length in per_layer.items()}, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('nets', help='file with one net name a line')
    parser.add_argument('--dbu', type=int, default=1000)
    args = parser.parse_args()
    names = set(line.strip().replace('\\', '') for line in open(args.nets) if line.strip())
    totals = {}
    found = 0
    via_total = 0
    for name, block in net_blocks(args.def_file, names):
        per_layer, vias = lengths(block, args.dbu)
        found += 1
        via_total += vias
        for layer, length in per_layer.items():
            totals[layer] = totals.get(layer, 0) + length
    if found != len(names):
        sys.exit(f'{len(names) - found} of {len(names)} nets not found in {args.def_file}')
    print('layer\tlength_um')
    for layer in sorted(totals, key=lambda name: int(re.sub(r'\D', '', name) or 0)):
        print(f'{layer}\t{totals[layer]:.1f}')
    print(f'nets\t{found}')
    print(f'vias\t{via_total}')


if __name__ == '__main__':
    main()
