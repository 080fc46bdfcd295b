#!/usr/bin/env python3

import argparse
import os
import shutil
import subprocess
import sys
import time

CELL_GROUPS = [
    ("SEQ", "220123", ".lib"),
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
]

VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
            4: "job, library or reference refused", 5: "the checker could not run"}


def run(command, log, cwd=None):
    with open(log, "w") as out:
        return subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", nargs="+", required=True, help="sources of the original")
    parser.add_argument("--candidate", nargs="+", required=True, help="sources with the mutant")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--mode", choices=["paired", "reset"], default="paired")
    parser.add_argument("--reset", default="rst_n=0")
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    lib_dir = os.path.join(args.platform_dir, "lib", "NLDM")
    libs = [os.path.join(lib_dir, f"asap7sc7p5t_{group}_LVT_SS_nldm_{date}{suffix}")
            for group, date, suffix in CELL_GROUPS]
    for lib in libs:
        if not os.path.exists(lib):
            sys.exit(f"mutant proof: no library {lib}")
    lib_flags = [word for lib in libs for word in ("--lib", lib)]

    # the checker runs in the resolved job folder with its inputs one below
    out = os.path.realpath(args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    inputs = os.path.join(out, "in")
    os.makedirs(inputs)

    # original as the reference, mutant through synthesis
    golden = [os.path.realpath(path) for path in args.golden]
    candidate = [os.path.realpath(path) for path in args.candidate]
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(out, "ref.findings")] + lib_flags + golden
    if run(command, os.path.join(out, "ref.log")) != 0:
        print(open(os.path.join(out, "ref.log")).read()[-2000:])
        sys.exit("mutant proof: the reference was not written")
    # registers kept one to one, so that the check can pair them by name
    script = os.path.join(out, "synth.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"set_thread_count {args.threads}\n")
        for lib in libs:
            tcl.write(f"read_liberty {lib}\n")
        tcl.write("set_dont_use {SDF* ICG*}\n")
        tcl.write("set_design_rules -same_polarity\n")
        tcl.write("set_register_policy keep\n")
        tcl.write("set_keep_registers\n")
        tcl.write(f"read_rtl -top {args.top} {' '.join(candidate)}\n")
        tcl.write(f"synthesize -stages {os.path.join(inputs, 'stages')}\n")
        tcl.write(f"write_netlist {os.path.join(inputs, 'net.v')}\n")
    if run(["gatesyn", script], os.path.join(out, "synth.log")) != 0:
        print(open(os.path.join(out, "synth.log")).read()[-2000:])
        sys.exit("mutant proof: the mutant was not synthesized")

    kinds = {line.split()[0] for line in open(os.path.join(out, "ref.findings")) if line.strip()}
    loose = {"x", "undriven", "full_case", "parallel_case"} & kinds
    if loose:
        sys.exit(f"mutant proof: the reference holds {', '.join(sorted(loose))}, which the proof does not allow")

    # paired: each register of the mutant takes the same next value as its
    # partner by name from any state in which the two agree; reset: both designs
    # from the same reset, with the checker's own relation between the registers
    with open(os.path.join(out, "job.yaml"), "w") as job:
        job.write("input_paths:\n")
        job.write("  - ['in/ref.v', 'in/ref.v.boxes']\n")
        job.write("  - ['in/net.v', 'in/ref.v.boxes']\n")
        job.write(f"verilog_design1_top: '{args.top}'\n")
        job.write(f"verilog_design2_top: '{args.top}'\n")
        job.write("liberty_files: [%s]\n" % ", ".join(f"'{lib}'" for lib in libs))
        if args.mode == "paired":
            job.write("registers: paired\n")
        else:
            reset_name, reset_value = args.reset.split("=")
            job.write("mode: reset\n")
            job.write(f"reset: {{{reset_name}: {reset_value}}}\n")
            job.write("reset_cycles: 1\n")
            job.write("unset_registers: coupled\n")
        job.write("golden_x: free\n")
        job.write("coarse_cells: true\n")
        job.write(f"clock: [{args.clock}]\n")
        job.write("hints: ['in/stages']\n")
        job.write(f"threads: {args.threads}\n")
        job.write(f"budget_wall_s: {args.budget}\n")
        job.write("report_json: 'report.json'\n")
        job.write("log_file: 'eqcheck.log'\n")

    start = time.time()
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(out, "eqcheck.out"), cwd=out)
    elapsed = time.time() - start
    lines = open(os.path.join(out, "eqcheck.out")).read().strip().splitlines()
    print("\n".join(line for line in lines if "Verdict" in line or "difference" in line.lower())[-2000:])
    print(f"proof {args.top}: {VERDICTS.get(status, 'unknown')} (exit {status}) in {elapsed:.0f} s")
    sys.exit(status)


if __name__ == "__main__":
    main()
