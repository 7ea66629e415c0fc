#!/usr/bin/env python3
"""Compare the stage figures of two build folders of one commit.

Usage: compare_builds.py BUILD_A BUILD_B [--level fpa_tile --level fpa_top]

For each level, every stage report (reports/*.rpt and *.txt) that either build
holds is compared line by line, and so is the final DEF with its header lines
(comments, DESIGN and the date) left out. The script prints one line for each
file, "same" or the first differing line, and exits 1 when anything differs or
a file is missing from one build, and 2 when there is nothing to compare.
"""

import argparse
import pathlib
import sys

HEADER_PREFIXES = ("#", "DESIGN ", "DATE", "VERSION")


def lines_of(path, is_def):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if is_def:
        lines = [line for line in lines if not line.startswith(HEADER_PREFIXES)]
    return lines


def compare(path_a, path_b, is_def):
    lines_a = lines_of(path_a, is_def)
    lines_b = lines_of(path_b, is_def)
    for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b), start=1):
        if line_a != line_b:
            return f"differs at line {number}: {line_a.strip()[:80]!r} against {line_b.strip()[:80]!r}"
    if len(lines_a) != len(lines_b):
        return f"differs in length: {len(lines_a)} against {len(lines_b)} lines"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build_a", type=pathlib.Path)
    parser.add_argument("build_b", type=pathlib.Path)
    parser.add_argument("--level", action="append", default=None)
    args = parser.parse_args()
    levels = args.level or ["fpa_tile", "fpa_top"]

    compared = 0
    differing = 0
    for level in levels:
        folder_a = args.build_a / level
        folder_b = args.build_b / level
        names = set()
        for folder in (folder_a, folder_b):
            names.update(str(path.relative_to(folder)) for path in folder.glob("reports/*.rpt"))
            names.update(str(path.relative_to(folder)) for path in folder.glob("reports/*.txt"))
        names.add("6_final.def")
        for name in sorted(names):
            path_a = folder_a / name
            path_b = folder_b / name
            if not path_a.is_file() or not path_b.is_file():
                missing = path_a if not path_a.is_file() else path_b
                print(f"compare_builds: {level}/{name}: missing {missing}")
                differing += 1
                continue
            result = compare(path_a, path_b, name.endswith(".def"))
            compared += 1
            if result:
                differing += 1
                print(f"compare_builds: {level}/{name}: {result}")
            else:
                print(f"compare_builds: {level}/{name}: same")
    if compared == 0:
        print("compare_builds: nothing to compare")
        return 2
    print(f"compare_builds: {compared} files compared, {differing} differ or are missing")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
