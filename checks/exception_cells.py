#!/usr/bin/env python3
"""Uplink hold-flop false path in the flow's constraints against the sign-off's"""
import re
import sys

PATTERN = re.compile(r"u_core\.u_link_tx\.[^ ]*_output[^ ]*\.[^ ]*_hold[^ ]*")


def flow_cells(path):
    """Cells of each false path to ul_data that a written SDC lists by name"""
    text = open(path).read().replace("\\\n", " ")
    found = set()
    for command in text.split("\n"):
        if command.startswith("set_false_path") and "ul_data" in command:
            found |= {name.strip("{}") for name in re.findall(r"get_cells \{([^}]+)\}", command)
                      if PATTERN.fullmatch(name.strip("{}"))}
    return found


def signoff_cells(path):
    """Cells of the same false path as the sign-off's timer read it"""
    found = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[:2] == ["sdc", "set_false_path"] and "-from" in fields and any("ul_data" in f for f in fields):
            for field in fields:
                for item in field.split():
                    name = item.strip("{}")
                    if name.startswith("cells:") and PATTERN.fullmatch(name[6:]):
                        found.add(name[6:])
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: exception_cells.py SIGNOFF_STA_TSV FLOW_SDC...")
    reference = signoff_cells(sys.argv[1])
    print(f"Exception: sign-off times {len(reference)} uplink hold flops as false paths to the uplink ports")
    failed = len(reference) == 0
    for path in sys.argv[2:]:
        cells = flow_cells(path)
        same = cells == reference
        failed |= not same
        print(f"Exception: {path}: {len(cells)} cells, {'the same' if same else 'NOT the same'}"
              f"{'' if same else f' ({len(reference - cells)} missing, {len(cells - reference)} extra)'}")
    print("Exception: FAIL" if failed else "Exception: PASS")
    sys.exit(1 if failed else 0)


main()
