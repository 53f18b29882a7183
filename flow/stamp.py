#!/usr/bin/env python3
# ============================================================================
# stamp.py    Content stamps that decide when a stage reruns
# ============================================================================
"""Content hashes of a stage's inputs, kept in a stamp file.

    stamp.py STAMP [--text WORDS]... INPUT...

The stamp is written only when a hash changes, and a stage that depends on
it reruns on new content, never on a new date alone. A folder counts with
every file below it, and --text adds words such as a tool version.
"""

import argparse
import hashlib
import os
import sys
import tempfile


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def input_lines(path):
    if os.path.isdir(path):
        for folder, folders, files in os.walk(path):
            folders.sort()
            for name in sorted(files):
                inner = os.path.join(folder, name)
                yield f"{file_hash(inner)}  {inner}"
    elif os.path.isfile(path):
        yield f"{file_hash(path)}  {path}"
    else:
        yield f"{'missing':64}  {path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    lines = [f"text  {words}" for words in args.text]
    for path in args.inputs:
        lines.extend(input_lines(path))
    content = "\n".join(lines) + "\n"

    try:
        with open(args.stamp) as stream:
            if stream.read() == content:
                return 0
    except FileNotFoundError:
        pass

    folder = os.path.dirname(os.path.abspath(args.stamp))
    os.makedirs(folder, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as stream:
        stream.write(content)
    os.replace(stream.name, args.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
