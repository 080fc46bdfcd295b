#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

PHYSICAL_CELLS = ["TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


# The kit has models of its RVT cells only, and the other thresholds differ in
# name alone, so run-time copies are renamed. Flop and latch outputs get 10 ps,
# because without delays a flop behind a clock gate samples its neighbour's
# new value.
def write_models(platform_dir, thresholds, folder):
    os.makedirs(folder, exist_ok=True)
    paths = []
    for vt in thresholds:
        for name in MODEL_FILES:
            text = open(os.path.join(platform_dir, "verilog", "stdcell", name)).read()
            text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{vt}(")
            if "_SEQ_" in name:
                text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", text, flags=re.M)
            path = os.path.join(folder, name.replace("_RVT_", f"_{vt}_"))
            with open(path, "w") as file:
                file.write(text)
            paths.append(path)

        # taps, fillers and decaps have no model; they have no pins in the
        # netlist either
        path = os.path.join(folder, f"physical_{vt}.v")
        with open(path, "w") as file:
            for cell in PHYSICAL_CELLS:
                file.write(f"module {cell}_ASAP7_75t_{vt} ();\nendmodule\n")
        paths.append(path)
    return paths


# flops per chain; a block's entry counts its own chain's flops
def chain_lengths(chain_file, blocks):
    lengths = {}
    for line in open(chain_file):
        words = line.split()
        if len(words) < 3 or not words[0].isdigit():
            continue
        k, name = int(words[0]), words[2]
        lengths.setdefault(k, 0)
        if name in blocks:
            lengths[k] += blocks[name].get(k, 0)
        elif not name.startswith("scan_lockup"):
            lengths[k] += 1
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, and its blocks'")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="INSTANCE=CHAIN_FILE of each hardened block")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--vt", nargs="+", default=["L", "SL"])
    parser.add_argument("--seed", default="1")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(args.out, exist_ok=True)
    blocks = {}
    for entry in args.block:
        instance, chain_file = entry.split("=", 1)
        blocks[instance] = chain_lengths(chain_file, {})
    lengths = chain_lengths(args.chains, blocks)
    if not lengths:
        sys.exit(f"scan shift: no chains in {args.chains}")

    files = write_models(args.platform_dir, args.vt, os.path.join(args.out, "models"))
    files += args.models + args.netlist + [os.path.join(root, "tb", "scan_shift_tb.sv")]
    with open(os.path.join(args.out, "files.f"), "w") as file:
        file.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    command = ["poppy", "sim", "-f", os.path.join(args.out, "files.f"), "--top", "scan_shift_tb",
               "-D", f"SCAN_DUT={args.top}", "-nospecify", "--seed", args.seed,
               "--threads", args.threads, "--build-threads", args.threads]
    command += [f"+length{k}={n}" for k, n in sorted(lengths.items())]
    log = os.path.join(args.out, "scan_shift.log")
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    shown = [line for line in lines if line.startswith(("chain ", "SCAN SHIFT", "ERROR"))]
    print("\n".join(shown[-30:]))
    passed = status == 0 and any(line.strip() == "SCAN SHIFT PASS" for line in lines)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
