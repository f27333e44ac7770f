#!/usr/bin/env python3
"""Small GDS files for the comparison's own test"""

import struct
import sys


def record(kind, body=b""):
    return struct.pack(">HH", 4 + len(body), kind) + body


def library(year, shift=0):
    date = struct.pack(">12H", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
    points = [0, 0, 1000 + shift, 0, 1000 + shift, 500, 0, 500, 0, 0]
    return b"".join([
        record(0x0002, struct.pack(">H", 600)),
        record(0x0102, date),
        record(0x0206, b"LIB\0"),
        record(0x0305, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a54")),
        record(0x0502, date),
        record(0x0606, b"CELL"),
        record(0x0800),
        record(0x0D02, struct.pack(">h", 8)),
        record(0x0E02, struct.pack(">h", 0)),
        record(0x1003, struct.pack(">10i", *points)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


# Write a reference, one with other dates and one with a moved edge
folder = sys.argv[1]
for name, data in (("reference.gds", library(2026)), ("dates.gds", library(2027)),
                   ("moved.gds", library(2026, shift=5)), ("truncated.gds", library(2026)[:-6])):
    with open("%s/%s" % (folder, name), "wb") as stream:
        stream.write(data)
    print("wrote %s/%s" % (folder, name))
