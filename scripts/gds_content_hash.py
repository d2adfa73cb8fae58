#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the dates of its library and cell headers left out.

KLayout writes the time of streaming into BGNLIB and BGNSTR, so two streams of
the same layout differ in those bytes alone.
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR = 0x01, 0x05

digest = hashlib.sha256()
with open(sys.argv[1], "rb") as stream:
    data = stream.read()
position = 0
records = 0
while position < len(data):
    if position + 4 > len(data):
        sys.exit(f"{sys.argv[1]}: record header cut off at byte {position}")
    length, kind = struct.unpack(">HB", data[position:position + 3])
    if length < 4 or position + length > len(data):
        sys.exit(f"{sys.argv[1]}: bad record length {length} at byte {position}")
    record = data[position:position + length]
    # the 24 bytes of two dates follow the header in BGNLIB and BGNSTR
    digest.update(record[:4] if kind in (BGNLIB, BGNSTR) else record)
    position += length
    records += 1
    if kind == 0x04:
        break
if not records or kind != 0x04:
    sys.exit(f"{sys.argv[1]}: no ENDLIB record")
print(f"{digest.hexdigest()}  {sys.argv[1]}")
