#!/usr/bin/env python3
"""Revision tie cells in a routed layout"""
import re
import sys

# Usage: checks/revision_layout.py LAYOUT.def CELLS.lef
# Each bit's tie cell and spare must abut, side by side or one over the other, within 20 um of the gate
# that the bit drives, and the net of each revision cell must run on Metal1 and Metal2 alone. Prints "REVISION LAYOUT PASS"
# or "REVISION LAYOUT FAIL: N faults".

PREFIX = "u_core.u_registers.u_revision_"
REACH_UM = 20.0
ROW_UM = 3.78
LAYERS = {"Metal1", "Metal2"}


def cell_widths(lef_path):
    widths = {}
    name = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            widths[name] = float(words[1])
    return widths


def read_def(path):
    """Return the components by name (master, x, y), the nets with their pins and routing, and the unit."""
    text = open(path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        components[name] = (master, int(x) / unit, int(y) / unit)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for body in section.split("\n    - ")[1:]:
        body = body.split(";")[0]
        name = body.split()[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        routing = body.split("+ ROUTED", 1)[1] if "+ ROUTED" in body else ""
        layers = set(re.findall(r"(?:^|NEW)\s+(\w+)", routing))
        vias = set(re.findall(r"\)\s+(Via\w+|\w*[Vv][Ii][Aa]\w*)", routing))
        nets[name] = (pins, layers, vias)
    return components, nets, unit


def main():
    def_path, lef_path = sys.argv[1], sys.argv[2]
    widths = cell_widths(lef_path)
    components, nets, _ = read_def(def_path)
    faults = []
    by_pin = {}
    for name, (pins, _, _) in nets.items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = name
    for bit in range(8):
        tie, spare = f"{PREFIX}tie_{bit}", f"{PREFIX}spare_{bit}"
        if tie not in components or spare not in components:
            faults.append(f"bit {bit}: a revision cell is not placed")
            continue
        (tie_master, tx, ty), (spare_master, sx, sy) = components[tie], components[spare]
        side_by_side = ty == sy and abs(abs(tx - sx) - widths.get(tie_master if tx < sx else spare_master, 0.0)) < 1e-6
        stacked = abs(abs(ty - sy) - ROW_UM) < 1e-6 and abs(tx - sx) < min(widths[tie_master], widths[spare_master])
        if not (side_by_side or stacked):
            faults.append(f"bit {bit}: {tie} at ({tx}, {ty}) and {spare} at ({sx}, {sy}) do not abut")
        loads = []
        for cell, master in ((tie, tie_master), (spare, spare_master)):
            pin = "L_HI" if master.endswith("tiehi") else "L_LO"
            net = by_pin.get((cell, pin))
            if net is None:
                continue
            pins, layers, vias = nets[net]
            loads += [p for p in pins if p[0] != cell]
            if not layers <= LAYERS or any(not via.startswith("Via1") for via in vias):
                faults.append(f"bit {bit}: net {net} of {cell} runs on {sorted(layers | vias)}")
        if len(loads) != 1:
            faults.append(f"bit {bit}: the pair drives {len(loads)} pins, not one")
            continue
        gate = loads[0][0]
        gate_master, gx, gy = components[gate]
        distance = abs(tx + widths[tie_master] / 2 - gx - widths.get(gate_master, 0.0) / 2) + abs(ty - gy)
        print(f"Revision layout: bit {bit}, tie cell at ({tx:.2f}, {ty:.2f}), spare at ({sx:.2f}, {sy:.2f}), "
              f"{distance:.2f} um from {gate}")
        if distance > REACH_UM:
            faults.append(f"bit {bit}: the pair lies {distance:.2f} um from {gate}, over {REACH_UM} um")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"REVISION LAYOUT FAIL: {len(faults)} faults")
        sys.exit(1)
    print("REVISION LAYOUT PASS")


if __name__ == "__main__":
    main()
