#!/usr/bin/env python3
# Layout with two pads swapped

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: swap_pads.py LAYOUT.def OUTPUT.def PAD PAD")
source, target, first, second = sys.argv[1:]
names = {f"{first}.u_pad", f"{second}.u_pad"}
location = re.compile(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)")

# Find both pads' locations in the components
locations = {}
with open(source) as handle:
    inside = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.split()[1:2] and line.split()[1] in names:
            locations[line.split()[1]] = location.search(line)[0]
if len(locations) != 2:
    sys.exit(f"swap_pads: found {len(locations)} of the pads {sorted(names)}")

# Write the copy with the two locations exchanged
swapped = {f"{first}.u_pad": locations[f"{second}.u_pad"], f"{second}.u_pad": locations[f"{first}.u_pad"]}
with open(source) as handle, open(target, "w") as output:
    inside = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.split()[1:2] and line.split()[1] in swapped:
            line = location.sub(swapped[line.split()[1]], line)
        output.write(line)
print(f"swap_pads: wrote {target} with {first} at {locations[f'{second}.u_pad']} and {second} at {locations[f'{first}.u_pad']}")
