#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_sources.py : IR-drop feed points for signoff/cfr.toml
# ------------------------------------------------------------------

"""Prints the power.sources tables: one point where each M8 strap of the
chip crosses an M7 supply pin of the macro."""

DIE = (189.972, 135.0)
M7_PERIOD = 9.6
M8_PITCH = 10.0
RAILS = {"VDD": (7.744, 5.0), "VSS": (4.544, 10.0)}


def points(x_first, y_first):
    found = []
    x = x_first
    while x < DIE[0]:
        y = y_first
        while y < DIE[1]:
            found.append(f'["M7", {x:.3f}, {y:.1f}]')
            y += M8_PITCH
        x += M7_PERIOD
    return found


for rail, (x_first, y_first) in RAILS.items():
    items = points(x_first, y_first)
    print(f"sources.{rail} = [")
    for start in range(0, len(items), 4):
        print("  " + ", ".join(items[start:start + 4]) + ",")
    print("]")
