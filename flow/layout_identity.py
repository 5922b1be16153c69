#!/usr/bin/env python3
# ============================================================================
# layout_identity.py    Hashes of a build against a released layout
# ============================================================================

# The GDS writer stamps the library and every structure with the time of
# writing, so the GDS is hashed twice: as written, and with the twelve date
# words of each BGNLIB and BGNSTR record set to zero. Only the second is
# compared.

import argparse
import hashlib
import pathlib
import struct
import sys

FILES = [
    ("synthesized netlist", "synth/libourne_bf.v"),
    ("routed netlist", "flow/final.v"),
    ("routed DEF", "flow/final.def"),
    ("GDS", "flow/libourne_bf.gds"),
]

BGNLIB = 0x01
BGNSTR = 0x05


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_content_hash(path):
    data = bytearray(path.read_bytes())
    position = 0
    stamped = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"LAYOUT IDENTITY FAILED: {path} ends inside a record header")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"LAYOUT IDENTITY FAILED: {path} has a bad record at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"LAYOUT IDENTITY FAILED: {path} has a date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            stamped += 1
        position += length
        if record == 0x04:
            break
    if stamped == 0:
        sys.exit(f"LAYOUT IDENTITY FAILED: {path} has no BGNLIB or BGNSTR record")
    return hashlib.sha256(data).hexdigest(), stamped


def measure(build):
    rows = []
    for label, name in FILES:
        path = build / name
        if not path.is_file():
            sys.exit(f"LAYOUT IDENTITY FAILED: {path} is missing")
        raw = file_hash(path)
        if name.endswith(".gds"):
            content, stamped = gds_content_hash(path)
            rows.append((label, name, content, f"dates of {stamped} records zeroed, as written {raw}"))
        else:
            rows.append((label, name, raw, "as written"))
    return rows


def read_reference(path):
    reference = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 2 or len(fields[0]) != 64:
            sys.exit(f"LAYOUT IDENTITY FAILED: unreadable line in {path}: {line}")
        reference[fields[1]] = fields[0]
    missing = [name for _, name in FILES if name not in reference]
    if missing:
        sys.exit(f"LAYOUT IDENTITY FAILED: {path} has no hash for {', '.join(missing)}")
    return reference


def main():
    parser = argparse.ArgumentParser(description="Compare a build's netlists, DEF and GDS with a released layout")
    parser.add_argument("--build", default="build", type=pathlib.Path)
    parser.add_argument("--reference", type=pathlib.Path, help="hash list of the released layout")
    parser.add_argument("--write", type=pathlib.Path, help="write the build's hash list here")
    parser.add_argument("--label", default="", help="comment line for --write")
    arguments = parser.parse_args()
    if not arguments.reference and not arguments.write:
        parser.error("give --reference, --write or both")

    rows = measure(arguments.build)
    for label, name, digest, note in rows:
        print(f"{digest}  {name:24s} {label}, {note}")

    if arguments.write:
        lines = [f"# {arguments.label}"] if arguments.label else []
        lines += [f"{digest}  {name}" for _, name, digest, _ in rows]
        arguments.write.write_text("\n".join(lines) + "\n")

    if arguments.reference:
        reference = read_reference(arguments.reference)
        differ = [name for _, name, digest, _ in rows if reference[name] != digest]
        for name in differ:
            print(f"differs: {name} (reference {reference[name]})")
        if differ:
            print(f"LAYOUT IDENTITY FAILED: {len(differ)} of {len(rows)} files differ from {arguments.reference}")
            return 1
        print(f"LAYOUT IDENTITY PASSED: {len(rows)} files equal to {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
