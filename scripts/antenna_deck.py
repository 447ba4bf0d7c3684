#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_deck.py : layer-by-layer antenna deck from the kit's
# ----------------------------------------------------------------------------
"""Write a stricter form of the kit's antenna deck into the build folder.

The kit's deck judges a whole net with the diode limits as soon as any
diffusion is on the net, even when that diffusion (a driver in another
level) is joined only by a higher metal. The form written here counts a
layer's area only while the gate sees no diffusion at that layer, and
judges every net with the limits for a gate without a diode.
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("deck", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    if not args.deck.is_file():
        sys.exit(f"antenna_deck: FAIL, no deck at {args.deck}")
    text = args.deck.read_text()

    # Each edit must apply exactly once, or the kit's deck has changed
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var => ", '{ "d" => diode, var => '),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
        (r"^\s*script_dir = .*$", f"  script_dir = '{args.deck.parent.resolve()}'"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, lambda match: replacement, text, flags=re.M)
        if count != 1:
            sys.exit(f"antenna_deck: FAIL, '{pattern}' matched {count} times in {args.deck}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"antenna_deck: wrote {args.out}")


if __name__ == "__main__":
    main()
