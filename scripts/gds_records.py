#!/usr/bin/env python3
# =============================================================================
# gds_records.py : list the records of GDS files, or where two of them differ
# =============================================================================
# A GDS file is a stream of records: two bytes of length, one of record type,
# one of data type, then the data (GDSII Stream Format, record description).
# This reader does not interpret geometry; it names each record and, given
# two files, compares them record by record and reports which record types
# differ, how often, and the first differences with their cell.
#
#   gds_records.py A.gds                 one line per record (large)
#   gds_records.py A.gds B.gds           differences, by record type
#
# Exit status: 0 when the two files have the same records, 1 when they
# differ, 2 when a file cannot be read as GDS.
import argparse
import collections
import struct
import sys

NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS",
    0x04: "ENDLIB", 0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR",
    0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH",
    0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW",
    0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
    0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS",
    0x20: "FONTS", 0x21: "PATHTYPE", 0x22: "GENERATIONS",
    0x23: "ATTRTABLE", 0x26: "ELFLAGS", 0x2A: "NODETYPE",
    0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE",
    0x2F: "PLEX", 0x30: "BGNEXTN", 0x31: "ENDEXTN",
}


class BadFile(Exception):
    pass


def records(path):
    """Yield (offset, type, data) for every record of a GDS file."""
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if ended:
            # padding after ENDLIB is zeros
            if data[offset:].strip(b"\0"):
                raise BadFile(f"{path}: data after ENDLIB at byte {offset}")
            return
        if offset + 4 > len(data):
            raise BadFile(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise BadFile(f"{path}: record of length {length} at byte {offset}")
        if kind not in NAMES:
            raise BadFile(f"{path}: unknown record type 0x{kind:02x} at byte {offset}")
        yield offset, kind, data[offset + 4:offset + length]
        if kind == 0x04:
            ended = True
        offset += length
    if not ended:
        raise BadFile(f"{path}: no ENDLIB record")


def show(kind, body):
    name = NAMES[kind]
    if kind in (0x02, 0x06, 0x12, 0x19, 0x2C):
        text = body.rstrip(b"\0").decode("latin-1")
        return f"{name} {text}"
    if kind in (0x01, 0x05):
        words = struct.unpack(f">{len(body) // 2}h", body)
        return f"{name} modified {words[:6]} accessed {words[6:]}"
    if kind in (0x0D, 0x0E, 0x16, 0x00, 0x21, 0x2B):
        return f"{name} {struct.unpack('>h', body[:2])[0]}"
    if kind == 0x10:
        pairs = struct.unpack(f">{len(body) // 4}i", body)
        return f"{name} {pairs[:8]}{' ...' if len(pairs) > 8 else ''}"
    return f"{name} {body.hex()[:32]}"


def listing(path):
    for offset, kind, body in records(path):
        print(f"{offset:>12} {show(kind, body)}")


def compare(path_a, path_b, limit):
    by_kind = collections.Counter()
    first = []
    count_a = count_b = 0
    cell = "-"
    stream_b = records(path_b)
    for offset_a, kind_a, body_a in records(path_a):
        count_a += 1
        if kind_a == 0x06:
            cell = body_a.rstrip(b"\0").decode("latin-1")
        try:
            offset_b, kind_b, body_b = next(stream_b)
            count_b += 1
        except StopIteration:
            by_kind["(B ends)"] += 1
            break
        if kind_a != kind_b or body_a != body_b:
            key = NAMES[kind_a] if kind_a == kind_b else f"{NAMES[kind_a]}/{NAMES[kind_b]}"
            by_kind[key] += 1
            if len(first) < limit:
                first.append((cell, offset_a, show(kind_a, body_a), show(kind_b, body_b)))
    for _ in stream_b:
        count_b += 1
        by_kind["(A ends)"] += 1
    print(f"records: {count_a} in {path_a}, {count_b} in {path_b}")
    if not by_kind:
        print("same records")
        return 0
    print("differing records by type:")
    for key, number in by_kind.most_common():
        print(f"  {key:<20} {number}")
    print(f"first {len(first)} differences (cell, byte, A, B):")
    for cell_name, offset, text_a, text_b in first:
        print(f"  {cell_name} @{offset}\n    A: {text_a}\n    B: {text_b}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0] if __doc__ else None)
    parser.add_argument("files", nargs="+", help="one GDS file to list, or two to compare")
    parser.add_argument("--limit", type=int, default=10, help="differences shown")
    args = parser.parse_args()
    try:
        if len(args.files) == 1:
            listing(args.files[0])
            return 0
        if len(args.files) == 2:
            return compare(args.files[0], args.files[1], args.limit)
    except (BadFile, OSError) as error:
        sys.stderr.write(f"gds_records: {error}\n")
        return 2
    sys.stderr.write("gds_records: give one or two files\n")
    return 2


if __name__ == "__main__":
    sys.exit(main())
