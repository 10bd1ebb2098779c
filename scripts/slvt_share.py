#!/usr/bin/env python3
"""SLVT share of the standard cells in each level's final netlist."""

import argparse
import re
import sys

LIMIT_PERCENT = 35.0
KIT_CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)$")
# Fillers, tap cells and decaps carry no logic and are left out.
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
BLOCKS = {"fakeregfile_128x64", "fakeregfile_64x64", "eye_lane"}
DECLARATIONS = ("module", "input", "output", "inout", "wire", "assign")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\(")


def count_cells(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("endmodule", ";")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement '{statement[:60]}'")
        master = match.group(1)
        if master in BLOCKS:
            continue
        kit = KIT_CELL.match(master)
        if not kit:
            raise ValueError(f"{path}: unknown cell {master}")
        if master.startswith(PHYSICAL_ONLY):
            continue
        counts[kit.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    parser.add_argument("--report", help="table written here as well")
    arguments = parser.parse_args()

    lines = [f"{'level':<16} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'share':>7}  limit  verdict"]
    failed = False
    for entry in arguments.netlists:
        level, _, path = entry.partition("=")
        try:
            counts = count_cells(path)
        except (OSError, ValueError) as error:
            print(f"FAIL slvt_share {level}: {error}")
            return 1
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL slvt_share {level}: no standard cells in {path}")
            return 1
        share = 100.0 * counts["SL"] / total
        verdict = "pass" if share <= LIMIT_PERCENT else "FAIL"
        failed |= verdict != "pass"
        lines.append(f"{level:<16} {total:>8} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} "
                     f"{share:>6.1f}%  {LIMIT_PERCENT:.0f}%    {verdict}")

    table = "\n".join(lines)
    print(table)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(table + "\n")
    print("FAIL slvt_share" if failed else "PASS slvt_share")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
