#!/usr/bin/env python3
"""GDS content sum"""
# Print the SHA-256 of a GDS stream with the dates of its library and structure headers set to zero, since the
# writer stamps them with the time of the run.

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def content_sum(path):
    digest = hashlib.sha256()
    records = 0
    dates = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: header record of {length} bytes at byte {offset}")
            record[4:28] = bytes(24)
            dates += 1
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x04:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if offset != len(data) and any(data[offset:]):
        raise ValueError(f"{path}: {len(data) - offset} bytes after ENDLIB")
    if dates == 0:
        raise ValueError(f"{path}: no library header")
    return digest.hexdigest(), records, dates


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_sum.py FILE.gds ...")
    for path in sys.argv[1:]:
        value, records, dates = content_sum(path)
        print(f"{value}  {path}")
        print(f"{path}: {records} records, {dates} dated headers", file=sys.stderr)


if __name__ == "__main__":
    main()
