#!/usr/bin/env python3
"""Writes a stamp that changes only with the content of its inputs, never with their dates.

Rules depend on the stamp, and the stamp's own rule runs this script every time (prerequisite FORCE).
"""

import argparse
import hashlib
import pathlib
import sys


def add_file(digest, path):
    digest.update(b"file\0" + str(path).encode() + b"\0")
    digest.update(path.read_bytes())


def main():
    parser = argparse.ArgumentParser(description="Rewrite STAMP only when the hash of its inputs changes.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files, or folders whose files all count")
    parser.add_argument("--text", action="append", default=[], help="a setting that counts like a file")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in args.inputs:
        path = pathlib.Path(name)
        if path.is_dir():
            for inner in sorted(item for item in path.rglob("*") if item.is_file()):
                add_file(digest, inner)
        elif path.is_file():
            add_file(digest, path)
        else:
            print(f"stamp: {name} does not exist", file=sys.stderr)
            return 1

    line = digest.hexdigest() + "\n"
    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == line:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    partial = stamp.with_name(stamp.name + ".partial")
    partial.write_text(line)
    partial.replace(stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
