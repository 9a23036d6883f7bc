#!/usr/bin/env python3
"""Bond pad centres of two final layouts, for the bond diagram"""
import csv
import re
import sys

# Usage: flow/bond_pads.py PIN_LIST.csv FROZEN.def COMPACT.def RUN > doc/bond_pads.rst


def centres(path):
    """Return each bond pin's bond pad centre in microns, from the bond pad instances of a DEF."""
    text = open(path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    found = {}
    for pin, x, y in re.findall(r"- IO_BOND_pad_(\d\d)_\S+ bondpad_70x70 \+ \w+ \( (-?\d+) (-?\d+) \)", text):
        found[int(pin)] = ((int(x) / unit) + 35.0, (int(y) / unit) + 35.0)
    if len(found) != 64:
        sys.exit(f"FAIL: {path} has {len(found)} bond pads, not 64")
    return found, (die[2] - die[0]) / unit


def main():
    rows = list(csv.DictReader(open(sys.argv[1])))
    frozen, frozen_side = centres(sys.argv[2])
    compact, compact_side = centres(sys.argv[3])
    print('.. Made by "make bond-pads" (flow/bond_pads.py) from the final DEF of each die; edit the generator.')
    print()
    print(f".. csv-table:: Bond pad centres from the die's south-west corner, {sys.argv[4]}")
    print("   :header-rows: 1")
    print("   :widths: 8 14 10 17 17 17 17")
    print()
    lines = [["Pin", "Name", "Side", f"{frozen_side:.0f} um die, x (um)", "y (um)",
              f"{compact_side:.0f} um die, x (um)", "y (um)"]]
    for row in rows:
        pin = int(row["Pin"])
        fx, fy = frozen[pin]
        cx, cy = compact[pin]
        lines.append([str(pin), row["Name"], row["Side"], f"{fx:.1f}", f"{fy:.1f}", f"{cx:.1f}", f"{cy:.1f}"])
    for line in lines:
        print("   " + ",".join(f'"{field}"' if "," in field else field for field in line))
    print(f"Bond pads: 64 pins, frozen die {frozen_side:.0f} um, compact die {compact_side:.0f} um", file=sys.stderr)


if __name__ == "__main__":
    main()
