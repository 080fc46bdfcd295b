#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time


def fail(name, message):
    print(f"model {name}: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("name")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--set", action="append", default=[], metavar="CONSTANT=VALUE")
    parser.add_argument("--expect", help="error the run must report")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    name = args.name
    args.build.mkdir(parents=True, exist_ok=True)
    source = args.build / f"{name}.m"
    verifier_c = args.build / f"{name}.c"
    verifier = args.build / name
    log = args.build / f"{name}.log"

    # changed constants
    text = args.model.read_text()
    for setting in args.set:
        constant, value = setting.split("=", 1)
        pattern = re.compile(rf"^(\s*{re.escape(constant)}:\s*)[^;]+;", re.MULTILINE)
        text, count = pattern.subn(rf"\g<1>{value};", text)
        if count != 1:
            fail(name, f"constant {constant} not found exactly once in {args.model}")
    source.write_text(text)

    # verifier
    for command in (["rumur", "--quiet", "--threads", str(args.threads),
                     "--output", str(verifier_c), str(source)],
                    ["gcc", "-std=c11", "-O2", "-mcx16", "-o", str(verifier),
                     str(verifier_c), "-lpthread"]):
        if subprocess.run(command).returncode != 0:
            fail(name, f"{command[0]} failed on {source}")

    # a depth bound would stop the search early and still print no error
    bound = re.search(r"^#define BOUND (\d+)", verifier_c.read_text(), re.MULTILINE)
    if bound is None or int(bound.group(1)) != 0:
        fail(name, "undecided, the verifier is built with a depth bound")

    # run
    start = time.monotonic()
    try:
        result = subprocess.run([str(verifier)], capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        fail(name, f"undecided, time-out after {args.timeout} s, see {log}")
    seconds = time.monotonic() - start
    log.write_text(result.stdout + result.stderr)

    explored = re.search(r"(\d+) states, (\d+) rules fired", result.stdout)
    figures = "no figures"
    if explored:
        figures = f"{explored.group(1)} states, {explored.group(2)} rules, {seconds:.0f} s"
    error = re.search(r"error trace for the error:\s*\n\s*(.+)", result.stdout)
    found = error.group(1).strip() if error else None
    clean = "No error found." in result.stdout and result.returncode == 0

    missed = re.findall(r'cover "(.+)" not hit', result.stdout)
    if found is None and missed:
        fail(name, f"cover not hit: {', '.join(missed)} ({figures}), see {log}")
    if found is None and not clean:
        fail(name, f"undecided, verifier exit {result.returncode} without an error trace "
                   f"({figures}), see {log}")

    if args.expect is None:
        if not clean:
            fail(name, f"{found or 'verifier exit ' + str(result.returncode)} ({figures}), see {log}")
        print(f"model {name}: pass, {figures}")
    else:
        if found is None or args.expect not in found:
            fail(name, f"expected \"{args.expect}\", got {found or 'no error'} ({figures})")
        print(f"model {name}: counterexample found as expected, \"{found}\" ({figures})")


if __name__ == "__main__":
    main()
