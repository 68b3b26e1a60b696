#!/usr/bin/env python3
import argparse
import hashlib
import struct
from pathlib import Path


def record(kind, data_type, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, data_type) + body


def real8(value):
    # GDS excess-64 base-16 floating point
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return struct.pack(">Q", (exponent << 56) | int(value * (1 << 56)))


def gds(stamp, shift=0):
    dates = struct.pack(">12h", *(stamp * 2))
    square = [0, 0, 480 + shift, 0, 480, 480, 0, 480, 0, 0]
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"CASES\0"),
        record(0x03, 0x05, real8(1e-3) + real8(1e-9)),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"SQUARE"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 19)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, struct.pack(">10i", *square)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def spef(date):
    return (f'*SPEF "ieee 1481-1999"\n*DESIGN "cases"\n*DATE "{date}"\n*DIVIDER /\n*DELIMITER :\n'
            f'*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n\n*D_NET n1 0.0021\n*CONN\n*I u1:Y O\n*END\n').encode()


def main():
    parser = argparse.ArgumentParser(description="Write a release listing, its hand-off copy and a rebuilt tree "
                                     "whose files differ from it in write dates, and in one of them beyond.")
    parser.add_argument("folder")
    args = parser.parse_args()
    folder = Path(args.folder)

    first, second = (2026, 1, 5, 9, 30, 0), (2026, 2, 7, 17, 45, 12)
    files = {
        "cases/dated.gds": (gds(first), gds(second)),
        "cases/moved.gds": (gds(first), gds(second, shift=1)),
        "cases/dated.spef": (spef("Mon Jan  5 09:30:00 2026"), spef("Sat Feb  7 17:45:12 2026")),
    }
    lines = ["Release 1.0", "-----------", "", ".. code-block:: text", "", "   Files (bytes, SHA-256, file, source)"]
    for name, (released, rebuilt) in files.items():
        source = f"build/{Path(name).name}"
        for path, content in ((folder / "reference" / name, released), (folder / "tree" / source, rebuilt)):
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_bytes(content)
        lines.append(f"   {len(released):>11} {hashlib.sha256(released).hexdigest()} {name} {source}")
    (folder / "releases.rst").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
