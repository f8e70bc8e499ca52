#!/usr/bin/env python3
"""Tally the windows of the die that sign-off DRC runs drew, and the markers they found.

The sign-off command runs the kit's deck on a sample of a large die's 10 um windows (a fifth of
them, at least 36), and `--seed N` draws another sample. This script reads the drc/ folders of
one or more such runs (each `signoff run ... --only drc --seed N --out DIR`), places each window
that a run clipped (DIR/drc/windowK.gds) on the die's window grid, and prints which windows the
runs drew together, which they did not, and each rule's markers from all the runs' violations
lists, counted once per place, with the runs whose report fails each rule. It judges nothing: the verdict on each run is the sign-off
command's. It exits 2 on a folder without windows, a window that it cannot place, or an
unreadable violations list or report.

    $PYTHON_EXE scripts/drc_windows.py DIR [DIR ...] [--json FILE]

A window is placed by its M5 wires (upright, clipped at the window's west and east edges) and its
M4 wires (level, clipped at its south and north edges): its centre is the middle of the M5 extent
in x and of the M4 extent in y.
"""
import argparse
import glob
import json
import math
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    print("drc_windows: the klayout module is missing (run with $PYTHON_EXE)", file=sys.stderr)
    sys.exit(2)

WINDOW_UM = 10.0
BOUNDARY = (235, 0)
M4 = (40, 0)
M5 = (50, 0)


def fail(msg):
    print(f"drc_windows: {msg}", file=sys.stderr)
    sys.exit(2)


def layer_box(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return None
    region = kdb.Region(cell.begin_shapes_rec(index))
    if region.is_empty():
        return None
    return region.bbox().to_dtype(layout.dbu)


def place(path):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.top_cell()
    die = layer_box(layout, cell, BOUNDARY)
    m4 = layer_box(layout, cell, M4)
    m5 = layer_box(layout, cell, M5)
    if die is None or m4 is None or m5 is None:
        fail(f"{path}: no die boundary, M4 or M5 shape to place the window by")
    nx = math.ceil(die.width() / WINDOW_UM - 1e-9)
    ny = math.ceil(die.height() / WINDOW_UM - 1e-9)
    pitch_x = die.width() / nx
    pitch_y = die.height() / ny
    cx = (m5.left + m5.right) / 2 - die.left
    cy = (m4.bottom + m4.top) / 2 - die.bottom
    col, row = int(cx // pitch_x), int(cy // pitch_y)
    # the window's middle must lie well inside its grid cell, or the placing is not sure
    fx, fy = cx / pitch_x - col, cy / pitch_y - row
    if not (0.2 < fx < 0.8 and 0.2 < fy < 0.8) or not (0 <= col < nx and 0 <= row < ny):
        fail(f"{path}: window centre ({cx:.2f}, {cy:.2f}) um is not clearly inside one grid cell")
    return (nx, ny, round(pitch_x, 3), round(pitch_y, 3)), (col, row)


MARKER = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")


def markers(path):
    found = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = MARKER.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            rule = match.group(1)
            box = tuple(round(float(v), 3) for v in match.groups()[1:])
            found.add((rule, box))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="--out folders of sign-off DRC runs")
    parser.add_argument("--json", help="write the tally here too")
    args = parser.parse_args()

    grid = None
    drawn = {}
    all_markers = set()
    failed = {}
    for run in args.runs:
        files = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not files:
            fail(f"{run}: no drc/window*.gds")
        violations = os.path.join(run, "drc", "violations.txt")
        if not os.path.isfile(violations):
            fail(f"{run}: no drc/violations.txt")
        all_markers |= markers(violations)
        report = os.path.join(run, "report.json")
        try:
            with open(report) as handle:
                drc = json.load(handle)["checks"]["drc"]
        except (OSError, KeyError, ValueError) as error:
            fail(f"{report}: no drc check to read ({error})")
        for item in drc.get("items", []):
            if item.get("name", "").startswith("rule/") and item.get("status") == "fail":
                failed.setdefault(item["name"][5:], []).append(run)
        for path in files:
            this_grid, cell = place(path)
            if grid is None:
                grid = this_grid
            elif grid != this_grid:
                fail(f"{path}: window grid {this_grid} differs from {grid}")
            drawn.setdefault(cell, set()).add(run)

    nx, ny = grid[0], grid[1]
    missing = [(c, r) for r in range(ny) for c in range(nx) if (c, r) not in drawn]
    rules = {}
    for rule, _ in all_markers:
        rules[rule] = rules.get(rule, 0) + 1

    print(f"die grid: {nx} x {ny} windows of {grid[2]} x {grid[3]} um; runs read: {len(args.runs)}")
    for run in args.runs:
        count = sum(1 for runs in drawn.values() if run in runs)
        print(f"  {run}: {count} distinct windows")
    print(f"windows drawn by at least one run: {len(drawn)} of {nx * ny}; not drawn: {len(missing)}")
    print(f"markers over all runs, each place once: {len(all_markers)}; by rule, with the runs whose")
    print("report fails the rule (the rules that stock blocks break are not failed there):")
    for rule in sorted(rules):
        runs = failed.get(rule, [])
        note = f"failed in {len(runs)} of {len(args.runs)} runs" if runs else "not failed by any run"
        print(f"  {rule}: {rules[rule]} ({note})")
    for rule in sorted(set(failed) - set(rules)):
        print(f"  {rule}: failed in {len(failed[rule])} runs, with no marker in a violations list")
    # the map: '#' drawn, '.' not drawn; north at the top
    print("map (north up, '#' drawn, '.' not):")
    for row in reversed(range(ny)):
        print("  " + "".join("#" if (c, row) in drawn else "." for c in range(nx)))

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"grid": grid, "runs": args.runs, "drawn": len(drawn), "windows": nx * ny,
                       "missing": missing, "rules": rules, "markers": len(all_markers),
                       "failed": {rule: len(runs) for rule, runs in failed.items()}}, handle,
                      indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
