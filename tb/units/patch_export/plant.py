#!/usr/bin/env python3
"""Write a copy of a source file with one line replaced, for a planted fault."""

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("--find", required=True, help="text of the line to replace, without indentation")
    parser.add_argument("--replace", required=True)
    arguments = parser.parse_args()

    lines = arguments.source.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.strip() == arguments.find]
    if len(hits) != 1:
        sys.exit(f"plant: {arguments.source} has {len(hits)} lines '{arguments.find}', expected one")
    line = lines[hits[0]]
    indent = line[:len(line) - len(line.lstrip())]
    lines[hits[0]] = indent + arguments.replace + "\n"
    arguments.target.write_text("".join(lines))
    print(f"plant: {arguments.target}: line {hits[0] + 1} now '{arguments.replace}'")


if __name__ == "__main__":
    main()
