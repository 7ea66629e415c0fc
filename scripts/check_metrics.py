#!/usr/bin/env python3
# Layout figures of the tile and the top

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")

SLVT_LIMIT_PCT = 25.0
UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE_PCT = 2.0
REGFILE_PATTERN = "*u_regfile*"
REGFILE_DENSITY_LIMIT_PCT = 80.0
BIN_UM = 5.4
CHANNEL_LIMIT_UM = 10.0
TILE_MASTER = "fpa_tile"
TILES = 12
HOLD_NAME = re.compile(r"hold", re.I)
HOLD_MASTER = re.compile(r"^HB\d")


class CheckError(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, text):
        print(f"check_metrics: {name}: {text} ... {'ok' if good else 'FAILED'}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def figure(name, value):
    print(f"figure {name} {value}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical_only(master):
    return not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())


def is_tap(master):
    return master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL")


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master.getName())
    return match.group(1) if match else None


def read_block(path):
    import odb

    if not os.path.isfile(path):
        raise CheckError(f"missing {os.path.relpath(path, ROOT)}")
    print(f"check_metrics: reading {os.path.relpath(path, ROOT)}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    return chip.getBlock()


# Vt mix

def slvt_share(results, level, block):
    counts = {}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isCore() or is_physical_only(master):
            continue
        kind = flavour(master)
        if kind is None:
            unknown.append(master.getName())
            continue
        counts[kind] = counts.get(kind, 0) + 1
    if unknown:
        raise CheckError(f"{level}: no threshold flavour in the name of {len(unknown)} cells, first {unknown[0]}")
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{level}: no standard cell with a signal pin")
    share = 100.0 * counts.get("SL", 0) / total
    figure(f"{level}_slvt_pct", f"{share:.2f}")
    mix = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    results.report(f"{level} SLVT share", share <= SLVT_LIMIT_PCT,
                   f"{share:.2f}% of {total} standard cells ({mix}), at most {SLVT_LIMIT_PCT:g}%; "
                   "cells without a signal pin (taps, fill, decaps) and macros are not counted")


# Tile outline

def tile_utilization(results, block, tolerance):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore():
            continue
        if is_physical_only(master) and not is_tap(master):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    if core_area <= 0:
        raise CheckError("tile: empty core area")
    utilization = 100.0 * cell_area / core_area
    figure("tile_utilization_pct", f"{utilization:.2f}")
    results.report("tile utilization", abs(utilization - UTILIZATION_PCT) <= tolerance,
                   f"{utilization:.2f}% ({cell_area:.1f} um2 of cells and taps over {core_area:.1f} um2 of core, "
                   f"fill and decaps aside), target {UTILIZATION_PCT:g}% within {tolerance:g} points")


# Register-file density

def regfile_density(results, block, bin_um):
    step = int(round(bin_um * block.getDbUnitsPerMicron()))
    boxes = []
    members = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or not inst.isPlaced():
            continue
        if is_physical_only(master) and not is_tap(master):
            continue
        box = inst.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if fnmatch.fnmatchcase(inst.getName(), REGFILE_PATTERN):
            members += 1
            if members == 1:
                area = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
            else:
                area = [min(area[0], box.xMin()), min(area[1], box.yMin()),
                        max(area[2], box.xMax()), max(area[3], box.yMax())]
    if members == 0:
        raise CheckError(f"tile: no placed instance matches {REGFILE_PATTERN}")

    # Bins start at the region's lower left corner. Partial bins at its upper and
    # right edges count when they cover at least half a bin.
    columns = max(1, -(-(area[2] - area[0]) // step))
    rows = max(1, -(-(area[3] - area[1]) // step))
    used = [[0] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in boxes:
        if x1 <= area[0] or x0 >= area[2] or y1 <= area[1] or y0 >= area[3]:
            continue
        for row in range(max(0, (y0 - area[1]) // step), min(rows, (y1 - area[1] - 1) // step + 1)):
            bottom = area[1] + row * step
            top = min(bottom + step, area[3])
            height = min(y1, top) - max(y0, bottom)
            if height <= 0:
                continue
            for column in range(max(0, (x0 - area[0]) // step), min(columns, (x1 - area[0] - 1) // step + 1)):
                left = area[0] + column * step
                right = min(left + step, area[2])
                width = min(x1, right) - max(x0, left)
                if width > 0:
                    used[row][column] += width * height

    peak = 0.0
    where = None
    counted = 0
    for row in range(rows):
        for column in range(columns):
            width = min(step, area[2] - area[0] - column * step)
            height = min(step, area[3] - area[1] - row * step)
            if width * height * 2 < step * step:
                continue
            counted += 1
            density = 100.0 * used[row][column] / (width * height)
            if density > peak:
                peak = density
                where = (microns(block, area[0] + column * step), microns(block, area[1] + row * step))
    figure("tile_regfile_peak_density_pct", f"{peak:.1f}")
    region = f"{microns(block, area[2] - area[0]):.1f} x {microns(block, area[3] - area[1]):.1f} um"
    results.report("tile register-file density", peak <= REGFILE_DENSITY_LIMIT_PCT,
                   f"peak {peak:.1f}% in the {bin_um:g} um bin at ({where[0]:.2f}, {where[1]:.2f}), "
                   f"{counted} bins over the {region} that holds {members} {REGFILE_PATTERN} instances, "
                   f"at most {REGFILE_DENSITY_LIMIT_PCT:g}%")


# Top channels

def tile_boxes(block):
    tiles = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == TILE_MASTER:
            box = inst.getBBox()
            tiles.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if len(tiles) != TILES:
        raise CheckError(f"top: {len(tiles)} instances of {TILE_MASTER}, not {TILES}")
    return tiles


def channels(block, tiles):
    """Gaps between neighbouring tiles: (name, width in um, rectangle)."""
    rows = {}
    for tile in tiles:
        rows.setdefault(tile[2], []).append(tile)
    if len(rows) < 2:
        raise CheckError(f"top: tiles stand in {len(rows)} row")
    found = []
    ordered = [sorted(rows[key], key=lambda tile: tile[1]) for key in sorted(rows)]
    for row in ordered:
        for left, right in zip(row, row[1:]):
            rectangle = (left[3], max(left[2], right[2]), right[1], min(left[4], right[4]))
            found.append((f"{left[0]}-{right[0]}", microns(block, right[1] - left[3]), rectangle))
    for lower, upper in zip(ordered, ordered[1:]):
        bottom = max(tile[4] for tile in lower)
        top = min(tile[2] for tile in upper)
        rectangle = (min(tile[1] for tile in lower + upper), bottom, max(tile[3] for tile in lower + upper), top)
        found.append((f"row {lower[0][0]}-{upper[0][0]}", microns(block, top - bottom), rectangle))
    return found


def top_channels(results, block):
    tiles = tile_boxes(block)
    gaps = channels(block, tiles)
    widest = max(gaps, key=lambda gap: gap[1])
    narrowest = min(gaps, key=lambda gap: gap[1])
    figure("top_channel_max_um", f"{widest[1]:.3f}")
    figure("top_channel_min_um", f"{narrowest[1]:.3f}")
    results.report("top channel width", widest[1] <= CHANNEL_LIMIT_UM and narrowest[1] > 0,
                   f"{len(gaps)} channels from {narrowest[1]:.3f} um ({narrowest[0]}) to {widest[1]:.3f} um "
                   f"({widest[0]}), at most {CHANNEL_LIMIT_UM:g} um")

    # Hold repair in the channels
    inside = []
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not (HOLD_NAME.search(inst.getName()) or HOLD_MASTER.match(master.getName())):
            continue
        total += 1
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for _, _, r in gaps):
            inside.append(inst.getName())
    figure("top_channel_hold_buffers", len(inside))
    results.report("top hold buffers in channels", not inside,
                   f"{len(inside)} of {total} hold-repair cells (name with 'hold' or master HB*) lie in the "
                   "channels between tiles, where none belongs" + (f", first {inside[0]}" if inside else ""))


def main():
    parser = argparse.ArgumentParser(description="Vt mix, utilization, register-file density and channels.")
    parser.add_argument("--tile", default=os.path.join(BUILD, "fpa_tile", "6_final.odb"),
                        help="tile database (default build/fpa_tile/6_final.odb)")
    parser.add_argument("--top", default=os.path.join(BUILD, "fpa_top", "6_final.odb"),
                        help="top database (default build/fpa_top/6_final.odb)")
    parser.add_argument("--bin-um", type=float, default=BIN_UM, help="density bin edge in um")
    parser.add_argument("--utilization-tolerance", type=float, default=UTILIZATION_TOLERANCE_PCT,
                        help="accepted distance from the target utilization, in points")
    args = parser.parse_args()

    # Run again inside OpenROAD when odb is not importable here.
    try:
        import odb  # noqa: F401
    except ImportError:
        if shutil.which("openroad") is None:
            print("check_metrics: openroad not found")
            print("0 passed, 1 failed")
            return 1
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)]
        return subprocess.run(command + sys.argv[1:]).returncode

    results = Results()
    try:
        tile = read_block(os.path.abspath(args.tile))
        slvt_share(results, "tile", tile)
        tile_utilization(results, tile, args.utilization_tolerance)
        regfile_density(results, tile, args.bin_um)
    except CheckError as problem:
        results.report("tile", False, str(problem))
    try:
        top = read_block(os.path.abspath(args.top))
        slvt_share(results, "top", top)
        top_channels(results, top)
    except CheckError as problem:
        results.report("top", False, str(problem))

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
