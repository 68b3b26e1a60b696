#!/usr/bin/env python3
"""Find the write date that turns a rebuilt GDS into a manifest's file.

A GDS stream carries its write date in the library header and in every structure header, and nothing else in it
depends on the date. Given a rebuilt GDS, the manifest's SHA-256 and a window of seconds, this sets every date to
each second in turn and reports the second whose file has that checksum; with --out it writes that file, which is
then byte for byte the manifest's and serves as the reference copy of a release comparison."""
import argparse
import datetime
import hashlib
import struct
import sys

DATE_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--sha256", required=True)
    parser.add_argument("--start", required=True, help="first second, ISO 8601")
    parser.add_argument("--end", required=True, help="last second, ISO 8601")
    parser.add_argument("--out")
    args = parser.parse_args()

    data = bytearray(open(args.gds, "rb").read())
    offsets = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds dates: {args.gds} ends inside a record header")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            sys.exit(f"gds dates: {args.gds} has a record of {length} bytes at byte {offset}")
        if kind in DATE_RECORDS:
            offsets.append(offset + 4)
        offset += length
    if not offsets:
        sys.exit(f"gds dates: no dated header in {args.gds}")
    moment = datetime.datetime.fromisoformat(args.start)
    end = datetime.datetime.fromisoformat(args.end)
    tried = 0
    while moment <= end:
        stamp = struct.pack(">6h", moment.year, moment.month, moment.day, moment.hour, moment.minute, moment.second) * 2
        for place in offsets:
            data[place:place + 24] = stamp
        tried += 1
        if hashlib.sha256(data).hexdigest() == args.sha256:
            if args.out:
                with open(args.out, "wb") as handle:
                    handle.write(data)
            print(f"gds dates: {args.gds} equals the manifest's file when written at {moment.isoformat()} "
                  f"({len(offsets)} dated headers, {tried} seconds tried)")
            return 0
        moment += datetime.timedelta(seconds=1)
    print(f"gds dates: no second from {args.start} to {args.end} gives {args.sha256} ({tried} tried)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
