#!/usr/bin/env python3
"""Write place_pin commands that put the pins that a DEF has from the pin placer back where they are."""

import argparse
import re
import sys

PIN = re.compile(r"^(\S+) \+ NET \S+ .*?\+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                 r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+ ;\s*$", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--source", default="release 1.1.1's routed top (final.def of make signoff at 59294e8)",
                        help="what the DEF is, for the header")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or "\nPINS " not in text or "\nEND PINS" not in text:
        sys.exit(f"{arguments.def_file}: no UNITS line or PINS section")
    units = int(units[1])
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    count = int(re.search(r"PINS (\d+) ;", section)[1])
    entries = [entry.strip() for entry in section.split("\n    - ")[1:]]
    if len(entries) != count:
        sys.exit(f"{arguments.def_file}: {len(entries)} pin entries where the section says {count}")

    lines = []
    for match in filter(None, map(PIN.match, entries)):
        if match[7] != "PLACED":
            continue
        name, layer = match[1], match[2]
        x = int(match[8]) + (int(match[3]) + int(match[5])) // 2
        y = int(match[9]) + (int(match[4]) + int(match[6])) // 2
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / units:.3f} {y / units:.3f}}} -force_to_die_boundary")
    if not lines:
        sys.exit(f"{arguments.def_file}: no signal pin placed by the pin placer")

    with open(arguments.output, "w") as handle:
        handle.write(f"# Pins from the pin placer, written by scripts/pin_plan.py from\n# {arguments.source}. Regenerate, do not edit.\n")
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.output}: {len(lines)} pins")


if __name__ == "__main__":
    main()
