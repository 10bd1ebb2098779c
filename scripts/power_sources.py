#!/usr/bin/env python3
"""Copy the bump points that the grid script wrote into a sign-off configuration, or check that they match."""

import argparse
import re
import sys

RAILS = ("VDD", "VSS")
POINT = re.compile(r'\["(M\d)", (-?[0-9.]+), (-?[0-9.]+)\]')


def built_points(path):
    text = open(path).read()
    points = {}
    for rail in RAILS:
        match = re.search(r"^sources\." + rail + r" = \[(.*)\]$", text, re.M)
        if not match:
            raise SystemExit(f"{path}: no sources.{rail}")
        points[rail] = POINT.findall(match.group(1))
        if not points[rail]:
            raise SystemExit(f"{path}: sources.{rail} is empty")
    return points


def configured_block(text, rail):
    match = re.search(r"^sources\." + rail + r" = \[\n(.*?)^\]\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no sources.{rail} block in the configuration")
    return match


def format_block(rail, points):
    items = [f'["{layer}", {x}, {y}]' for layer, x, y in points]
    lines = [", ".join(items[start:start + 4]) + "," for start in range(0, len(items), 4)]
    return f"sources.{rail} = [\n" + "".join(f"    {line}\n" for line in lines) + "]\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with a [power] table")
    parser.add_argument("built", help="power_sources.toml written by the grid script")
    parser.add_argument("--write", action="store_true", help="rewrite the configuration")
    args = parser.parse_args()

    built = built_points(args.built)
    text = open(args.config).read()
    differs = []
    for rail in RAILS:
        match = configured_block(text, rail)
        if POINT.findall(match.group(1)) != built[rail]:
            differs.append(rail)
            text = text[:match.start()] + format_block(rail, built[rail]) + text[match.end():]

    if args.write:
        open(args.config, "w").write(text)
        print(f"{args.config}: {', '.join(differs) or 'nothing'} rewritten")
        return 0
    if differs:
        print(f"FAIL power sources: {args.config} differs from {args.built} on {', '.join(differs)}")
        return 1
    counts = ", ".join(f"{rail} {len(built[rail])}" for rail in RAILS)
    print(f"PASS power sources: {args.config} holds the built bump points ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
