#!/usr/bin/env python3
"""SHA-256 of each stage's result, one line a file: level, stage, hash, path.

A GDS is hashed with the dates of its library and structure headers set to
zero, because the stream writer stamps the time of writing there; the rest of
the file counts byte for byte. Exit 2 when a file is missing or unreadable.
"""

import argparse
import hashlib
import struct
import sys

GDS_DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: twelve 2-byte date fields


def gds_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while True:
            head = handle.read(4)
            if not head:
                break
            if len(head) < 4:
                raise ValueError(f"{path}: cut off in a record header")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = handle.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: cut off in a record")
            if kind in GDS_DATED:
                body = bytes(len(body))
            digest.update(head + body)
    return digest.hexdigest()


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("entries", nargs="+", help="LEVEL:STAGE:PATH")
    args = parser.parse_args()
    status = 0
    for entry in args.entries:
        level, stage, path = entry.split(":", 2)
        try:
            value = gds_hash(path) if path.endswith(".gds") else file_hash(path)
        except (OSError, ValueError) as error:
            print(f"stage hashes: {level} {stage}: {error}", file=sys.stderr)
            status = 2
            continue
        print(f"{level:12} {stage:10} {value} {path}")
    sys.exit(status)


if __name__ == "__main__":
    main()
