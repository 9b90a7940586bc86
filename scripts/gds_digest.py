#!/usr/bin/env python3
# GDS digest without dates

import hashlib
import struct
import sys

# BGNLIB and BGNSTR records carry the stream's creation and modification dates
DATED = {0x0102, 0x0502}


def digest(path):
    data = bytearray(open(path, "rb").read())
    at = 0
    dated = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4:
            sys.exit(f"gds_digest: {path}: bad record length {length} at byte {at}")
        if kind in DATED:
            data[at + 4:at + length] = bytes(length - 4)
            dated += 1
        at += length
        if kind == 0x0400:
            break
    return hashlib.sha256(bytes(data[:at])).hexdigest(), dated


def main():
    for path in sys.argv[1:]:
        value, dated = digest(path)
        print(f"{value}  {path} ({dated} dated records cleared)")


if __name__ == "__main__":
    main()
