#!/usr/bin/env python3
"""Refuse a timing model whose supply voltages disagree with its corner's libraries.

    model_voltage.py MODEL.lib CELL.lib PAD.lib

VDD must equal the cell library's nominal voltage and IOVDD the pad library's iovdd.
"""
import re
import sys


def voltages(path):
    text = open(path).read()
    return {name.strip('"').lower(): float(value)
            for name, value in re.findall(r'voltage_map\s*\(\s*("?\w+"?)\s*,\s*([0-9.]+)\s*\)', text)}


model_path, cell_path, pad_path = sys.argv[1:]
model = voltages(model_path)
nominal = re.search(r'nom_voltage\s*:\s*([0-9.]+)', open(cell_path).read())
wanted = {"vdd": float(nominal.group(1)) if nominal else None, "iovdd": voltages(pad_path).get("iovdd")}
failed = False
for supply, volts in wanted.items():
    if volts is None:
        print(f"Model voltage: FAIL, no {supply} in the corner's library")
        failed = True
    elif model.get(supply) != volts:
        print(f"Model voltage: FAIL, {model_path} gives {supply.upper()} {model.get(supply)} V, its corner {volts} V")
        failed = True
    else:
        print(f"Model voltage: {supply.upper()} {volts} V in {model_path}")
sys.exit(1 if failed else 0)
