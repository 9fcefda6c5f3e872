#!/usr/bin/env python3
# Write a stamp that holds the hash of a stage's inputs, and touch it only when
# that hash changes, so make redoes a stage on a change of content, not of date.

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    lines = []
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
        lines.append(f"text {text}")
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp {args.stamp}: input {path} is missing")
        content = hashlib.sha256(path.read_bytes()).hexdigest()
        digest.update(b"file\0" + str(path).encode() + b"\0" + content.encode() + b"\0")
        lines.append(f"{content} {path}")
    record = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == record:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(record)
    print(f"stamp {args.stamp}: inputs changed")


if __name__ == "__main__":
    main()
