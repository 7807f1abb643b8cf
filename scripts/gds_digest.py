#!/usr/bin/env python3
"""SHA-256 of a GDS stream with its write times cleared"""

import argparse
import hashlib
import struct
import sys

# Records that carry modification and access times: BGNLIB and BGNSTR
TIMED_RECORDS = {0x0102, 0x0502}
ENDLIB = 0x0400


class GdsError(Exception):
    pass


def content_digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    digest = hashlib.sha256()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise GdsError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise GdsError(f"{path}: record of {length} bytes at byte {position} runs past the end")
        record = data[position:position + length]

        # Clear the twelve date fields, keep the record's length and type
        if kind in TIMED_RECORDS:
            if length != 28:
                raise GdsError(f"{path}: date record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
        digest.update(record)
        records += 1
        position += length
        if kind == ENDLIB:
            break
    else:
        raise GdsError(f"{path}: no ENDLIB record")

    # Only null padding may follow the library
    if any(data[position:]):
        raise GdsError(f"{path}: data after ENDLIB at byte {position}")
    return digest.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            value, records = content_digest(path)
        except (OSError, GdsError) as error:
            print(f"gds digest: FAIL {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({records} records, write times cleared)")
    return status


if __name__ == "__main__":
    sys.exit(main())
