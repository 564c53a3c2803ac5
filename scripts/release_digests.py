"""SHA-256 digests of a release's final DEF, GDS and netlists, with write times left out."""

import argparse
import csv
import hashlib
import re
import struct
import sys
from pathlib import Path

LEVELS = ["rast_engine", "rast_top"]
KINDS = ["def", "gds", "v"]
FIELDS = ["file", "bytes", "method", "sha256", "file_sha256"]

# GDSII record types that carry dates
GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05
GDS_ENDLIB = 0x04
GDS_DATES = {GDS_BGNLIB: "BGNLIB", GDS_BGNSTR: "BGNSTR"}

# A comment line of a DEF (#) or netlist (//) that holds a date or a time of day
DATE_LINE = re.compile(
    rb"^[ \t]*(#|//)[^\n]*("
    rb"(19|20)\d\d[-/.](0?[1-9]|1[0-2])[-/.]\d\d"
    rb"|\b[0-2]\d:[0-5]\d:[0-5]\d\b"
    rb"|\b(Mon|Tue|Wed|Thu|Fri|Sat|Sun)[a-z]*,? +(Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)"
    rb")[^\n]*$",
    flags=re.M,
)


class DigestError(Exception):
    pass


def gds_digest(path):
    """Hash of the stream with the twelve date words of BGNLIB and of every BGNSTR set to zero."""
    data = bytearray(Path(path).read_bytes())
    unpack = struct.unpack_from
    end = len(data)
    position = 0
    stamped = {"BGNLIB": 0, "BGNSTR": 0}
    nonzero = 0
    ended = False
    while position < end:
        if end - position < 4:
            raise DigestError(f"{path}: {end - position} stray bytes at {position}")
        length, kind = unpack(">HB", data, position)
        if length < 4 or length % 2 or position + length > end:
            raise DigestError(f"{path}: record of length {length} at byte {position}")
        if kind in GDS_DATES:
            if length < 28:
                raise DigestError(f"{path}: {GDS_DATES[kind]} of {length} bytes at byte {position}")
            stamped[GDS_DATES[kind]] += 1
            dates = slice(position + 4, position + 28)
            if any(data[dates]):
                nonzero += 1
                data[dates] = bytes(24)
        position += length
        if kind == GDS_ENDLIB:
            ended = True
            break

    # Only zero padding may follow ENDLIB
    if not ended:
        raise DigestError(f"{path}: no ENDLIB record")
    if any(data[position:]):
        raise DigestError(f"{path}: data after ENDLIB at byte {position}")
    if stamped["BGNLIB"] != 1:
        raise DigestError(f"{path}: {stamped['BGNLIB']} BGNLIB records")

    method = (f"stream with the dates of BGNLIB and {stamped['BGNSTR']} BGNSTR zeroed"
              f" ({nonzero} of {stamped['BGNLIB'] + stamped['BGNSTR']} held a date)")
    return hashlib.sha256(data).hexdigest(), method


def text_digest(path):
    """Hash of a DEF or netlist with every dated comment line emptied."""
    data = Path(path).read_bytes()
    blanked, count = DATE_LINE.subn(b"", data)
    method = f"file with {count} dated comment lines emptied" if count else "file as written (no date line)"
    return hashlib.sha256(blanked).hexdigest(), method


def digest_rows(build):
    rows = []
    for level in LEVELS:
        for kind in KINDS:
            name = f"{level}/final.{kind}"
            path = Path(build) / name
            if not path.is_file():
                raise DigestError(f"{path}: missing")
            digest, method = gds_digest(path) if kind == "gds" else text_digest(path)
            plain = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 22), b""):
                    plain.update(block)
            rows.append({"file": name, "bytes": path.stat().st_size, "method": method,
                         "sha256": digest, "file_sha256": plain.hexdigest()})
    return rows


def check(rows, table):
    with open(table) as handle:
        recorded = {row["file"]: row for row in csv.DictReader(handle)}
    if not recorded:
        raise DigestError(f"{table}: no rows")
    failures = 0
    for row in rows:
        expected = recorded.pop(row["file"], None)
        if expected is None:
            print(f"{row['file']}: not in {table}")
            failures += 1
        elif expected["sha256"] != row["sha256"]:
            print(f"{row['file']}: DIFFERS, {row['sha256'][:16]} against {expected['sha256'][:16]} recorded "
                  f"({row['bytes']} bytes against {expected['bytes']})")
            failures += 1
        elif expected["file_sha256"] != row["file_sha256"]:
            print(f"{row['file']}: same, only its dates differ")
        else:
            print(f"{row['file']}: same")
    for name in recorded:
        print(f"{name}: recorded but not built")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder holding LEVEL/final.*")
    parser.add_argument("--check", metavar="TABLE", help="compare with a recorded CSV and fail on any difference")
    args = parser.parse_args()

    try:
        rows = digest_rows(args.build)
        if args.check:
            failures = check(rows, args.check)
        else:
            writer = csv.DictWriter(sys.stdout, fieldnames=FIELDS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
            return 0
    except (DigestError, OSError, KeyError) as error:
        print(f"release digests: FAIL: {error}", file=sys.stderr)
        return 1

    if failures:
        print(f"release digests: FAIL: {failures} of {len(rows)} files differ from {args.check}")
        return 1
    print(f"release digests: PASS: {len(rows)} files as recorded in {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
