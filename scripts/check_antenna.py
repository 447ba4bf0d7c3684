#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_antenna.py : markers of the layer-by-layer antenna run
# ----------------------------------------------------------------------------
import argparse
import collections
import pathlib
import sys
import xml.etree.ElementTree as ElementTree

# Rules that the deck writes for every run, with or without markers
EXPECTED = ["Ant.a", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.d_TopVia2"]


def fail(message):
    print(f"check_antenna: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--log", type=pathlib.Path, required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    if not args.log.is_file():
        fail(f"no run log at {args.log}")
    log = args.log.read_text(errors="replace")
    if "Executing rule Ant.i" not in log:
        fail(f"the run did not reach its last rule ({args.log})")
    if not args.report.is_file():
        fail(f"no report at {args.report}")
    try:
        root = ElementTree.parse(args.report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{args.report} does not parse: {error}")

    top = root.findtext("top-cell")
    if top != args.top:
        fail(f"the report is of cell {top}, not {args.top}")
    categories = {entry.findtext("name") for entry in root.iter("category")}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail(f"no category {', '.join(missing)} in {args.report}")

    markers = collections.Counter()
    boxes = collections.defaultdict(list)
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        markers[category] += 1
        value = item.find("values/value")
        if value is not None and len(boxes[category]) < 5:
            boxes[category].append(value.text)

    print(f"check_antenna: {args.top}, {len(categories)} rules, "
          f"{sum(markers.values())} markers")
    for category in sorted(markers):
        print(f"  {category:20} {markers[category]:6}")
        for box in boxes[category]:
            print(f"    {box}")
    if markers:
        fail(f"{sum(markers.values())} antenna markers in {args.top}")
    print("check_antenna: PASS")


if __name__ == "__main__":
    main()
