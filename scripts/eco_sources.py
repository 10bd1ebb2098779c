#!/usr/bin/env python3
"""Write a design description whose testbench paths point into a patched copy."""

import argparse
import json
import os
import sys

COPIED = ("tb/",)


def rewrite(value, source, moved, missing):
    if isinstance(value, dict):
        return {key: rewrite(item, source, moved, missing) for key, item in value.items()}
    if isinstance(value, list):
        return [rewrite(item, source, moved, missing) for item in value]
    if isinstance(value, str) and value.startswith(COPIED):
        path = os.path.normpath(os.path.join(source, value))
        moved.append(path)
        if not os.path.exists(path):
            missing.append(path)
        return path
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the frozen sources")
    parser.add_argument("source", help="folder that holds the patched tb/")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    moved = []
    missing = []
    patched = rewrite(design, args.source, moved, missing)

    # A description with no source path in it, or one that names a file the
    # copy lacks, would build from the wrong sources.
    if not moved:
        sys.exit(f"{args.design}: no path under {' or '.join(COPIED)}")
    if missing:
        sys.exit("not in the patched copy: " + " ".join(missing))

    with open(args.output, "w") as handle:
        json.dump(patched, handle, indent=2)
        handle.write("\n")
    print(f"{args.output}: {len(moved)} paths in {args.source}")


if __name__ == "__main__":
    main()
