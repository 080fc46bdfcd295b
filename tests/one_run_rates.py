#!/usr/bin/env python3
"""Random one-run layers on slice 0 against the specification's rate method, outside CI."""

import argparse
import importlib
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUN_LENGTHS = (1, 3, 5, 7)
MAX_JOBS = 4

MISS_LINE = re.compile(r"slice 0: (\d+) vectors in (\d+) cycles, .* in (\d+) cycles")


def load_model(model_dir):
    sys.path.insert(0, str(model_dir))
    return importlib.import_module("make_cases")


def padding(generator):
    return generator.choice((0, 0, 1, 2, 3, generator.randint(0, 15)))


def draw_layer(generator, cases):
    """A legal layer whose output rows all fall in the first run, or None."""
    kernel = generator.randint(1, 7)
    stride = generator.randint(1, 4)
    dilation = generator.randint(1, 4)
    run_rows = generator.choice(RUN_LENGTHS)
    pad_top = padding(generator)
    pad_bottom = padding(generator)
    reach = dilation * (kernel - 1) + 1
    lowest = max(1, reach - pad_top - pad_bottom)
    highest = min(255, (run_rows - 1) * stride + reach - pad_top - pad_bottom)
    if highest < lowest:
        return None
    layer = cases.Layer(
        in_width=generator.randint(1, 64),
        in_height=generator.randint(lowest, highest),
        groups=generator.choice((1, 1, 2, 3, generator.randint(1, 16))),
        kernel=kernel,
        stride=stride,
        dilation=dilation,
        run_rows=run_rows,
        pad_top=pad_top,
        pad_bottom=pad_bottom,
        pad_left=padding(generator),
        pad_right=padding(generator),
        base=generator.randint(0, 255),
        row_pitch=generator.randint(0, 255),
        group_pitch=generator.randint(0, 255),
    )
    if not layer.valid() or layer.out_height > run_rows:
        return None
    return layer


def write_draws(cases, out, count, seed):
    """Writes count case files; pitches may make pixels share a word, which the
    testbench allows because it writes the tile whole before the case."""
    generator = random.Random(seed)
    tile_generator = random.Random(cases.TILE_SEED)
    tile = [tile_generator.getrandbits(128) for _ in range(cases.TILE_WORDS)]
    for old in out.glob("draw_*.hex"):
        old.unlink()
    names = []
    while len(names) < count:
        layer = draw_layer(generator, cases)
        if layer is None:
            continue
        if layer.vector_count(0) + 1 > cases.CASE_ENTRIES or cases.floor_cycles(layer, 0) >= 1 << 16:
            continue
        name = f"draw_{len(names):04d}"
        cases.write_case(out / f"{name}.hex", layer, tile)
        names.append(name)
    return names


def read_case(cases, path):
    """The layer, vector count and method cycles of slice 0 from a case header."""
    header = int(path.read_text().splitlines()[1], 16)
    words = [(header >> low) & 0xFFFFFFFF for low in range(0, 160, 32)]
    layer = cases.Layer.from_registers(*words[:4])
    slice0 = words[4]
    return layer, slice0 & 0xFFFF, slice0 >> 16


def run_case(bench, out, name, limit_ns):
    command = [str(bench), "+test=case", f"+case={name}", f"+case_dir={out}/", "+period_ns=1.0",
               f"+limit_ns={limit_ns}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return "not run", [str(error)]
    output = (result.stdout + result.stderr).splitlines()
    errors = [line for line in output if line.startswith("ERROR")]
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    if errors or last == "BENCH FAIL":
        return "miss", errors or [last]
    if result.returncode == 0 and last == "BENCH PASS":
        return "pass", []
    return "not run", [line for line in output if "%Error" in line][:4] or [f"exit status {result.returncode}"]


def describe(layer):
    return (f"{layer.in_width}x{layer.in_height} g{layer.groups} k{layer.kernel} s{layer.stride} d{layer.dilation} "
            f"r{layer.run_rows} pad {layer.pad_top},{layer.pad_bottom},{layer.pad_left},{layer.pad_right} "
            f"base {layer.base} pitches {layer.row_pitch},{layer.group_pitch} out {layer.out_width}x{layer.out_height}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", help="testbench binary from make bench-build, run from the project's root")
    parser.add_argument("--draws", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--model", help="model folder whose package sets the column count (default ./model)")
    parser.add_argument("--out", help="case folder (default build/one_run_rates_COLUMNS)")
    parser.add_argument("--rerun", action="store_true", help="run the case files already in the folder")
    parser.add_argument("--limit-ns", type=int, default=400000)
    args = parser.parse_args()

    model_dir = Path(args.model) if args.model else Path.cwd() / "model"
    if not (model_dir / "make_cases.py").is_file():
        model_dir = ROOT / "model"
    cases = load_model(model_dir.resolve())
    columns = cases.WINDOW_COLUMNS
    out = Path(args.out) if args.out else ROOT / "build" / f"one_run_rates_{columns}"
    out = out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    bench = Path(args.bench).resolve()
    if not bench.is_file():
        print(f"ONE-RUN RATES FAIL: no testbench binary at {bench}")
        return 1

    if args.rerun:
        names = sorted(path.stem for path in out.glob("draw_*.hex"))
    else:
        names = write_draws(cases, out, args.draws, args.seed)
    print(f"{len(names)} one-run layers at {columns} columns from {model_dir.resolve()}, cases in {out}")

    jobs = max(1, min(args.jobs, MAX_JOBS))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda name: run_case(bench, out, name, args.limit_ns), names))

    misses = 0
    not_run = 0
    for name, (verdict, lines) in zip(names, results):
        if verdict == "pass":
            continue
        layer, vectors, method = read_case(cases, out / f"{name}.hex")
        if verdict == "miss":
            misses += 1
            found = next((MISS_LINE.search(line) for line in lines if MISS_LINE.search(line)), None)
            measured = found.group(2) if found else "-"
            print(f"{name} MISS {describe(layer)}: {vectors} vectors in {measured} cycles, method {method}")
            if not found:
                for line in lines[:4]:
                    print(f"  {line}")
        else:
            not_run += 1
            print(f"{name} NOT RUN {describe(layer)}")
            for line in lines[:4]:
                print(f"  {line}")

    print(f"{len(names) - misses - not_run} of {len(names)} one-run layers within the method, "
          f"{misses} missed, {not_run} not run")
    if misses or not_run or not names:
        print("ONE-RUN RATES FAIL")
        return 1
    print("ONE-RUN RATES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
