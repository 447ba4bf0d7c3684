#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_withdrawn.py : fail where a file names the withdrawn SRAM
# ----------------------------------------------------------------------------
import argparse
import gzip
import re
import sys

# Matches the macro name and every view file named after it, in any case
WITHDRAWN = re.compile(rb"RM_IHPSG13_1P_1024x64", re.IGNORECASE)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as stream:
        return stream.read()


def main():
    parser = argparse.ArgumentParser(
        description="Fail if a netlist, library list or floorplan names RM_IHPSG13_1P_1024x64_c2_bm_bist or a view of it.")
    parser.add_argument("files", nargs="*", help="netlists, view lists, DEF or Tcl floorplans")
    arguments = parser.parse_args()

    if not arguments.files:
        print("check_withdrawn: FAIL, no file given", file=sys.stderr)
        return 1

    failures = 0
    for path in arguments.files:
        try:
            text = read(path)
        except (OSError, EOFError) as error:
            print(f"{path}: cannot be read ({error.strerror or error})")
            failures += 1
            continue

        for number, line in enumerate(text.split(b"\n"), start=1):
            if WITHDRAWN.search(line):
                shown = line.decode("utf-8", "replace").strip()
                print(f"{path}:{number}: names the withdrawn 1024x64 shape: {shown[:160]}")
                failures += 1

    if failures:
        print(f"check_withdrawn: FAIL, {failures} problem(s) in {len(arguments.files)} file(s)")
        return 1
    print(f"check_withdrawn: PASS, {len(arguments.files)} file(s) name no withdrawn view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
