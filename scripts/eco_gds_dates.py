#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_gds_dates.py : copy a GDS with its write dates cleared
# ----------------------------------------------------------------------------
"""Copies a GDS file with the dates of its library and structures set to zero.

BGNLIB and BGNSTR each carry two dates (modification and access) that the
writer takes from the clock, so two runs of the same layout differ there
alone. Zero dates are what a writer without timestamps puts there.
"""

import argparse
import struct
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05


def clear_dates(data):
    output = bytearray(data)
    position = 0
    cleared = 0
    while position + 4 <= len(output):
        length, record = struct.unpack(">HB", bytes(output[position:position + 3]))
        if length < 4:
            break
        if record in (BGNLIB, BGNSTR) and length == 28:
            output[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
    return bytes(output), cleared


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    data, cleared = clear_dates(Path(args.source).read_bytes())
    Path(args.target).write_bytes(data)
    print(f"{args.target}: dates of {cleared} records cleared")
    return 0 if cleared else 1


if __name__ == "__main__":
    sys.exit(main())
