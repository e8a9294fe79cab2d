#!/usr/bin/env python3
"""Deliberate fault for the channel check: the east partitions moved 31 um east."""

import re
import sys

SHIFT_UM = 31


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: wide_channel.py DEF_IN DEF_OUT")
    def_in, def_out = sys.argv[1:]
    with open(def_in) as layout:
        text = layout.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    if units is None:
        sys.exit(f"{def_in} gives no units")
    shift = SHIFT_UM * int(units.group(1))

    # Move both east partitions
    origins = []

    def move(match):
        origins.append((int(match.group(2)), int(match.group(3))))
        return f"{match.group(1)}{int(match.group(2)) + shift} {match.group(3)}{match.group(4)}"

    pattern = r"^(\s*- u_gather[23] fb_gather \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))"
    moved, count = re.subn(pattern, move, text, flags=re.MULTILINE)
    if count != 2:
        sys.exit(f"found {count} of the two east partitions in {def_in}")

    # Move the placement blockage round each of them, which keeps its keep-out
    def move_blockage(match):
        x0, y0, x1, y1 = (int(value) for value in match.group(2, 3, 4, 5))
        if not any(x0 <= x < x1 and y0 <= y < y1 for x, y in origins):
            return match.group(0)
        blockages.append(match.group(0))
        return f"{match.group(1)}( {x0 + shift} {y0} ) ( {x1 + shift} {y1} ) ;"

    blockages = []
    blockage = r"^(\s*- PLACEMENT RECT )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;"
    moved = re.sub(blockage, move_blockage, moved, flags=re.MULTILINE)
    if len(blockages) != 2:
        sys.exit(f"found {len(blockages)} placement blockages round the east partitions in {def_in}")
    with open(def_out, "w") as layout:
        layout.write(moved)
    print(f"Moved u_gather2 and u_gather3 and their blockages {SHIFT_UM} um east")


if __name__ == "__main__":
    main()
