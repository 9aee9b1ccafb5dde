#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_records.py : GDS record dump, record diff and fixed dates
# ----------------------------------------------------------------------------
import argparse
import os
import signal
import struct
import sys
from datetime import datetime, timezone
from itertools import zip_longest
from pathlib import Path

RECORDS = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
    0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
    0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE",
    0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW",
    0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
    0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS",
    0x21: "PATHTYPE", 0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS",
    0x2A: "NODETYPE", 0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX",
    0x2E: "BOXTYPE", 0x2F: "PLEX", 0x30: "BGNEXTN", 0x31: "ENDEXTN",
}
HEADER_RECORDS = {"HEADER", "BGNLIB", "LIBNAME", "UNITS", "BGNSTR", "STRNAME"}
DATED = {0x01, 0x05}
DATE_BYTES = 24


def fail(message):
    sys.exit(f"{Path(sys.argv[0]).name}: {message}")


# ============================================================================
# Records
# ============================================================================
def records(path, data):
    """Offset, type, data type and body of every record up to ENDLIB."""
    offset = 0
    while True:
        if offset + 4 > len(data):
            fail(f"{path}: file ends at byte {offset} without ENDLIB")
        length, kind, data_type = struct.unpack_from(">HBB", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            fail(f"{path}: record at byte {offset} has a length of {length}")
        if kind not in RECORDS:
            fail(f"{path}: record at byte {offset} has the unknown type 0x{kind:02x}")
        if offset == 0 and kind != 0x00:
            fail(f"{path}: no GDS HEADER record at the start")
        yield offset, kind, data_type, bytes(data[offset + 4:offset + length])
        offset += length
        if kind == 0x04:
            break
    # Some writers pad the stream to a block size, with zeros only
    if any(data[offset:]):
        fail(f"{path}: {len(data) - offset} bytes after ENDLIB that are not padding")


def real8(raw):
    sign = -1 if raw[0] & 0x80 else 1
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def values(data_type, body):
    if data_type == 0:
        return ""
    if data_type in (1, 2):
        return " ".join(str(value) for value in struct.unpack(f">{len(body) // 2}h", body))
    if data_type == 3:
        return " ".join(str(value) for value in struct.unpack(f">{len(body) // 4}i", body))
    if data_type == 5:
        return " ".join(f"{real8(body[start:start + 8]):.6g}" for start in range(0, len(body), 8))
    if data_type == 6:
        return body.rstrip(b"\0").decode("ascii", "replace")
    return body.hex()


def line(index, offset, kind, data_type, body):
    return f"{index:9d} {offset:10d}  {RECORDS[kind]:<9} {values(data_type, body)}"


def read(path):
    try:
        return Path(path).read_bytes()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


# ============================================================================
# Commands
# ============================================================================
def dump(args):
    data = read(args.gds)
    for index, (offset, kind, data_type, body) in enumerate(records(args.gds, data)):
        if not args.headers or RECORDS[kind] in HEADER_RECORDS:
            print(line(index, offset, kind, data_type, body))


def diff(args):
    first = records(args.first, read(args.first))
    second = records(args.second, read(args.second))
    differing = {}
    shown = 0
    index = -1
    for index, (one, other) in enumerate(zip_longest(first, second)):
        if one is None or other is None:
            longer, rest = (args.first, first) if other is None else (args.second, second)
            print(f"{longer} goes on for {1 + sum(1 for _ in rest)} records more")
            differing["count"] = 1
            break
        if one[1:] == other[1:]:
            continue
        if one[1] != other[1]:
            print(f"record {index}: {RECORDS[one[1]]} against {RECORDS[other[1]]}, "
                  "the streams part here and are not compared further")
            differing["order"] = 1
            break
        differing[RECORDS[one[1]]] = differing.get(RECORDS[one[1]], 0) + 1
        if shown < args.limit:
            print("< " + line(index, *one))
            print("> " + line(index, *other))
            shown += 1

    summary = ", ".join(f"{count} {name}" for name, count in sorted(differing.items())) or "none"
    print(f"{index + 1} records compared, differing: {summary}")
    sys.exit(1 if differing else 0)


def fixed_date(epoch):
    moment = datetime.fromtimestamp(epoch, timezone.utc)
    fields = (moment.year, moment.month, moment.day, moment.hour, moment.minute, moment.second)
    return struct.pack(">12h", *fields, *fields), moment


def stamp(args):
    data = bytearray(read(args.gds))
    date, moment = fixed_date(args.epoch)
    count = 0
    for offset, kind, data_type, body in records(args.gds, data):
        if kind not in DATED:
            continue
        if len(body) != DATE_BYTES or data_type != 2:
            fail(f"{args.gds}: {RECORDS[kind]} at byte {offset} holds {len(body)} bytes, not two dates")
        data[offset + 4:offset + 4 + DATE_BYTES] = date
        count += 1

    output = Path(args.out or args.gds)
    partial = output.with_name(output.name + ".part")
    partial.write_bytes(data)
    os.replace(partial, output)
    print(f"{output}: {count} BGNLIB and BGNSTR records dated {moment:%Y-%m-%d %H:%M:%S} UTC")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Dump or compare GDS records, or fix their dates.")
    commands = parser.add_subparsers(dest="action", required=True)

    dumper = commands.add_parser("dump", help="one line a record")
    dumper.add_argument("gds")
    dumper.add_argument("--headers", action="store_true", help="library and structure headers only")

    differ = commands.add_parser("diff", help="records that differ between two files")
    differ.add_argument("first")
    differ.add_argument("second")
    differ.add_argument("--limit", type=int, default=20, help="pairs of records printed (default 20)")

    # The default follows the reproducible-builds convention of
    # SOURCE_DATE_EPOCH, and without it the epoch itself.
    stamper = commands.add_parser("stamp", help="set every BGNLIB and BGNSTR date to one fixed time")
    stamper.add_argument("gds")
    stamper.add_argument("--out", help="file to write (default: rewrite GDS in place)")
    stamper.add_argument("--epoch", type=int, default=int(os.environ.get("SOURCE_DATE_EPOCH", "0")),
                         help="seconds since 1970-01-01 UTC (default SOURCE_DATE_EPOCH, else 0)")

    args = parser.parse_args()
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    {"dump": dump, "diff": diff, "stamp": stamp}[args.action](args)


if __name__ == "__main__":
    main()
