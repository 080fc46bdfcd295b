#!/usr/bin/env python3
"""Faulty copies of the committed chain maps, which the chain map check must refuse."""
import argparse
import csv
import pathlib


def read(path):
    lines = path.read_text().splitlines()
    return lines[0], list(csv.DictReader(lines[1:]))


def write(path, note, rows):
    with path.open("w", newline="") as file:
        file.write(f"# {note}\n")
        writer = csv.DictWriter(file, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# the faulty copy of LEVEL_chains.csv is LEVEL_CASE.csv
def faulty_name(path, case):
    if not path.name.endswith("_chains.csv"):
        raise SystemExit(f"{path}: a chain map is named LEVEL_chains.csv")
    return path.name[:-len("_chains.csv")] + f"_{case}.csv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-map", type=pathlib.Path, required=True)
    parser.add_argument("--top-map", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # slice chain 5 one flop short
    _, rows = read(args.slice_map)
    for row in rows:
        if row["chain"] == "5" and row["element"] in ("segment", "scan_out"):
            row["flops"] = str(int(row["flops"]) - 1)
    write(args.out / faulty_name(args.slice_map, "length"), "the slice map with chain 5 one flop short", rows)

    # slices 1 and 2 swapped in top chain 3, each with its lockup latch
    _, rows = read(args.top_map)
    chain = [n for n, row in enumerate(rows) if row["chain"] == "3"]
    parts = {row["partition"]: [] for row in (rows[n] for n in chain)}
    for n in chain:
        parts[rows[n]["partition"]].append(n)
    first, second = parts["u_slice1"], parts["u_slice2"]
    swapped = list(rows)
    for a, b in zip(first, second):
        swapped[a], swapped[b] = dict(rows[b], position=rows[a]["position"]), dict(rows[a], position=rows[b]["position"])
    write(args.out / faulty_name(args.top_map, "swapped"), "the top map with slices 1 and 2 swapped in chain 3", swapped)


if __name__ == "__main__":
    main()
