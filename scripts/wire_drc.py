#!/usr/bin/env python3
"""Spacing and width of the routing layers over a level's whole GDS.

The sign-off command runs the flow's KLayout deck on a sample of 10 um windows of a large die
(52 of the bank's 256), and that deck's M2 and M3 spacing rules leave out every gap with a short
edge on one side: M3.S.1 (18 nm) drops a marker that touches an edge of 36 nm or less, and M3.S.2
to M3.S.4-5 drop a marker that touches an edge of the other class, so a gap between a wire's end
(18 nm) and another wire's side is in no rule. This check measures the rules below over every
shape of the die, whatever the lengths of the edges:

  M2.S.1, M3.S.1   any two edges closer than 18 nm (Euclidean); the kit's other M2 and M3
                   spacings are all larger, so every marker here breaks one of them
  M2.W.1, M3.W.1   width under 18 nm
  M4.W.1, M5.W.1   width across the wire under 24 nm
  M4.S.1           vertical spacing under 24 nm     M4.S.2  horizontal spacing under 40 nm
  M5.S.1           horizontal spacing under 24 nm   M5.S.2  vertical spacing under 40 nm
  V1.S.1 to V3.S.1 cuts closer than 18 nm (projection)
  V4.S.1-2-3       cuts closer than 33 nm (Euclidean)

Rule names and values are the kit's, as the flow's deck states them. Not measured: M1, the
cells' own layer; metal of the SRAM macros, which the GDS does not hold (the router's own check
covers wires against their pins); the kit's tip-to-tip and parallel-run rules (S.3 to S.5 of M4
and M5). Exit 0 with no marker, 1 with markers, 2 when the check cannot run.
"""
import argparse
import json
import sys

import klayout.db as db

LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "V1": 21, "V2": 25, "V3": 35, "V4": 45}
EUCLIDIAN, PROJECTION = db.Metrics.Euclidian, db.Metrics.Projection
HORIZONTAL, VERTICAL = 0, 90

# name, layer, kind, nm, metric, angle of the edges that face each other (None: any)
RULES = [
    ("M2.W.1", "M2", "width", 18, EUCLIDIAN, None, "Min. width of M2 : 18nm"),
    ("M2.S.1", "M2", "space", 18, EUCLIDIAN, None, "Min. spacing between two M2 edges, any lengths : 18nm"),
    ("M3.W.1", "M3", "width", 18, EUCLIDIAN, None, "Min. width of M3 : 18nm"),
    ("M3.S.1", "M3", "space", 18, EUCLIDIAN, None, "Min. spacing between two M3 edges, any lengths : 18nm"),
    ("M4.W.1", "M4", "width", 24, PROJECTION, HORIZONTAL, "Min. vertical width of M4 : 24nm"),
    ("M4.S.1", "M4", "space", 24, PROJECTION, HORIZONTAL, "Min. vertical spacing between M4 : 24nm"),
    ("M4.S.2", "M4", "space", 40, PROJECTION, VERTICAL, "Min. horizontal spacing between M4 : 40nm"),
    ("M5.W.1", "M5", "width", 24, PROJECTION, VERTICAL, "Min. horizontal width of M5 : 24nm"),
    ("M5.S.1", "M5", "space", 24, PROJECTION, VERTICAL, "Min. horizontal spacing between M5 : 24nm"),
    ("M5.S.2", "M5", "space", 40, PROJECTION, HORIZONTAL, "Min. vertical spacing between M5 : 40nm"),
    ("V1.S.1", "V1", "space", 18, PROJECTION, None, "Min. spacing between V1 : 18nm"),
    ("V2.S.1", "V2", "space", 18, PROJECTION, None, "Min. spacing between V2 : 18nm"),
    ("V3.S.1", "V3", "space", 18, PROJECTION, None, "Min. spacing between V3 : 18nm"),
    ("V4.S.1-2-3", "V4", "space", 33, EUCLIDIAN, None, "Min. spacing between V4 : 33nm"),
]


class CannotRun(Exception):
    pass


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if top_name:
        if not layout.has_cell(top_name):
            raise CannotRun(f"{path} has no cell {top_name}")
        top = layout.cell(top_name)
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            raise CannotRun(f"{path} has {len(tops)} top cells; name one with --top")
        top = layout.cell(tops[0])
    regions = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            raise CannotRun(f"{path} has no {name} ({number}/0) shapes")
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            raise CannotRun(f"{path} has no {name} ({number}/0) shapes under {top.name}")
        regions[name] = region
    return layout, top, regions


def measure(region, kind, nm, metric, angle, dbu):
    distance = round(nm / 1000 / dbu)
    if kind == "width":
        pairs = region.width_check(distance, False, metric)
    else:
        pairs = region.space_check(distance, False, metric)
    if angle is not None:
        pairs = pairs.with_angle(angle, False)
    return pairs


def places(pairs, dbu):
    """One place (the marker's centre, um) per merged marker."""
    found = db.Region()
    for pair in pairs.each():
        found.insert(pair.bbox().enlarged(1, 1))
    found.merge()
    return sorted((round(box.center().x * dbu, 3), round(box.center().y * dbu, 3)) for box in (poly.bbox() for poly in found.each()))


def main():
    parser = argparse.ArgumentParser(description="full-die spacing and width of the routing layers (M2 to M5, V1 to V4)")
    parser.add_argument("gds")
    parser.add_argument("--top", help="the level's cell (default: the only top cell)")
    parser.add_argument("--json", help="write the markers here")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        layout, top, regions = load(args.gds, args.top)
    except CannotRun as error:
        print(f"wire_drc: cannot run: {error}")
        return 2
    dbu = layout.dbu
    box = top.dbbox()
    print(f"wire_drc: {args.gds}, cell {top.name}, die {box.width():.3f} x {box.height():.3f} um, whole die")
    results, total = {}, 0
    for name, layer, kind, nm, metric, angle, text in RULES:
        region = regions[layer]
        region.threads = args.threads
        found = places(measure(region, kind, nm, metric, angle, dbu), dbu)
        results[name] = {"text": text, "markers": len(found), "places_um": found}
        total += len(found)
        shown = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in found[:6]) + (f" and {len(found) - 6} more" if len(found) > 6 else "")
        print(f"{'MISS' if found else 'ok  '} {name:11s} {len(found):5d}  {text}" + (f"  at {shown} um" if found else ""))
    print("wire_drc: not measured: M1 (the cells' own layer), metal of the SRAM macros (not in the GDS), "
          "tip-to-tip and parallel-run rules of M4 and M5")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"gds": args.gds, "cell": top.name, "rules": results, "markers": total}, handle, indent=1)
    print(f"wire_drc: {'MISS' if total else 'pass'}, {total} markers in {sum(1 for r in results.values() if r['markers'])} rules")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
