#!/usr/bin/env python3
# ==========================================================================
# drc_windows.py    Windows drawn by sign-off drc runs, and their union
# ==========================================================================
#
#   $PYTHON_EXE scripts/drc_windows.py RUN_FOLDER...
#
# Each RUN_FOLDER is a sign-off output folder (--out) whose drc/ holds the
# window*.gds files that the run checked. A window file holds every shape
# near its window whole, so the window is found from where its small shapes
# lie (window_index). The script prints each run's windows and markers and
# the distinct windows of all runs, against the count of the die's windows
# that each run's drc note gives. It fails on a folder without windows, on
# an unreadable window or report, on two windows of one run found in one
# square, and on any marker.
#
# It reports what the runs drew; it judges nothing that sign-off judges.

import collections
import glob
import itertools
import math
import json
import os
import re
import sys

import klayout.db as db

OUTLINE_LAYERS = {(235, 0)}
WINDOW_UM = 10.0


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def window_index(path):
    """The window's column and row on the die's grid, and the grid.

    Sign-off cuts the die into as many 10 um columns and rows as fit,
    rounded up and spread evenly over the outline, and writes every shape
    near a window whole, with the nearest tap cell. The window is therefore
    the grid square that holds the centres of most of the small shapes
    (under 2 um each way): straps and rails that cross it do not count, and
    the few shapes of a tap outside it are outvoted.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    regions = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        if (info.layer, info.datatype) in OUTLINE_LAYERS:
            die = region.bbox()
        else:
            regions.append(region)
    if die is None or not regions:
        raise SystemExit("drc_windows: no outline or no shapes in %s" % path)
    columns = math.ceil(round(die.width() * layout.dbu, 3) / WINDOW_UM)
    rows = math.ceil(round(die.height() * layout.dbu, 3) / WINDOW_UM)
    width, height = die.width() / columns, die.height() / rows
    small = 2.0 / layout.dbu
    votes = collections.Counter()
    for region in regions:
        for polygon in region.each():
            box = polygon.bbox()
            if box.width() < small and box.height() < small:
                centre = box.center()
                votes[(min(columns - 1, int((centre.x - die.left) // width)),
                       min(rows - 1, int((centre.y - die.bottom) // height)))] += 1
    ranked = votes.most_common(2)
    if not ranked or (len(ranked) > 1 and ranked[0][1] == ranked[1][1]):
        raise SystemExit("drc_windows: %s names no single window (%s)" % (path, ranked))
    return ranked[0][0], (columns, rows)


def run_summary(folder):
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
    if not files:
        raise SystemExit("drc_windows: %s/drc holds no window files" % folder)
    report = os.path.join(folder, "report.json")
    with open(report) as handle:
        drc = json.load(handle)["checks"]["drc"]
    markers = drc["figures"]["drc_violations"]["value"]
    counts = {int(m.group(1)) for note in drc.get("notes", [])
              for m in [re.search(r"of the die's (\d+) windows", note)] if m}
    if len(counts) != 1:
        raise SystemExit("drc_windows: %s gives no single count of the die's windows" % report)
    return [window_index(path) for path in files], drc["status"], markers, counts.pop()


def main(argv):
    if len(argv) < 2:
        raise SystemExit("usage: drc_windows.py RUN_FOLDER...")
    die_windows = None
    grid = None
    seen = {}
    failed = False
    for folder in argv[1:]:
        windows, status, markers, count = run_summary(folder)
        if die_windows is None:
            die_windows = count
            grid = windows[0][1]
        elif count != die_windows:
            raise SystemExit("drc_windows: %s counts %d windows on the die, an earlier run %d"
                             % (folder, count, die_windows))
        centres = [index for index, _ in windows]
        grids = {shape for _, shape in windows}
        if grids != {grid} or grid[0] * grid[1] != die_windows:
            print("  the grid of %s columns and rows does not give the %d windows of the note"
                  % (sorted(grids), die_windows))
            failed = True
        new = [c for c in centres if c not in seen]
        for centre in centres:
            seen.setdefault(centre, folder)
        print("%s: %d windows, %d not drawn before, drc %s, %d markers"
              % (folder, len(centres), len(new), status, markers))
        if len(set(centres)) != len(centres):
            print("  two window files of this run map to one window")
            failed = True
        if status != "pass" or markers:
            failed = True
    print("distinct windows in all: %d of the die's %d (%.1f%%)"
          % (len(seen), die_windows, 100.0 * len(seen) / die_windows))
    if grid is not None:
        missing = [square for square in itertools.product(range(grid[0]), range(grid[1]))
                   if square not in seen]
        print("not drawn (column, row from the south-west): %s"
              % (" ".join("%d,%d" % square for square in missing) or "none"))
    if len(seen) > die_windows:
        print("more windows than the die has: the indices do not name windows")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main(sys.argv)
