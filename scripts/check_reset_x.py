#!/usr/bin/env python3
"""Reset X check of the tile and the top."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "reset_x", "reset_x_tb.v")
SRAM_MODEL = os.path.join(ROOT, "tb", "fakeram_256x128.v")
KIT_CELLS = "platforms/asap7/verilog/stdcell"
KIT_SEQ = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

OUTPUTS = {
    "tile": ["list_out_valid", "list_out_last", "tgt_out_valid", "res_out_valid", "res_out_full"],
    "top": ["west_ready", "east_valid", "east_last", "reg_ack"],
}

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)\b")
RESULT = re.compile(r"^reset_x: (tile|top) (\w+) (PASS|FAIL)(.*)$")


class CheckError(Exception):
    pass


def design_files(level, rtl_dir):
    """RTL files of a level, in the order of its design file, from rtl_dir."""
    with open(os.path.join(ROOT, "designs", f"fpa_{level}.json")) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        if pattern.startswith("rtl/"):
            pattern = os.path.join(rtl_dir, pattern[len("rtl/"):])
        else:
            pattern = os.path.join(ROOT, pattern)
        found = sorted(glob.glob(pattern))
        if not found:
            raise CheckError(f"no file matches {pattern}")
        files.extend(path for path in found if path not in files)
    return files


def flavour_copy(source, flavour, build):
    """Copy of a kit model file with its _R cells renamed to another threshold flavour."""
    name = os.path.basename(source).replace(".v", f"_{flavour}.v")
    target = os.path.join(build, name)
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text))
    return target


def cell_models(netlists, build):
    """Kit cell models for the RTL's clock gate and for every flavour the netlists use."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    cells_dir = os.path.join(flow_home, KIT_CELLS)
    seq = os.path.join(cells_dir, KIT_SEQ)
    if not os.path.isfile(seq):
        raise CheckError(f"missing kit model {seq}")

    # find the cells and flavours the netlists use
    used = set()
    for path in netlists:
        with open(path) as handle:
            used.update(CELL.findall(handle.read()))
    flavours = {flavour for _, flavour in used} | {"L"}

    # Skip dff.v, because it redefines flip-flops of the SEQ file for Verilator.
    sources = [seq]
    if netlists:
        sources = sorted(path for path in glob.glob(os.path.join(cells_dir, "*.v"))
                         if os.path.basename(path) != "dff.v")

    models = []
    defined = set()
    for flavour in sorted(flavours):
        for source in sources:
            copy = flavour_copy(source, flavour, build)
            models.append(copy)
            with open(copy) as handle:
                defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    missing = sorted(f"{cell}_ASAP7_75t_{flavour}" for cell, flavour in used
                     if f"{cell}_ASAP7_75t_{flavour}" not in defined)
    if missing:
        raise CheckError(f"no kit model for {len(missing)} cells, first {missing[0]}")
    print(f"check_reset_x: cell models for flavours {', '.join(sorted(flavours))} "
          f"({len(used)} cells used by the netlists)")
    return models


def defines_module(path, name):
    with open(path) as handle:
        return re.search(rf"^\s*module\s+{name}\b", handle.read(), re.M) is not None


def sources_for(level, netlist, tile_netlist, rtl_dir, build):
    netlists = [path for path in (netlist, tile_netlist) if path]
    models = cell_models(netlists, build)
    if level == "tile":
        design = [netlist] if netlist else design_files("tile", rtl_dir)
    elif netlist is None:
        design = design_files("top", rtl_dir) + [SRAM_MODEL]
    else:
        design = [netlist, SRAM_MODEL]
        if not defines_module(netlist, "fpa_tile"):
            design += [tile_netlist] if tile_netlist else design_files("tile", rtl_dir)

    # Leave out RTL modules that a netlist already defines.
    for path in netlists:
        design = [file for file in design if file in netlists or
                  not defines_module(path, os.path.splitext(os.path.basename(file))[0])]
    return models + design


