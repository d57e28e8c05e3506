#!/usr/bin/env python3
import argparse
import re
import sys


def split_library(text):
    starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, re.MULTILINE)]
    if not starts:
        sys.exit("no cell groups found")
    end = text.rstrip().rfind("}")
    return text[:starts[0]], text[starts[0]:end]


def main():
    parser = argparse.ArgumentParser(description="Merge Liberty files that share one header into one library.")
    parser.add_argument("output")
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()

    header = None
    bodies = []
    for path in args.inputs:
        with open(path) as handle:
            file_header, body = split_library(handle.read())
        if header is None:
            header = file_header
        bodies.append(body)

    with open(args.output, "w") as handle:
        handle.write(header)
        handle.write("".join(bodies))
        handle.write("\n}\n")


if __name__ == "__main__":
    main()
