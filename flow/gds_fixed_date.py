"""Set every date of a GDS to zero, so that equal layouts give equal files."""
import argparse
import struct
import sys

LIBRARY_START = 0x0102
STRUCTURE_START = 0x0502
END_OF_LIBRARY = 0x0400


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.gds, "rb") as stream:
        data = bytearray(stream.read())

    # Walk the records. BGNLIB and BGNSTR each hold two dates of six 16-bit words.
    offset = 0
    dated = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            print(f"gds: record at byte {offset} of {args.gds} has length {length}", file=sys.stderr)
            return 1
        if kind in (LIBRARY_START, STRUCTURE_START):
            if length != 28:
                print(f"gds: date record at byte {offset} has length {length}, not 28", file=sys.stderr)
                return 1
            data[offset + 4:offset + 28] = bytes(24)
            dated += 1
        offset += length
        if kind == END_OF_LIBRARY:
            ended = True
            break
    if not ended or dated == 0:
        print(f"gds: {args.gds} has no library end or no date record", file=sys.stderr)
        return 1

    with open(args.out, "wb") as stream:
        stream.write(data)
    print(f"gds: {args.out} written with {dated} dates set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
