#!/usr/bin/env python3
"""Repeats a testbench run from random initial values, one power-up a simulation."""

import argparse
import subprocess
import sys
from pathlib import Path


def run_once(bench, test, seed, log_dir):
    # Verilator's runtime options: every variable without an initial value,
    # each flop that has no reset among them, starts from a random value of
    # this seed
    command = [str(bench), f"+test={test}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}", "+period_ns=1.0"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return False, [f"seed {seed}: no end within 300 s"]
    if log_dir:
        (log_dir / f"{test}_{seed}.log").write_text(output)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    passed = result.returncode == 0 and lines and lines[-1] == "BENCH PASS"
    errors = [line for line in output.splitlines() if line.startswith("ERROR") or "%Error" in line]
    return passed, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", help="testbench binary from make bench-build, run from the project's root")
    parser.add_argument("--test", default="power_up")
    parser.add_argument("--runs", type=int, default=40)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--log-dir")
    args = parser.parse_args()

    bench = Path(args.bench)
    if not bench.is_file():
        print(f"POWER-UPS FAIL: no testbench binary at {bench}")
        return 1
    log_dir = Path(args.log_dir) if args.log_dir else None
    if log_dir:
        log_dir.mkdir(parents=True, exist_ok=True)

    failed = []
    for seed in range(args.first_seed, args.first_seed + args.runs):
        passed, errors = run_once(bench, args.test, seed, log_dir)
        if not passed:
            failed.append(seed)
            print(f"seed {seed}: FAIL")
            for line in errors[:4]:
                print(f"  {line}")
    print(f"{args.runs - len(failed)} of {args.runs} power-ups of run {args.test} passed")
    if failed:
        print(f"POWER-UPS FAIL: seeds {' '.join(str(seed) for seed in failed)}")
        return 1
    print("POWER-UPS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
