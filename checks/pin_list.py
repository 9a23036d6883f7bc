#!/usr/bin/env python3
# Pin list against the layout

import csv
import re
import sys

SIDES = ("West", "South", "East", "North")

# Orientation of a pad cell on each side of the ring
ORIENTATIONS = {"West": "FW", "South": "N", "East": "W", "North": "FS"}


def instance_name(pin, name):
    stem = re.sub(r"\[(\d+)\]", r"_\1", name).lower()
    return f"pad_{pin:02d}_{stem}"


def read_list(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        row["Pin"] = int(row["Pin"])
    return rows


def read_def(path):
    """Return the die size, the placed components and the signal pins' locations."""
    die = None
    components = {}
    pins = {}
    directions = {}
    section = None
    pin_name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "PINS":
                section = "pins"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                if words[1] == "PINS":
                    break
                section = None
            elif section == "components" and words[0] == "-":
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[words[1]] = (words[2], int(match[1]), int(match[2]), match[3])
            elif section == "pins":
                if words[0] == "-":
                    pin_name = words[1]
                    direction = re.search(r"\+ DIRECTION (\S+)", line)
                    directions[pin_name] = direction[1].lower() if direction else None
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin_name and pin_name not in pins:
                    pins[pin_name] = (int(match[1]), int(match[2]))
    if die is None:
        sys.exit(f"FAIL: {path} has no DIEAREA")
    return die, components, pins, directions


def side_of(x, y, die):
    """Name the die edge nearest to a point."""
    width, height = die
    distances = {"West": x, "South": y, "East": width - x, "North": height - y}
    return min(distances, key=distances.get)


def ring_position(side, x, y):
    """Sort key along the ring, counter-clockwise from the north end of the west side."""
    along = {"West": -y, "South": x, "East": y, "North": -x}[side]
    return (SIDES.index(side), along)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_list.py PIN_LIST.csv LAYOUT.def")
    list_path, def_path = sys.argv[1:]
    failures = []
    for path in (list_path, def_path):
        try:
            open(path).close()
        except OSError as error:
            print(f"FAIL: cannot read {path}: {error.strerror}")
            return 1

    # Read the committed list
    rows = read_list(list_path)
    print(f"Pins: {len(rows)} rows in {list_path}")
    if [row["Pin"] for row in rows] != list(range(1, 65)):
        failures.append("the list does not hold pins 1 to 64 in order")

    # Read the layout's pads and ports
    print(f"Pins: reading the components and pins of {def_path}")
    die, components, ports, directions = read_def(def_path)
    print(f"Pins: {len(components)} components and {len(ports)} pins, die {die[0] / 1000:.0f} x {die[1] / 1000:.0f} um")

    # Hold each row's drive and supply to its pad cell
    for row in rows:
        pin = row["Pin"]
        drive = re.search(r"Out(\d+)mA$", row["Pad cell"])
        if (drive[1] if drive else "") != row["Drive (mA)"]:
            failures.append(f"pin {pin}: drive {row['Drive (mA)'] or 'none'} does not fit {row['Pad cell']}")
        supply = re.search(r"IOPad(IOV|V)(dd|ss)$", row["Pad cell"])
        if supply and row["Name"] != (supply[1] + supply[2]).upper():
            failures.append(f"pin {pin}: {row['Name']} does not fit the supply pad {row['Pad cell']}")
        if (row["Direction"] == "supply") != bool(supply):
            failures.append(f"pin {pin}: direction {row['Direction']} does not fit {row['Pad cell']}")

    # Compare each pad's instance, cell, side and orientation
    placed = []
    for row in rows:
        pin = row["Pin"]
        instance = instance_name(pin, row["Name"]) + ".u_pad"
        if instance not in components:
            failures.append(f"pin {pin}: no instance {instance}")
            continue
        cell, x, y, orientation = components[instance]
        if cell != row["Pad cell"]:
            failures.append(f"pin {pin}: {instance} is {cell}, the list says {row['Pad cell']}")
        side = side_of(x, y, die)
        if side != row["Side"]:
            failures.append(f"pin {pin}: {instance} is on the {side} side, the list says {row['Side']}")
        if orientation != ORIENTATIONS[side]:
            failures.append(f"pin {pin}: {instance} faces {orientation}, the {side} side takes {ORIENTATIONS[side]}")
        placed.append((ring_position(side, x, y), pin, instance, x, y))
    print(f"Pins: {len(placed)} pads found by instance name")

    # Follow the ring and hold the pads to bond order
    placed.sort()
    for position, (_, pin, instance, _, _) in enumerate(placed, start=1):
        if pin != position:
            failures.append(f"bond position {position} holds {instance}, which the list puts at pin {pin}")

    # Find each pad's bond pad beside it
    bond_pads = {name: (x, y) for name, (_, x, y, _) in components.items() if name.startswith("IO_BOND_")}
    pads = {instance: (x, y) for _, _, instance, x, y in placed}
    for instance, (x, y) in pads.items():
        bond = "IO_BOND_" + instance
        if bond not in bond_pads:
            failures.append(f"{instance} has no bond pad {bond}")
            continue
        bond_x, bond_y = bond_pads[bond]
        nearest = min(pads, key=lambda name: (pads[name][0] - bond_x) ** 2 + (pads[name][1] - bond_y) ** 2)
        if nearest != instance:
            failures.append(f"bond pad {bond} sits beside {nearest}, not beside {instance}")
    print(f"Pins: {len(pads)} bond pads checked against their pads")

    # Find every signal port on the bond pad of its own pad
    checked = 0
    for row in rows:
        if row["Direction"] == "supply":
            continue
        pin = row["Pin"]
        if row["Name"] not in ports:
            failures.append(f"pin {pin}: the layout has no port {row['Name']}")
            continue
        if directions.get(row["Name"]) != row["Direction"]:
            failures.append(f"pin {pin}: port {row['Name']} is {directions.get(row['Name'])}, the list says {row['Direction']}")
        port_x, port_y = ports[row["Name"]]
        nearest = min(bond_pads, key=lambda name: (bond_pads[name][0] - port_x) ** 2 + (bond_pads[name][1] - port_y) ** 2)
        expected = "IO_BOND_" + instance_name(pin, row["Name"]) + ".u_pad"
        if nearest != expected:
            failures.append(f"pin {pin}: port {row['Name']} sits on {nearest}, not on {expected}")
        checked += 1
    print(f"Pins: {checked} signal ports checked against their bond pads")

    # Report
    for failure in failures:
        print(f"MISMATCH: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} mismatches between {list_path} and {def_path}")
        return 1
    print(f"PASS: 64 pads in bond order, with their cells, sides and ports, as {list_path} lists them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