def run_level(level, netlist, tile_netlist, rtl_dir, build, timeout):
    """Simulate one level and return {output: (passed, text)}."""
    label = os.path.relpath(netlist, ROOT) if netlist else f"RTL in {os.path.relpath(rtl_dir, ROOT)}"
    print(f"check_reset_x: {level}: {label}")
    work = os.path.join(build, level)
    os.makedirs(work, exist_ok=True)
    sources = sources_for(level, netlist, tile_netlist, rtl_dir, work)
    image = os.path.join(work, "reset_x.vvp")
    if os.path.exists(image):
        os.remove(image)

    # compile
    command = ["iverilog", "-g2012", "-o", image, "-s", f"reset_x_{level}_tb"] + sources + [BENCH]
    with open(os.path.join(work, "compile.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                              env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog did not finish in {timeout} s")
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(done.stdout + done.stderr)
    if done.returncode != 0 or not os.path.isfile(image):
        lines = [line for line in (done.stdout + done.stderr).splitlines() if "sorry: ifnone" not in line]
        raise CheckError("iverilog failed:\n  " + "\n  ".join(lines[-12:]))
    print(f"check_reset_x: {level}: compiled {len(sources)} files")

    # simulate
    try:
        done = subprocess.run(["vvp", "-n", image], cwd=ROOT, capture_output=True, text=True,
                              timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"vvp did not finish in {timeout} s")
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(done.stdout + done.stderr)
    if done.returncode != 0:
        raise CheckError(f"vvp exited with {done.returncode}")

    # read one verdict for every output
    results = {}
    finished = False
    for line in done.stdout.splitlines():
        if not line.startswith("reset_x:"):
            continue
        if line == f"reset_x: {level} done":
            finished = True
            continue
        match = RESULT.match(line)
        if match:
            if match.group(1) != level or match.group(2) not in OUTPUTS[level] or match.group(2) in results:
                raise CheckError(f"unexpected line: {line}")
            results[match.group(2)] = (match.group(3) == "PASS", match.group(4).strip(" ,"))
        elif not line.startswith(f"reset_x: {level},"):
            raise CheckError(f"unparsed line: {line}")
    if not finished:
        raise CheckError("simulation ended before its last line")
    missing = [name for name in OUTPUTS[level] if name not in results]
    if missing:
        raise CheckError(f"no verdict for {', '.join(missing)}")
    return results


def level_of(netlist):
    if defines_module(netlist, "fpa_top"):
        return "top"
    if defines_module(netlist, "fpa_tile"):
        return "tile"
    raise CheckError(f"{netlist} defines neither fpa_top nor fpa_tile")


def main():
    parser = argparse.ArgumentParser(description="Control outputs must be known once reset has taken hold.")
    parser.add_argument("--level", choices=["tile", "top", "both"],
                        help="level to check (default: both on RTL, the netlist's own with --netlist)")
    parser.add_argument("--netlist", help="synthesized or final netlist of the level")
    parser.add_argument("--tile-netlist", help="tile netlist for a top run (default: tile RTL)")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder (default: rtl)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "reset_x"), help="work folder")
    parser.add_argument("--timeout", type=int, default=300, help="seconds per tool run")
    args = parser.parse_args()

    passed = 0
    failed = 0
    try:
        # check tools and inputs
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        for path in [BENCH, SRAM_MODEL, args.netlist, args.tile_netlist]:
            if path and not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        if not os.path.isdir(args.rtl):
            raise CheckError(f"missing RTL folder {args.rtl}")

        # choose levels
        if args.netlist:
            levels = [level_of(os.path.abspath(args.netlist))]
            if args.level not in (None, levels[0]):
                raise CheckError(f"{args.netlist} is a {levels[0]} netlist")
        elif args.level in (None, "both"):
            levels = ["tile", "top"]
        else:
            levels = [args.level]
        os.makedirs(args.build, exist_ok=True)
    except CheckError as problem:
        print(f"check_reset_x: error: {problem}")
        print("0 passed, 1 failed")
        return 1

    for level in levels:
        try:
            results = run_level(level,
                                os.path.abspath(args.netlist) if args.netlist else None,
                                os.path.abspath(args.tile_netlist) if args.tile_netlist else None,
                                os.path.abspath(args.rtl), os.path.abspath(args.build), args.timeout)
        except CheckError as problem:
            print(f"check_reset_x: {level}: error: {problem}")
            failed += len(OUTPUTS[level])
            continue
        for name in OUTPUTS[level]:
            good, text = results[name]
            print(f"check_reset_x: {level}: {name} {'known' if good else text} ... {'ok' if good else 'FAILED'}")
            passed += good
            failed += not good

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
