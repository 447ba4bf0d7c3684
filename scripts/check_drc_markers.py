#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_drc_markers.py : DRC markers of one rule inside kit macros only
# ----------------------------------------------------------------------------
"""Passes only when every marker of the named rule lies inside an instance of
a kit macro, at any depth of the layout, and the report was read in full."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CheckError(Exception):
    pass


NUMBER = r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?"


def marker_boxes(report, rule):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {report}: {error}")
    if root.find("items") is None:
        raise CheckError(f"{report} has no items section")
    categories = {category.findtext("name") for category in root.iter("category")}
    boxes = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category != rule:
            continue
        values = [value.text or "" for value in item.iter("value")]
        if not values:
            raise CheckError(f"{report}: a {rule} marker has no shape")
        for text in values:
            kind = text.split(":", 1)[0]
            if kind not in ("edge-pair", "polygon", "box", "edge"):
                raise CheckError(f"{report}: unread marker shape '{text[:60]}'")
            numbers = [float(value) for value in re.findall(NUMBER, text.split(":", 1)[1])]
            if len(numbers) < 4 or len(numbers) % 2:
                raise CheckError(f"{report}: unread marker shape '{text[:60]}'")
            xs, ys = numbers[0::2], numbers[1::2]
            boxes.append(db.DBox(min(xs), min(ys), max(xs), max(ys)))
    return boxes, rule in {name.strip("'") for name in categories if name}


def macro_boxes(gds, top_name, pattern):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{gds} has no cell {top_name}")
    found = []
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        if re.fullmatch(pattern, cell.name):
            transform = iterator.trans() * db.ICplxTrans(iterator.inst_trans())
            found.append(cell.bbox().transformed(transform).to_dtype(layout.dbu))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, nargs="+", help="KLayout marker databases")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--macros", default=r"RM_IHPSG13_1P_\w+_bm_bist", help="kit macro cell names")
    arguments = parser.parse_args()

    try:
        markers = []
        listed = False
        for report in arguments.report:
            boxes, has_category = marker_boxes(report, arguments.rule)
            markers += boxes
            listed = listed or has_category
        macros = macro_boxes(arguments.gds, arguments.top, arguments.macros)
    except CheckError as error:
        print(f"check_drc_markers: FAIL, {error}")
        return 1
    except Exception as error:
        print(f"check_drc_markers: FAIL, the check stopped: {error!r}")
        return 1

    outside = [box for box in markers
               if not any(macro.contains(box.p1) and macro.contains(box.p2) for macro in macros)]
    print(f"check_drc_markers: {arguments.rule}, {len(markers)} markers, "
          f"{len(macros)} kit macro instances in {arguments.top}")
    for box in outside[:10]:
        print(f"  FAIL marker at ({box.left:.3f}, {box.bottom:.3f}) lies outside every kit macro")
    if outside:
        print(f"check_drc_markers: FAIL, {len(outside)} markers outside the kit macros")
        return 1
    if markers and not macros:
        print("check_drc_markers: FAIL, no kit macro found")
        return 1
    print(f"check_drc_markers: PASS, {'every marker lies inside a kit macro' if markers else 'no marker'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
