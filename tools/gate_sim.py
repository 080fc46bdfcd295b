#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

from scan_shift import write_models

SHOWN = ("FIGURE", "ERROR", "BIST GATE", "RESET GATE", "status ", "expected ", "unknown:", "bank ", "slice ",
         "power-up", "core reset", "APB reset", "TAP reset", "all resets")


# A copy of a memory model whose read data changes 10 ps after the clock, as
# the flops' outputs do in the cell models. With no delay, a flop whose clock
# passes more buffers of the zero-delay tree takes the next cycle's word.
def delayed_model(path, folder):
    text = open(path).read()
    delayed = re.sub(r"\balways_ff\b", "always", text)
    delayed = re.sub(r"(\brd_out\s*<=)\s*", r"\1 #0.01 ", delayed)
    if delayed.count("#0.01") == 0:
        sys.exit(f"{path}: no read data assignment to delay")
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as file:
        file.write(delayed)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="testbench file; its module has the file's name")
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist and its blocks'")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="run")
    parser.add_argument("--plusargs", nargs="*", default=[], help="run-time options, without the +")
    parser.add_argument("--pass-line", required=True, help="the line that a passing run prints")
    parser.add_argument("--expect-fail", metavar="REGEX",
                        help="the run must fail, and print a line that matches REGEX")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--vt", nargs="+", default=["L", "SL"])
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    for path in args.netlist + args.models + [args.bench]:
        if not os.path.isfile(path):
            sys.exit(f"{args.name}: {path} is missing")

    os.makedirs(args.out, exist_ok=True)
    files = write_models(args.platform_dir, args.vt, os.path.join(args.out, "models"))
    files += [delayed_model(path, os.path.join(args.out, "models")) for path in args.models]
    files += args.netlist + [args.bench]
    file_list = os.path.join(args.out, f"{args.name}.f")
    with open(file_list, "w") as file:
        file.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # four states from X: no register initialisation and no timing checks
    bench = os.path.splitext(os.path.basename(args.bench))[0]
    command = ["poppy", "sim", "-f", file_list, "--top", bench, "-nospecify",
               "--threads", args.threads, "--build-threads", args.threads]
    command += [f"+{plusarg}" for plusarg in args.plusargs]
    log = os.path.join(args.out, f"{args.name}.log")
    start = time.time()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    seconds = time.time() - start

    lines = open(log).read().splitlines()[1:]
    shown = [line for line in lines if line.startswith(SHOWN)]
    passed = status == 0 and any(line.strip() == args.pass_line for line in lines)
    if not passed and not any(line.startswith("ERROR") for line in shown):
        shown += lines[-15:]
    print("\n".join(shown[-80:]))
    if args.expect_fail is None:
        verdict = passed
    else:
        pattern = re.compile(args.expect_fail)
        verdict = not passed and any(pattern.search(line) for line in lines)
    outcome = "failed as it must" if args.expect_fail and verdict else ("pass" if verdict else "FAIL")
    print(f"{args.name}: {outcome} ({seconds:.1f} s, exit {status}, log {log})")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
