#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_sources.py : IR-drop feed points for signoff/cfr.toml
# ------------------------------------------------------------------

"""Prints the power.sources tables of signoff/cfr.toml: one point where
each M8 strap of the chip crosses an M7 supply strap of the macro.

Usage: power_sources.py DEF
"""

import re
import sys

M8_PITCH = 10.0
FIRST_Y = {"VDD": 5.0, "VSS": 10.0}


def m7_straps(def_path):
    """Vertical M7 supply straps of each net: x centre, y from, y to (um)."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    height = (int(die.group(4)) - int(die.group(2))) / units
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    centres = {}
    for block in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name or name.group(1) not in FIRST_Y:
            continue
        found = set()
        for x1, y1, x2, y2 in re.findall(r"M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", block):
            if x2 in ("*", x1) and y2 != "*":
                low, high = sorted((int(y1), int(y2)))
                found.add((int(x1) / units, low / units, high / units))
        centres[name.group(1)] = sorted(found)
    for net in FIRST_Y:
        if not centres.get(net):
            sys.exit(f"power_sources: no M7 straps of {net} in {def_path}")
    return centres, height


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    straps, height = m7_straps(sys.argv[1])
    for net, first_y in FIRST_Y.items():
        items = []
        for x, low, high in straps[net]:
            y = first_y
            while y < height:
                if low <= y <= high:
                    items.append(f'["M7", {x:.3f}, {y:.1f}]')
                y += M8_PITCH
        print(f"# {net}: {len(straps[net])} M7 straps, {len(items)} points")
        print(f"sources.{net} = [")
        for start in range(0, len(items), 4):
            print("  " + ", ".join(items[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
