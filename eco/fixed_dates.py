"""Sets the write time in a GDS (zero, as KLayout writes it with timestamps off)
and in SPEF files (the epoch), so that two writes of a database give the same bytes."""

import os
import re
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
SPEF_DATE = b'*DATE "Thu Jan  1 00:00:00 1970"'


def fix_gds(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{path}: record header cut short at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            sys.exit(f"{path}: record of {length} bytes at byte {offset}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"{path}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            dated += 1
        offset += length
        if record == 0x04:
            break
    if not dated:
        sys.exit(f"{path}: no BGNLIB record")
    write(path, data)
    return dated


def fix_spef(path):
    data = open(path, "rb").read()
    fixed, count = re.subn(rb'^\*DATE "[^"\n]*"', SPEF_DATE, data, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{path}: no *DATE line")
    write(path, fixed)
    return count


def write(path, data):
    with open(path + ".tmp", "wb") as stream:
        stream.write(data)
    os.replace(path + ".tmp", path)


if len(sys.argv) < 2:
    sys.exit("usage: fixed_dates.py FILE...")
for path in sys.argv[1:]:
    if path.endswith(".gds"):
        print(f"fixed_dates.py: {path}: {fix_gds(path)} dates set to zero")
    elif path.endswith(".spef"):
        fix_spef(path)
        print(f"fixed_dates.py: {path}: *DATE set to the epoch")
    else:
        sys.exit(f"{path}: neither GDS nor SPEF")
