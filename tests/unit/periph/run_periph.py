#!/usr/bin/env python3
"""Build and run the output queue, counter and register slave testbench."""

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SOURCES = [
    ROOT / "rtl" / "sne_fanout_copies.sv",
    ROOT / "rtl" / "sne_output_queue.sv",
    ROOT / "rtl" / "sne_event_counters.sv",
    ROOT / "rtl" / "sne_axi_regs.sv",
    HERE / "tb_periph.sv",
]


def build(lanes, build_dir):
    model_dir = build_dir / f"lanes{lanes}"
    model_dir.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing",
        "--top-module", "tb_periph",
        f"-GLANES={lanes}",
        "--timescale", "1ps/1ps",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--build-jobs", "4", "-j", "4",
        "--Mdir", str(model_dir),
        "-o", "tb_periph",
    ] + [str(source) for source in SOURCES]
    print(f"build: LANES={lanes} in {model_dir}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return model_dir / "tb_periph"


def run(binary, lanes, seed):
    print(f"run: LANES={lanes} seed={seed}", flush=True)
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith(("test:", "ERROR", "PASS", "FAIL", "checks")):
            print("  " + line, flush=True)
    return result.returncode == 0 and "PASS tb_periph" in output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "unit_periph"))
    parser.add_argument("--seeds", type=int, default=3)
    arguments = parser.parse_args()
    build_dir = pathlib.Path(arguments.build_dir)

    failures = 0
    for lanes in (2, 1):
        binary = build(lanes, build_dir)
        if binary is None:
            print(f"FAIL build LANES={lanes}")
            failures += 1
            continue
        for seed in range(1, arguments.seeds + 1):
            if not run(binary, lanes, seed):
                print(f"FAIL LANES={lanes} seed={seed}")
                failures += 1

    if failures:
        print(f"periph: {failures} failing runs")
        return 1
    print("periph: all runs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
