#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_branch.py : one lane's reset branch buffer moved off
# ----------------------------------------------------------------------------
# Usage: move_branch.py PLACED.def LANE OUT.def
# The buffer that drives the lane's rst_n net is found from the net, so the
# tree's own names are not needed. It goes to the row nearest the die's
# centre, in the spine between the channels and well away from every lane's
# port group.
import re
import sys
from pathlib import Path

source, lane, out = sys.argv[1:4]
text = Path(source).read_text()


def section(name):
    found = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        sys.exit(f"move_branch: no {name} section in {source}")
    return found.group(1)


# Branch buffer
masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section("COMPONENTS"), re.M))
net = next((entry for entry in re.split(r";\s*\n", section("NETS")) if f"( {lane} rst_n )" in entry), None)
if net is None:
    sys.exit(f"move_branch: no net on {lane} rst_n")
buffers = [inst for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.split("+")[0])
           if pin == "X" and masters.get(inst, "").startswith("sg13g2_buf_")]
if len(buffers) != 1:
    sys.exit(f"move_branch: {len(buffers)} buffers drive {lane} rst_n")
buffer = buffers[0]

# Row nearest the die's centre
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
centre_x, centre_y = (die[0] + die[2]) // 2, (die[1] + die[3]) // 2
rows = [(int(x), int(y), orient, int(count), int(step)) for x, y, orient, count, step in
        re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
rows = [row for row in rows if row[0] <= centre_x < row[0] + row[3] * row[4]]
if not rows:
    sys.exit(f"move_branch: no row crosses the die's centre in {source}")
row_x, row_y, orient, count, step = min(rows, key=lambda row: abs(row[1] - centre_y))
x = row_x + (centre_x - row_x) // step * step

# Placement
pattern = re.compile(r"(^\s*-\s+%s\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+)(\S+)" % re.escape(buffer), re.M)
found = pattern.search(text)
if not found:
    sys.exit(f"move_branch: {buffer} is not placed in {source}")
text = text[:found.start()] + f"{found.group(1)}{x} {row_y}{found.group(4)}{orient}" + text[found.end():]
Path(out).write_text(text)
print(f"move_branch: {buffer} ({masters[buffer]}) on {lane} rst_n moved from "
      f"({int(found.group(2)) / scale:.2f}, {int(found.group(3)) / scale:.2f}) to ({x / scale:.2f}, {row_y / scale:.2f})")
