#!/usr/bin/env python3
import argparse
import hashlib
import re
import struct
import sys
from itertools import zip_longest
from pathlib import Path

ENTRY = re.compile(r"^\s+(\d+) ([0-9a-f]{64}) (\S+) (\S+)$")
LISTING = "Files (bytes, SHA-256, file, source)"

GDS_RECORDS = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
               0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
               0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
               0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
               0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x2A: "PROPATTR", 0x2B: "PROPVALUE",
               0x2C: "BOX", 0x2D: "BOXTYPE"}

# Records whose whole body is a modification and an access time
GDS_DATES = {0x01: "BGNLIB time stamps", 0x05: "BGNSTR time stamps"}

# Lines that hold only the time of writing
TEXT_DATES = {
    ".spef": [(re.compile(rb"^\*DATE\b"), "*DATE line")],
    ".lib": [(re.compile(rb"^\s*date\s*:"), "date attribute")],
}


class ManifestError(Exception):
    pass


# MANIFEST
def read_manifest(path, release):
    lines = Path(path).read_text().splitlines()
    heading = f"Release {release}"
    try:
        start = next(number for number, line in enumerate(lines[:-1])
                     if line.strip() == heading and set(lines[number + 1].strip()) == {"-"})
    except StopIteration:
        raise ManifestError(f"no section '{heading}'")
    end = next((number for number in range(start + 2, len(lines) - 1)
                if lines[number].strip() and set(lines[number + 1].strip()) == {"-"}
                and len(lines[number + 1].strip()) >= len(lines[number].strip())), len(lines))
    try:
        first = next(number for number in range(start, end) if lines[number].strip() == LISTING)
    except StopIteration:
        raise ManifestError(f"no listing '{LISTING}' under '{heading}'")

    # The listing runs to the end of its indented block
    entries = {}
    for number in range(first + 1, end):
        line = lines[number]
        if not line.strip():
            if entries:
                break
            continue
        if not line[0].isspace():
            break
        match = ENTRY.match(line)
        if not match:
            raise ManifestError(f"line {number + 1} is not 'bytes SHA-256 file source': {line.strip()}")
        size, digest, name, source = match.groups()
        if name in entries:
            raise ManifestError(f"line {number + 1} names {name} twice")
        entries[name] = (int(size), digest, source)
    if not entries:
        raise ManifestError(f"the listing under '{heading}' is empty")
    return entries


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# GDS
def gds_records(path):
    data = Path(path).read_bytes()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            yield offset, -1, data[offset:]
            return
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == 0x04:
            return


def compare_gds(old, new, release):
    dated = set()
    structure = None
    for index, (old_record, new_record) in enumerate(zip_longest(gds_records(old), gds_records(new))):
        if old_record is None or new_record is None:
            side = "rebuilt file" if old_record is None else f"{release} file"
            return None, f"record {index + 1}: the {side} goes on after the other ends"
        (old_offset, old_kind, old_body), (_, new_kind, new_body) = old_record, new_record
        if old_kind == 0x06:
            structure = old_body[4:].rstrip(b"\0").decode(errors="replace")
        if old_body == new_body:
            continue
        if old_kind == new_kind and old_kind in GDS_DATES and len(old_body) == len(new_body):
            dated.add(GDS_DATES[old_kind])
            continue
        name = GDS_RECORDS.get(old_kind, f"type 0x{old_kind:02x}")
        where = f" in structure {structure}" if structure else ""
        return None, (f"record {index + 1} at byte {old_offset}{where}: {release} {name} {old_body[4:28].hex()}, "
                      f"rebuilt {GDS_RECORDS.get(new_kind, f'type 0x{new_kind:02x}')} {new_body[4:28].hex()}")
    return sorted(dated), None


