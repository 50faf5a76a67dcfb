#!/usr/bin/env python3
"""Compares two GDS files record by record, leaving out the dates.

GDS keeps the time of writing in each library's and structure's header (BGNLIB, BGNSTR), so two
builds of one layout differ there alone. Prints each file's digest over every other record and
the count of dated headers, and exits 1 when the digests differ or a file does not parse.
"""
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def digest(path):
    h = hashlib.sha256()
    dated = 0
    data = open(path, "rb").read()
    i = 0
    ended = False
    while i + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[i:i + 4])
        if length < 4 or i + length > len(data):
            raise SystemExit(f"{path}: bad record at byte {i}")
        if kind in DATED:
            dated += 1
            h.update(data[i:i + 4])
        else:
            h.update(data[i:i + length])
        i += length
        if kind == 0x0400:  # ENDLIB
            ended = True
            break
    if not ended:
        raise SystemExit(f"{path}: no ENDLIB record")
    return h.hexdigest(), dated


if len(sys.argv) != 3:
    raise SystemExit("usage: gds_compare.py A.gds B.gds")
first, second = digest(sys.argv[1]), digest(sys.argv[2])
for path, (value, dated) in zip(sys.argv[1:], (first, second)):
    print(f"{path}: {value[:16]} over the records, {dated} dated headers left out")
if first[0] != second[0]:
    print("DIFF")
    sys.exit(1)
print("SAME apart from the dates")
