"""Compare two GDS streams record by record.

Two builds of one commit write the same layout with different dates: the
modification and access times in each BGNLIB and BGNSTR record. Those dates
are the only fields left out; every other record, its type and its bytes must
be equal, in the same order. The report names the first records that differ,
with the structure they stand in.

Usage: compare_gds.py FIRST.gds SECOND.gds
Exit status 0 when the streams match, 1 when they differ, 2 when a file
cannot be read or is not a whole GDS stream.
"""
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
STRNAME = 0x06
ENDLIB = 0x04
DATED = (BGNLIB, BGNSTR)
SHOWN_LIMIT = 10
RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
    0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x2A: "PROPATTR", 0x2B: "PROPVALUE",
}


class InputError(Exception):
    pass


def records(path):
    """Yield (offset, record type, payload) up to and including ENDLIB."""
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    offset = 0
    while True:
        if offset + 4 > len(data):
            raise InputError(f"{path}: the stream ends at byte {offset} without ENDLIB")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or length % 2 or offset + length > len(data):
            raise InputError(f"{path}: record at byte {offset} has a length of {length}")
        yield offset, kind >> 8, data[offset + 4:offset + length]
        offset += length
        if kind >> 8 == ENDLIB:
            return


def compare(first, second):
    counts = {"records": 0, "dated": 0, "differ": 0}
    shown = []
    structure = "(library)"
    pairs = zip(records(first), records(second))
    for (offset_a, kind_a, data_a), (offset_b, kind_b, data_b) in pairs:
        counts["records"] += 1
        if kind_a == STRNAME:
            structure = data_a.rstrip(b"\0").decode("ascii", "replace")
        if kind_a == kind_b and kind_a in DATED:
            counts["dated"] += 1
            if len(data_a) != len(data_b):
                raise InputError(f"{first}: dated record at byte {offset_a} is not the length of {second}'s")
            continue
        if kind_a != kind_b or data_a != data_b:
            counts["differ"] += 1
            if len(shown) < SHOWN_LIMIT:
                shown.append(f"  {structure}: {RECORD_NAMES.get(kind_a, hex(kind_a))} at byte {offset_a}"
                             f" / {RECORD_NAMES.get(kind_b, hex(kind_b))} at byte {offset_b}")
            if kind_a != kind_b:
                # Records no longer line up; counting on would only repeat this one.
                break
    # zip stops at the shorter stream; each generator must also be at its end.
    return counts, shown


def main(argv):
    if len(argv) != 3:
        print("usage: compare_gds.py FIRST.gds SECOND.gds", file=sys.stderr)
        return 2
    first, second = argv[1], argv[2]
    try:
        counts, shown = compare(first, second)
        lengths = [sum(1 for _ in records(path)) for path in (first, second)]
    except InputError as error:
        print(f"compare_gds: {error}", file=sys.stderr)
        return 2
    if lengths[0] != lengths[1]:
        counts["differ"] += 1
        shown.append(f"  the streams hold {lengths[0]} and {lengths[1]} records")
    print(f"records: {counts['records']} compared, {counts['dated']} dated records with their dates left out,"
          f" {counts['differ']} differ")
    for line in shown:
        print(line)
    if counts["differ"]:
        print("GDS DIFFER")
        return 1
    print("GDS MATCH")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