# TEXT
def compare_text(old, new, suffix, release):
    fields = TEXT_DATES.get(suffix, [])
    dated = set()
    with open(old, "rb") as old_handle, open(new, "rb") as new_handle:
        for number, (old_line, new_line) in enumerate(zip_longest(old_handle, new_handle), 1):
            if old_line == new_line:
                continue
            if old_line is None or new_line is None:
                side = "rebuilt file" if old_line is None else f"{release} file"
                return None, f"line {number}: the {side} goes on after the other ends"
            field = next((label for pattern, label in fields
                          if pattern.match(old_line) and pattern.match(new_line)), None)
            if field:
                dated.add(field)
                continue
            return None, f"line {number}: {release} {shorten(old_line)} | rebuilt {shorten(new_line)}"
    return sorted(dated), None


def shorten(line, width=90):
    text = line.decode(errors="replace").strip()
    return repr(text if len(text) <= width else text[:width] + "...")


def main():
    parser = argparse.ArgumentParser(description="Compare a rebuilt release with the manifest of its hand-off.")
    parser.add_argument("releases", help="the releases document")
    parser.add_argument("--release", required=True, help="release number, as in its heading")
    parser.add_argument("--tree", required=True, help="the rebuilt release's worktree")
    parser.add_argument("--handoff", default="build/handoff",
                        help="hand-off folder in the tree, for files made from their source rather than copied")
    parser.add_argument("--reference", help="a copy of the release's own hand-off folder, to diff against")
    parser.add_argument("--only", action="append", default=[], metavar="FILE", help="compare only this file")
    args = parser.parse_args()

    try:
        entries = read_manifest(args.releases, args.release)
    except (OSError, UnicodeDecodeError, ManifestError) as error:
        print(f"compare: cannot read the manifest of release {args.release} in {args.releases}: {error}")
        return 2
    unknown = [name for name in args.only if name not in entries]
    if unknown:
        print(f"compare: not in the manifest of release {args.release}: {', '.join(unknown)}")
        return 2
    if args.only:
        entries = {name: entry for name, entry in entries.items() if name in args.only}

    tree = Path(args.tree)
    print(f"Release {args.release}: {len(entries)} files of the manifest in {args.releases}, rebuilt in {tree}")
    if args.reference:
        print(f"Reference copy of the hand-off: {args.reference}")
    counts = {"MATCH": 0, "MATCH APART FROM DATES": 0, "DIFFER": 0, "MISSING": 0}
    for name, (size, digest, source) in entries.items():

        # A file of another kind than its source was made from it, and only the hand-off folder holds it
        made = Path(name).suffix != Path(source).suffix
        path = tree / args.handoff / name if made else tree / source
        shown = f"{name} ({path.relative_to(tree)})"
        if not path.is_file():
            counts["MISSING"] += 1
            print(f"MISSING {shown}")
            continue
        if path.stat().st_size == size and sha256(path) == digest:
            counts["MATCH"] += 1
            print(f"MATCH {shown}")
            continue

        reference = Path(args.reference) / name if args.reference else None
        if reference is None or not reference.is_file():
            verdict, detail = "DIFFER", f"SHA-256 differs, and there is no copy of the {args.release} file to diff against"
        elif reference.stat().st_size != size or sha256(reference) != digest:
            verdict, detail = "DIFFER", f"SHA-256 differs, and {reference} is not the {args.release} file either"
        else:
            if path.suffix == ".gds":
                dated, difference = compare_gds(reference, path, args.release)
            else:
                dated, difference = compare_text(reference, path, path.suffix, args.release)
            if difference:
                verdict, detail = "DIFFER", difference
            elif dated:
                verdict, detail = "MATCH APART FROM DATES", ", ".join(dated)
            else:
                verdict, detail = "DIFFER", "the contents differ only in line ends or after the end record"
        counts[verdict] += 1
        print(f"{verdict} {shown}: {detail}")

    summary = ", ".join(f"{count} {verdict.lower()}" for verdict, count in counts.items())
    failed = counts["DIFFER"] or counts["MISSING"]
    print(f"COMPARE {'FAIL' if failed else 'PASS'}: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
