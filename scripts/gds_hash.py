#!/usr/bin/env python3
"""SHA-256 of a GDS file with the library's and every structure's dates set to zero."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {position}")
        length, record_type = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        record = bytearray(data[position:position + length])
        # the creation and modification dates: twelve 2-byte fields
        if record_type in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {position}")
            record[4:28] = bytes(24)
        digest.update(record)
        position += length
        records += 1
        if record_type == 0x04:
            break
    if records == 0:
        raise ValueError(f"{path}: no records")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            print(f"{content_hash(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_hash: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
