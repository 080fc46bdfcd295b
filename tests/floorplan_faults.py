#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")
ITEMS = ["utilization", "aspect_ratio", "keepout", "pin_sides", "macros", "chains", "routing_layers"]


def run_check(def_file, floorplan, chains, settings, lefs=()):
    command = [sys.executable, CHECK, def_file, "--floorplan", floorplan, "--chains", chains, "--settings", *settings]
    if lefs:
        command += ["--lef", *lefs]
    result = subprocess.run(command, capture_output=True, text=True)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) (\w+):", line)
        if match:
            verdicts[match.group(2)] = match.group(1)
    return result.returncode, verdicts, result.stdout


def excerpt():
    code, verdicts, output = run_check(
        os.path.join(CASES, "slice_faults.def"), os.path.join(CASES, "slice_faults.def"),
        os.path.join(CASES, "slice_faults_chains.txt"), [os.path.join(CASES, "slice_faults_settings.tcl")])
    print(output, end="")
    missed = [item for item in ITEMS if verdicts.get(item) != "FAIL"]
    if code != 1 or missed:
        print(f"the excerpt was not refused as expected: exit {code}, items not failed: {' '.join(missed) or 'none'}")
        return 1
    print(f"the excerpt fails all {len(ITEMS)} items, as expected")
    return 0


def replace_component(text, pattern, change):
    """Apply change to the first COMPONENTS line whose name and master match."""
    start = text.index("\nCOMPONENTS")
    for match in re.finditer(r"^    - (\S+) (\S+) \+ [^\n]*;$", text[start:], re.M):
        if re.match(pattern, match.group(2)):
            line = match.group(0)
            return text[:start + match.start()] + change(line) + text[start + match.end():], match.group(1)
    raise ValueError(f"no component of {pattern}")


def mutate(good_def, chains, settings, out):
    text = open(good_def).read()
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    faults = {}

    # a systolic-port pin on the west edge
    match = re.search(r"(    - (eng_\S+) \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)", text, re.S)
    moved = text[:match.start(3)] + f"{die[0]} {(die[1] + die[3]) // 2}" + text[match.end(4):]
    faults["pin_sides"] = (moved, chains, settings, f"{match.group(2)} moved to the west edge")

    # a logic cell in the southeast keep-out
    moved, name = replace_component(text, r"(NAND|NOR|AND|OR|INV|BUF)", lambda line: re.sub(
        r"\+ PLACED \( -?\d+ -?\d+ \)", f"+ PLACED ( {die[2] - 6000} {die[1] + 2970} )", line))
    faults["keepout"] = (moved, chains, settings, f"{name} placed in the keep-out")

    # pair A's lower macro in R0
    west = min(re.finditer(r"^    - (\S+) fakeram_256x64 \+ \w+ \( (-?\d+) (-?\d+) \) FN ;$", text, re.M),
               key=lambda m: int(m.group(2)))
    flipped = text[:west.start()] + west.group(0).replace(") FN ;", ") N ;") + text[west.end():]
    faults["macros"] = (flipped, chains, settings, f"{west.group(1)} turned to R0")

    # chain 0 without its lockup latch
    lines = open(chains).read().splitlines()
    last = max(i for i, line in enumerate(lines) if line.startswith("0 "))
    short_chains = os.path.join(out, "chains_no_lockup.txt")
    with open(short_chains, "w") as file:
        file.write("\n".join(lines[:last] + lines[last + 1:]) + "\n")
    faults["chains"] = (text, short_chains, settings, f"{lines[last].split()[2]} taken off chain 0")
    faults["chains/balance"] = (text, unbalanced_chains(chains, out), settings,
                                "two flops taken off the shortest chain", "differ by more than one flop")

    # a router setting that reaches M7
    high = os.path.join(out, "settings_m7.tcl")
    with open(high, "w") as file:
        file.write("set_routing_layers -signal M2-M7 -clock M4-M7\n")
    faults["routing_layers"] = (text, chains, [high], "routing layers up to M7")
    return faults


def unbalanced_chains(chains, out):
    """The chain file with the last two flops of its shortest chain left
    out, so that the lengths differ by two or more."""
    lines = open(chains).read().splitlines()
    flops = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 3 and words[0].isdigit() and not re.match(r"scan_lockup|u_slice\d+$", words[2]):
            flops.setdefault(words[0], []).append(index)
    shortest = min(flops.values(), key=len)
    path = os.path.join(out, "chains_unbalanced.txt")
    with open(path, "w") as file:
        file.write("\n".join(line for i, line in enumerate(lines) if i not in shortest[-2:]) + "\n")
    return path


