#!/usr/bin/env python3
"""Crossing unit check of the status and configuration handshakes."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "top_crossing_tb.sv")
RTL_FILES = ["fpa_pkg.sv", "fpa_sync.sv", "top_reset.sv", "top_status.sv", "top_config.sv", "top_registers.sv"]
VERDICT = re.compile(r"^top_crossing: (PASS|FAIL)\b(.*)$")


class CheckError(Exception):
    pass


def run(command, timeout, what):
    try:
        return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                              env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} did not finish in {timeout} s")


def check(rtl_dir, build, timeout):
    # check tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    sources = [os.path.join(rtl_dir, name) for name in RTL_FILES] + [BENCH]
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    os.makedirs(build, exist_ok=True)
    image = os.path.join(build, "top_crossing.vvp")
    if os.path.exists(image):
        os.remove(image)

    # compile
    print(f"check_crossings: RTL in {os.path.relpath(rtl_dir, ROOT)}")
    command = ["iverilog", "-g2012", "-o", image, "-s", "top_crossing_tb"] + sources
    with open(os.path.join(build, "compile.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    done = run(command, timeout, "iverilog")
    with open(os.path.join(build, "compile.log"), "w") as handle:
        handle.write(done.stdout + done.stderr)
    if done.returncode != 0 or not os.path.isfile(image):
        lines = (done.stdout + done.stderr).splitlines()
        raise CheckError("iverilog failed:\n  " + "\n  ".join(lines[-12:]))
    print(f"check_crossings: compiled {len(sources)} files")

    # simulate, echoing the progress lines
    print("check_crossings: simulating")
    done = run(["vvp", "-n", image], timeout, "vvp")
    with open(os.path.join(build, "run.log"), "w") as handle:
        handle.write(done.stdout + done.stderr)
    verdicts = []
    for line in done.stdout.splitlines():
        if line.startswith("top_crossing:"):
            print(f"  {line}")
            match = VERDICT.match(line)
            if match:
                verdicts.append(match.group(1))
    if len(verdicts) != 1:
        raise CheckError(f"{len(verdicts)} verdict lines in the simulation output, expected 1")
    if verdicts[0] == "PASS" and done.returncode != 0:
        raise CheckError(f"vvp exited with {done.returncode} after a PASS line")
    return verdicts[0] == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Snapshot and transfer registers must hold still across the handshakes.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder (default: rtl)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "crossings"), help="work folder")
    parser.add_argument("--timeout", type=int, default=300, help="seconds per tool run")
    args = parser.parse_args()

    try:
        passed = check(os.path.abspath(args.rtl), os.path.abspath(args.build), args.timeout)
    except CheckError as problem:
        print(f"check_crossings: error: {problem}")
        print("check_crossings: FAILED")
        return 1
    print(f"check_crossings: {'passed' if passed else 'FAILED'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
