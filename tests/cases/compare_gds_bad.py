"""Bad input for scripts/compare_gds.py: a copy of a GDS stream with one
coordinate of one shape moved by one database unit, and every date changed.

Usage: compare_gds_bad.py GOOD.gds BAD.gds
Prints 'moved STRUCTURE at byte OFFSET' for the changed XY record; the
comparison must find that record and no other, the dates being left out.
"""
import struct
import sys

STRNAME, BOUNDARY, XY = 0x06, 0x08, 0x10
DATED = (0x01, 0x05)


def main(good, bad):
    data = bytearray(open(good, "rb").read())
    offset, structure, boundaries, moved = 0, None, 0, None
    while offset < len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        kind >>= 8
        if kind == STRNAME:
            structure = bytes(data[offset + 4:offset + length]).rstrip(b"\0").decode()
        elif kind in DATED:
            # year of the modification date, one year on
            year = struct.unpack(">h", data[offset + 4:offset + 6])[0]
            data[offset + 4:offset + 6] = struct.pack(">h", year + 1)
        elif kind == BOUNDARY and structure == "vpr":
            boundaries += 1
        elif kind == XY and moved is None and structure == "vpr" and boundaries == 100:
            x = struct.unpack(">i", data[offset + 4:offset + 8])[0]
            data[offset + 4:offset + 8] = struct.pack(">i", x + 1)
            moved = (structure, offset)
        offset += length
    if moved is None:
        sys.exit("compare_gds_bad: the top structure vpr has fewer than 100 shapes")
    open(bad, "wb").write(data)
    print(f"moved {moved[0]} at byte {moved[1]}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
