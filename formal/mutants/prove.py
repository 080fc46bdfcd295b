#!/usr/bin/env python3
"""Exit 0 when no output of the mutated design can ever differ, 1 on a difference, 2 without an answer."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="sources under rtl/ or formal/, in order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.dirname(os.path.realpath(__file__)))))
    args = parser.parse_args()

    out = os.path.realpath(args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # mutated copy of the sources
    gate_root = os.path.join(out, "gate")
    for folder in ("rtl", "formal"):
        shutil.copytree(os.path.join(args.root, folder), os.path.join(gate_root, folder))
    with open(os.path.realpath(args.patch)) as patch, open(os.path.join(out, "patch.log"), "w") as log:
        if subprocess.call(["patch", "-p1", "-d", gate_root], stdin=patch, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit(f"mutant proof: {args.patch} does not apply")

    gold = " ".join(os.path.join(args.root, path) for path in args.files)
    gate = " ".join(os.path.join(gate_root, path) for path in args.files)
    script = os.path.join(out, "miter.ys")
    with open(script, "w") as ys:
        ys.write(f"read_slang {gold} --top {args.top}\n")
        ys.write(f"rename {args.top} gold\n")
        ys.write(f"read_slang {gate} --top {args.top}\n")
        ys.write(f"rename {args.top} gate\n")
        ys.write("proc\nopt_clean\nmemory -nomap\nmemory_map\n")
        ys.write("miter -equiv -flatten -ignore_gold_x gold gate miter\n")
        ys.write("hierarchy -top miter\nopt -fast\n")
        ys.write("setundef -undriven -zero\nsetundef -init -zero\n")
        ys.write("async2sync\ndffunmap\ntechmap\naigmap\nopt -fast\n")
        ys.write(f"write_aiger -zinit {os.path.join(out, 'miter.aig')}\n")
    env = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(out, "miter.log"), "w") as log:
        if subprocess.call(["yosys", "-q", script], stdout=log, stderr=subprocess.STDOUT, env=env) != 0:
            print(open(os.path.join(out, "miter.log")).read()[-2000:])
            sys.exit("mutant proof: no miter")

    start = time.time()
    # signal correspondence first, so that reachability only sees what it left
    command = f"read_aiger {os.path.join(out, 'miter.aig')}; print_stats; &get; &scorr; &put; pdr -T {args.seconds}"
    with open(os.path.join(out, "pdr.log"), "w") as log:
        subprocess.call(["yosys-abc", "-c", command], stdout=log, stderr=subprocess.STDOUT, env=env)
    text = open(os.path.join(out, "pdr.log")).read()
    elapsed = time.time() - start
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    size = f"{stats.group(1)} inputs, {stats.group(3)} flops, {stats.group(4)} and gates" if stats else "size unknown"
    if "Property proved" in text:
        verdict, status = "proved: no output of the mutant ever differs", 0
    elif re.search(r"was asserted in frame", text):
        frame = re.search(r"asserted in frame (\d+)", text).group(1)
        verdict, status = f"not equivalent: an output differs in frame {frame}", 1
    else:
        verdict, status = "no answer", 2
    print(f"{os.path.basename(args.patch)}: {args.top}, miter of {size}: {verdict} ({elapsed:.0f} s)")
    sys.exit(status)


if __name__ == "__main__":
    main()
