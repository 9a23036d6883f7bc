#!/usr/bin/env python3
"""Revision tie cells in a netlist"""
import re
import sys

# Usage: checks/revision_cells.py NETLIST [REVISION]
# Prints one line per bit and "REVISION CELLS PASS" or "REVISION CELLS FAIL: N faults".

PREFIX = "u_core.u_registers.u_revision_"
MASTERS = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}


def read_cells(path):
    """Return the revision cells by name, with master and output net, and the load count of every net."""
    text = open(path).read()
    cells = {}
    loads = {}
    for master, name, body in re.findall(r"(\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.S):
        pins = re.findall(r"\.(\w+)\s*\(\s*\\?([^\s()]+)\s*\)", body)
        if name.startswith(PREFIX):
            cells[name[len(PREFIX):]] = (master, dict(pins))
        for pin, net in pins:
            if pin not in ("L_HI", "L_LO", "X", "Y", "Q", "Q_N"):
                loads[net] = loads.get(net, 0) + 1
    return cells, loads


def main():
    path = sys.argv[1]
    expected = int(sys.argv[2], 0) if len(sys.argv) > 2 else 0x03
    cells, loads = read_cells(path)
    faults = []
    value = 0
    for bit in range(8):
        tie = cells.get(f"tie_{bit}")
        spare = cells.get(f"spare_{bit}")
        if tie is None or spare is None:
            faults.append(f"bit {bit}: {'tie' if tie is None else 'spare'} cell missing")
            continue
        (tie_master, tie_pins), (spare_master, spare_pins) = tie, spare
        if tie_master not in MASTERS or spare_master not in MASTERS or tie_master == spare_master:
            faults.append(f"bit {bit}: cells {tie_master} and {spare_master} are not a tie pair")
            continue
        driving = []
        for role, (master, pins) in (("tie", tie), ("spare", spare)):
            net = pins.get(MASTERS[master][0])
            count = loads.get(net, 0) if net else 0
            if count:
                driving.append((role, master, count))
        if len(driving) != 1 or driving[0][2] != 1:
            faults.append(f"bit {bit}: the pair drives {driving}, not one pin from one cell")
            continue
        role, master, _ = driving[0]
        value |= MASTERS[master][1] << bit
        print(f"Revision: bit {bit} from {role} cell {master}, {PREFIX}{role}_{bit}")
    found = sum(f"{role}_{bit}" in cells for bit in range(8) for role in ("tie", "spare"))
    print(f"Revision: {found} of the 16 named cells found, revision 0x{value:02X}")
    if not faults and value != expected:
        faults.append(f"revision 0x{value:02X}, not 0x{expected:02X}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"REVISION CELLS FAIL: {len(faults)} faults")
        sys.exit(1)
    print("REVISION CELLS PASS")


if __name__ == "__main__":
    main()
