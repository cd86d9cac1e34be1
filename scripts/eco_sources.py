#!/usr/bin/env python3
"""Points the design files of a patched copy at the copy's own sources.

Design files name their RTL, bench and models from the project's root. In the copy at SOURCE every
such path that exists in the copy is given the copy's folder in front.
"""
import argparse
import json
import os
import sys


def repoint(value, source):
    if isinstance(value, str):
        if value.split("/", 1)[0] in ("rtl", "tb", "sim") and os.path.isfile(os.path.join(source, value)):
            return os.path.join(source, value)
        return value
    if isinstance(value, list):
        return [repoint(item, source) for item in value]
    if isinstance(value, dict):
        return {key: repoint(item, source) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the patched copy, from the project's root")
    args = parser.parse_args()
    names = ["design.json"] + [os.path.join("designs", name) for name in sorted(os.listdir(os.path.join(args.source, "designs")))]
    for name in names:
        path = os.path.join(args.source, name)
        with open(path) as handle:
            design = json.load(handle)
        moved = repoint(design, args.source)
        count = json.dumps(moved).count(args.source)
        if count == 0:
            sys.exit(f"eco_sources: {path} names no source of the copy")
        with open(path, "w") as handle:
            json.dump(moved, handle, indent=2)
            handle.write("\n")
        print(f"eco_sources: {path}: {count} paths into the copy")


if __name__ == "__main__":
    main()
