#!/usr/bin/env python3
"""Input stamp of a build stage."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write the SHA-256 of a stage's inputs into its stamp file, "
        "but only when it differs from what the file holds, so that make reruns "
        "the stage on a change of content and never on a change of date alone.")
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--setting", action="append", default=[],
                        help="a command line or option that the stage depends on")
    arguments = parser.parse_args()

    # Hash every input by name and content, in a fixed order
    digest = hashlib.sha256()
    for setting in arguments.setting:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    for path in sorted(set(arguments.inputs)):
        if not path.is_file():
            sys.exit(f"stamp: {arguments.stamp}: input {path} is missing")
        digest.update(b"file\0" + str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    # Rewrite the stamp only on a change
    if arguments.stamp.is_file() and arguments.stamp.read_text() == line:
        print(f"stamp: {arguments.stamp} unchanged")
        return
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    arguments.stamp.write_text(line)
    print(f"stamp: {arguments.stamp} updated from {len(arguments.inputs)} files")


if __name__ == "__main__":
    main()
