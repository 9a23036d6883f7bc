#!/usr/bin/env python3
"""Move one point of a GDS"""
# Copy a GDS and add one database unit to the first x coordinate of its last boundary, which leaves every
# record's length as it was.

import struct
import sys

BOUNDARY = 0x08
XY = 0x10

source, target = sys.argv[1], sys.argv[2]
data = bytearray(open(source, "rb").read())
offset = 0
last_xy = None
in_boundary = False
while offset < len(data):
    length, kind = struct.unpack(">HB", data[offset:offset + 3])
    if length < 4:
        break
    if kind == BOUNDARY:
        in_boundary = True
    elif kind == XY and in_boundary:
        last_xy = offset
        in_boundary = False
    offset += length
    if kind == 0x04:
        break
if last_xy is None:
    sys.exit(f"{source}: no boundary found")
x = struct.unpack(">i", data[last_xy + 4:last_xy + 8])[0]
data[last_xy + 4:last_xy + 8] = struct.pack(">i", x + 1)
open(target, "wb").write(data)
print(f"moved a boundary point at byte {last_xy} from x={x} to x={x + 1}")
