#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# build_digest.py : content hashes of built netlists, DEFs and GDS
# ----------------------------------------------------------------------------
import argparse
import hashlib
import pathlib
import struct
import sys

# Files of each level, relative to the build folder
FILES = [
    "kfp_lane/1_synth.v", "kfp_lane/final.v", "kfp_lane/final.def", "kfp_lane/final.gds", "kfp_lane/filled.gds",
    "kfp_top/1_synth.v", "kfp_top/final.v", "kfp_top/final.def", "kfp_top/final.gds", "kfp_top/filled.gds",
]

# GDS records that carry a date and time of writing: BGNLIB and BGNSTR
DATED_RECORDS = (0x01, 0x05)


def gds_digest(path):
    """sha256 of a GDS stream with the writing dates set to zero."""
    digest = hashlib.sha256()
    data = path.read_bytes()
    place = 0
    while place < len(data):
        if place + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {place}")
        length, record = struct.unpack(">HB", data[place:place + 3])
        if length < 4 or place + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {place}")
        chunk = bytearray(data[place:place + length])
        if record in DATED_RECORDS:
            chunk[4:] = bytes(length - 4)
        digest.update(chunk)
        place += length
        if record == 0x04:
            break
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path, nargs="+")
    args = parser.parse_args()

    rows = []
    status = 0
    for name in FILES:
        digests = []
        for build in args.build:
            path = build / name
            if not path.is_file():
                print(f"build_digest: FAIL, no {path}")
                status = 1
                digests.append("missing")
                continue
            try:
                digests.append(file_digest(path))
            except ValueError as error:
                print(f"build_digest: FAIL, {error}")
                status = 1
                digests.append("unreadable")
        same = "equal" if len(set(digests)) == 1 else "DIFFERENT"
        rows.append((name, digests, same))
        if same != "equal":
            status = 1

    for name, digests, same in rows:
        print(f"{name:32} {'  '.join(digest[:16] for digest in digests)}  {same if len(digests) > 1 else ''}")
    if len(args.build) > 1:
        print("build_digest: PASS, every file equal" if status == 0 else "build_digest: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
