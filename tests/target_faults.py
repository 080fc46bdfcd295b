#!/usr/bin/env python3

import argparse
import copy
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK_TARGETS = os.path.join(ROOT, "scripts", "check_targets.py")
IR_SUM = os.path.join(ROOT, "scripts", "ir_sum.py")
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")


def run(command):
    result = subprocess.run([sys.executable, *command], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Cases:
    def __init__(self):
        self.failures = 0

    def good(self, name, command):
        code, output = run(command)
        if code != 0:
            print(output, end="")
            print(f"BAD CASE {name}: the good input does not pass, so its faults show nothing")
            self.failures += 1
            return False
        print(f"passes as expected: {name}")
        return True

    def fault(self, name, command, code_wanted, line_wanted):
        code, output = run(command)
        line = next((l for l in output.splitlines() if re.search(line_wanted, l)), None)
        if code != code_wanted or line is None:
            print(output, end="")
            print(f"BAD CASE {name}: exit {code} (wanted {code_wanted}), no line matching '{line_wanted}'")
            self.failures += 1
        else:
            print(f"refused as expected ({name}): {line}")


def write(path, text):
    with open(path, "w") as file:
        file.write(text)
    return path


def target_cases(cases, out):
    slice_def = os.path.join(CASES, "targets_slice.def")
    slice_clock = os.path.join(CASES, "targets_slice.clock")
    top_def = os.path.join(CASES, "targets_top.def")
    top_clock = os.path.join(CASES, "targets_top.clock")
    if not cases.good("slice targets", [CHECK_TARGETS, slice_def, "--clock", slice_clock]) or \
            not cases.good("top targets", [CHECK_TARGETS, top_def, "--clock", top_clock, "--block-clock", slice_clock]):
        return
    text = open(slice_def).read()
    clock = open(slice_clock).read()
    top = open(top_clock).read()

    # two more LVT cells swapped to SLVT: 4 of 10
    swapped = re.sub(r"(_1000[12]_ \S+)_ASAP7_75t_L ", r"\1_ASAP7_75t_SL ", text)
    cases.fault("SLVT share", [CHECK_TARGETS, write(os.path.join(out, "slvt.def"), swapped), "--clock", slice_clock],
                1, r"^FAIL slvt_share: 4 of 10")

    skewed = clock.replace("spread_ps 36.0", "spread_ps 95.0")
    cases.fault("register spread", [CHECK_TARGETS, slice_def, "--clock", write(os.path.join(out, "skew.clock"), skewed)],
                1, r"^FAIL clock_skew: 95.0 ps at slow")

    late = clock.replace("insertion_mean_ps 117.0", "insertion_mean_ps 262.0")
    cases.fault("insertion delay", [CHECK_TARGETS, slice_def, "--clock", write(os.path.join(out, "late.clock"), late)],
                1, r"^FAIL insertion_delay: .*262.0 ps at fast")

    one_corner = clock[:clock.index("corner fast")]
    cases.fault("corner missing", [CHECK_TARGETS, slice_def, "--clock", write(os.path.join(out, "slow.clock"), one_corner)],
                1, r"^FAIL clock_skew: no corner fast")

    # the derivative's slice takes the same targets, and a level of no known
    # kind is refused
    renamed = text.replace("DESIGN im2col_slice ;", "DESIGN im2col_slice_16 ;")
    cases.good("16-column slice targets", [CHECK_TARGETS, write(os.path.join(out, "slice_16.def"), renamed),
                                          "--clock", slice_clock])
    unknown = text.replace("DESIGN im2col_slice ;", "DESIGN im2col_window ;")
    cases.fault("unknown level", [CHECK_TARGETS, write(os.path.join(out, "unknown.def"), unknown), "--clock", slice_clock],
                2, r"^FAIL input: unknown level im2col_window")

    cases.fault("clock report missing", [CHECK_TARGETS, slice_def, "--clock", os.path.join(out, "none.clock")],
                2, r"^FAIL input: .*none.clock")

    # slice 2's pin hung 70 ps late, so its registers lie 67 ps after the top's
    offset = top.replace("u_slice2/clk -200.0", "u_slice2/clk -130.0")
    cases.fault("slice clock pin", [CHECK_TARGETS, top_def, "--clock", write(os.path.join(out, "offset.clock"), offset),
                                    "--block-clock", slice_clock], 1, r"^FAIL block_clocks: .*u_slice2 registers \+67.0 ps")

    unclocked = top.replace("memory u_slice1/clk -121.0 ps from the mean", "memory u_slice1/clk unclocked")
    cases.fault("slice unclocked", [CHECK_TARGETS, top_def, "--clock", write(os.path.join(out, "unclocked.clock"), unclocked),
                                    "--block-clock", slice_clock], 1, r"^FAIL block_clocks: .*u_slice1/clk unclocked at fast")

    cases.fault("slice report missing", [CHECK_TARGETS, top_def, "--clock", top_clock], 2, r"^FAIL input: .*--block-clock")


def ir_report(level, drops, status="pass", limit=None):
    items = [{"name": f"drop/{rail}", "status": "pass",
              "text": f"{value:.5g} % (at most {limit:.5g}), {value * 7:.3g} mV at _00001_ (10, 10)"}
             for rail, value in drops.items()]
    return {"version": "", "name": level, "top": level, "verdict": "FAIL", "not_run": [],
            "checks": {"ir": {"status": status, "items": items, "figures": {}, "notes": []}}}


def write_report(folder, report):
    os.makedirs(folder, exist_ok=True)
    if report is not None:
        write(os.path.join(folder, "report.json"), json.dumps(report, indent=1))
    elif os.path.exists(os.path.join(folder, "report.json")):
        os.remove(os.path.join(folder, "report.json"))
    return folder


def ir_cases(cases, out):
    top = ir_report("im2col_top", {"VDD": 1.62, "VSS": 1.41}, limit=2.1)
    block = ir_report("im2col_slice", {"VDD": 0.26, "VSS": 0.22}, limit=0.3)

    def command(name, top_report, block_report):
        return [IR_SUM, "--top", write_report(os.path.join(out, name, "top"), top_report),
                "--slice", write_report(os.path.join(out, name, "slice"), block_report)]

    if not cases.good("drops of both levels", command("good", top, block)):
        return

    # over the limit on VDD only: 2.08 + 0.35 at 1.25 times is 3.04%
    high_top, high_block = copy.deepcopy(top), copy.deepcopy(block)
    high_top["checks"]["ir"]["items"][0]["text"] = "2.08 % (at most 2.1), 14.6 mV at _00001_ (10, 10)"
    high_block["checks"]["ir"]["items"][0]["text"] = "0.35 % (at most 0.3), 2.45 mV at _00001_ (10, 10)"
    high_block["checks"]["ir"]["status"] = "fail"
    cases.fault("sum over the limit", command("high", high_top, high_block), 1, r"^FAIL ir_sum/VDD: 3.038%")

    cases.fault("report missing", command("missing", top, None), 1, r"^FAIL ir_sum: im2col_slice: no sign-off report")

    not_run = copy.deepcopy(top)
    not_run["not_run"] = ["ir"]
    del not_run["checks"]["ir"]
    cases.fault("check not run", command("not_run", not_run, block), 1, r"^FAIL ir_sum: im2col_top: the ir check was not run")

    broken = copy.deepcopy(block)
    broken["checks"]["ir"] = {"status": "error", "figures": {}, "notes": [], "items": [
        {"name": "run", "status": "error", "text": "the workload's power is not known"}]}
    cases.fault("check could not run", command("error", top, broken), 1, r"^FAIL ir_sum: im2col_slice: the ir check did not run")

    one_rail = copy.deepcopy(block)
    one_rail["checks"]["ir"]["items"] = one_rail["checks"]["ir"]["items"][:1]
    cases.fault("rail missing", command("one_rail", top, one_rail), 1, r"^FAIL ir_sum/VSS: only the top")

    no_value = copy.deepcopy(top)
    no_value["checks"]["ir"]["items"][1].update(status="error", text="no value was measured (got None)")
    cases.fault("figure missing", command("no_value", no_value, block), 1, r"^FAIL ir_sum: im2col_top: no drop was measured on VSS")

    cases.fault("levels swapped", command("swapped", block, top), 1, r"^FAIL ir_sum: im2col_top: .* is the report of im2col_slice")

    # release 1.x's reports taken for the 16-column product's
    cases.fault("other product", command("product", top, block) + ["--levels", "im2col_top_16", "im2col_slice_16"], 1,
                r"^FAIL ir_sum: im2col_top_16: .* is the report of im2col_top$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("group", choices=["targets", "ir"])
    parser.add_argument("--out", default=os.path.join("build", "sta", "faults"))
    args = parser.parse_args()
    out = os.path.join(args.out, args.group)
    os.makedirs(out, exist_ok=True)
    cases = Cases()
    (target_cases if args.group == "targets" else ir_cases)(cases, out)
    print(f"{cases.failures} fault cases were not refused as expected" if cases.failures
          else "every fault case was refused as expected")
    return 1 if cases.failures else 0


if __name__ == "__main__":
    sys.exit(main())