def from_good(good_def, floorplan, chains, settings, out, faults=None, lefs=()):
    os.makedirs(out, exist_ok=True)
    code, good, output = run_check(good_def, floorplan, chains, settings, lefs)
    print(output, end="")
    failures = 0
    if faults is None:
        faults = mutate(good_def, chains, settings, out)

    # a fault named ITEM/CASE is one more case of ITEM, and may name the words
    # that its FAIL line must hold
    for name, (text, chain_file, setting_files, what, *expected) in faults.items():
        item = name.split("/")[0]
        if good.get(item) != "PASS":
            print(f"BAD CASE {name}: the good layout does not pass it, so the fault shows nothing")
            failures += 1
            continue
        faulty = os.path.join(out, f"fault_{name.replace('/', '_')}.def")
        with open(faulty, "w") as file:
            file.write(text)
        _, verdicts, fault_output = run_check(faulty, floorplan, chain_file, setting_files, lefs)
        line = next((l for l in fault_output.splitlines() if l.startswith(f"FAIL {item}:")), "")
        if verdicts.get(item) == "FAIL" and all(words in line for words in expected):
            print(f"refused as expected ({what}): {line}")
        else:
            print(f"BAD CASE {name}: {what} was not refused" + (f" with '{expected[0]}'" if expected else ""))
            failures += 1
    return 1 if failures else 0


def mutate_top(good_def, chains, settings, out):
    text = open(good_def).read()
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    faults = {}

    # slice 1 moved 10 um east, which widens the channel west of it to about 20 um
    match = re.search(r"^    - u_slice1 (\S+) \+ (\w+) \( (-?\d+) (-?\d+) \) (\w+) ;$", text, re.M)
    moved = text[:match.start()] + (f"    - u_slice1 {match.group(1)} + {match.group(2)} "
                                    f"( {int(match.group(3)) + 10000} {match.group(4)} ) {match.group(5)} ;") + text[match.end():]
    faults["macros"] = (moved, chains, settings, "u_slice1 moved 10 um east", "channel west of u_slice1")

    # a network write pin on the south edge
    match = re.search(r"(    - (net_wr_\S+) \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)", text, re.S)
    moved = text[:match.start(3)] + f"{(die[0] + die[2]) // 2} {die[1]}" + text[match.end(4):]
    faults["pin_sides"] = (moved, chains, settings, f"{match.group(2)} moved to the south edge", "wants north")

    faults["chains"] = (text, unbalanced_chains(chains, out), settings, "two flops taken off the shortest top chain",
                        "differ by more than one flop")
    return faults


def top_from_good(good_def, settings, lefs, out):
    folder = os.path.dirname(good_def)
    chains = os.path.join(folder, "scan_chains.txt")
    os.makedirs(out, exist_ok=True)
    return from_good(good_def, good_def, chains, settings, out, mutate_top(good_def, chains, settings, out), lefs=lefs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--excerpt", action="store_true")
    parser.add_argument("def_file", nargs="?", help="a placed slice DEF that passes the check")
    parser.add_argument("--top", help="a placed top DEF that passes the check, for the top's cases")
    parser.add_argument("--lef", nargs="*", default=[], help="the slice's LEF, for the top's cases")
    parser.add_argument("--settings", nargs="*", default=None)
    parser.add_argument("--out", default=os.path.join("build", "floorplan_faults"))
    args = parser.parse_args()
    if args.excerpt:
        return excerpt()
    if args.top:
        settings = args.settings if args.settings is not None else sorted(
            os.path.join(ROOT, "flow", "im2col_top", name) for name in os.listdir(os.path.join(ROOT, "flow", "im2col_top"))
            if name.endswith(".tcl"))
        return top_from_good(args.top, settings, args.lef, args.out)
    if not args.def_file:
        parser.error("give a placed DEF, --top or --excerpt")
    folder = os.path.dirname(args.def_file)
    settings = args.settings if args.settings is not None else [
        os.path.join(ROOT, "flow", "im2col_slice", name) for name in sorted(os.listdir(os.path.join(ROOT, "flow", "im2col_slice")))
        if name.endswith(".tcl")]
    return from_good(args.def_file, os.path.join(folder, "2_floorplan.def"), os.path.join(folder, "scan_chains.txt"),
                     settings, args.out)


if __name__ == "__main__":
    sys.exit(main())
