#!/usr/bin/env python3
"""Count the distinct DRC windows that sign-off runs judged, over several seeds."""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

# Window grid of each level, from the sign-off notes ("the deck ran on N of the die's M windows")
UPPER_VIAS = {(25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    # Wells, rows and straps run past the window, and a window beside a
    # partition holds the partition's cells whole, so its centre is taken as
    # the median of the upper via layers' own centres (V2 to V8), which are
    # cut at the window's edge.
    # A window without them (an empty corner, or one in the notch that
    # holds only shapes running through it) has no place, and is left out.
    xs, ys = [], []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) not in UPPER_VIAS:
            continue
        region = db.Region(top.begin_shapes_rec(layer))
        if not region.is_empty():
            centre = region.bbox().center()
            xs.append(centre.x)
            ys.append(centre.y)
    if not xs:
        return None
    return sorted(xs)[len(xs) // 2] * layout.dbu, sorted(ys)[len(ys) // 2] * layout.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("runs", nargs="+", help="sign-off out folders, each with report.json and drc/")
    args = parser.parse_args()

    width, height = args.die
    columns, rows = args.grid
    seen = set()
    empties = 0
    for run in args.runs:
        report = json.load(open(os.path.join(run, "report.json")))
        drc = report["checks"]["drc"]
        if drc["status"] != "pass":
            sys.exit(f"FAIL drc_windows: {run} drc is {drc['status']}")
        notes = [NOTE.search(note) for note in drc.get("notes", [])]
        notes = [note for note in notes if note]
        if len(notes) != 1 or int(notes[0].group(2)) != columns * rows:
            sys.exit(f"FAIL drc_windows: {run} gives no window count for a {columns} x {rows} grid")
        judged = int(notes[0].group(1))

        cells = set()
        empty = 0
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        for path in files:
            centre = window_centre(path)
            if centre is None:
                empty += 1
                continue
            x, y = centre
            cells.add((int(x / (width / columns)), int(y / (height / rows))))
        if len(cells) + empty != judged or len(files) != judged:
            sys.exit(f"FAIL drc_windows: {run} holds {len(files)} windows in {len(cells)} cells and {empty} without vias, notes say {judged}")
        new = len(cells - seen)
        seen |= cells
        empties = max(empties, empty)
        print(f"{run}: {judged} windows ({empty} without vias), {new} not judged before, {len(seen)} of {columns * rows} so far")

    print(f"PASS drc_windows: {len(seen)} of {columns * rows} distinct windows with vias judged in {len(args.runs)} runs"
          f" (windows without vias have no place and are left out: at most {empties} in one run)")


if __name__ == "__main__":
    main()
