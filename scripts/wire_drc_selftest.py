#!/usr/bin/env python3
"""Inputs that scripts/wire_drc.py must refuse, and one that it must pass.

Writes small GDS files into OUT and runs the check on each:
  clean        legal wires and cuts on M2 to M5 and V1 to V4            exit 0
  m3_pad_gap   an M3 pad 90 x 34 nm with a wire 3 nm from its 34 nm end   exit 1, M3.S.1
               (the gap at a supply pad's short edge, beside a strap)
  m5_tips      two M5 wires end to end 30 nm apart                        exit 1, M5.S.2
  v4_cuts      two V4 cuts 20 nm apart                                    exit 1, V4.S.1-2-3
  no_m4        the clean sample without M4                                exit 2
  not_gds      a text file                                                exit 2
Exit 0 when every sample gives its result, 1 otherwise.
"""
import argparse
import json
import os
import subprocess
import sys

import klayout.db as db

LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "V1": 21, "V2": 25, "V3": 35, "V4": 45}


def clean_shapes():
    """Legal shapes, in nm: wires at twice their spacing, cuts far apart."""
    return {
        "M2": [(0, 0, 2000, 18), (0, 72, 2000, 90)],
        "M3": [(0, 200, 18, 2000), (72, 200, 90, 2000)],
        "M4": [(0, 3000, 2000, 3024), (0, 3096, 2000, 3120)],
        "M5": [(3000, 0, 3024, 2000), (3096, 0, 3120, 2000)],
        "V1": [(0, 0, 18, 18), (500, 0, 518, 18)],
        "V2": [(0, 1000, 18, 1018), (500, 1000, 518, 1018)],
        "V3": [(0, 3000, 18, 3018), (500, 3000, 518, 3018)],
        "V4": [(3000, 3000, 3024, 3024), (3500, 3000, 3524, 3024)],
    }


def write(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sample")
    for name, boxes in shapes.items():
        index = layout.layer(LAYERS[name], 0)
        for box in boxes:
            top.shapes(index).insert(db.Box(*box))
    layout.write(path)


def samples(out):
    clean = clean_shapes()
    pad = dict(clean, M3=clean["M3"] + [(5000, 5000, 5090, 5034), (5093, 4000, 5111, 6000)])
    tips = dict(clean, M5=clean["M5"] + [(6000, 0, 6024, 1000), (6000, 1030, 6024, 2000)])
    cuts = dict(clean, V4=clean["V4"] + [(7000, 7000, 7024, 7024), (7044, 7000, 7068, 7024)])
    no_m4 = {name: boxes for name, boxes in clean.items() if name != "M4"}
    made = {}
    for name, shapes, code, rules in (("clean", clean, 0, {}), ("m3_pad_gap", pad, 1, {"M3.S.1": 1}),
                                      ("m5_tips", tips, 1, {"M5.S.2": 1}), ("v4_cuts", cuts, 1, {"V4.S.1-2-3": 1}),
                                      ("no_m4", no_m4, 2, None)):
        path = os.path.join(out, name + ".gds")
        write(path, shapes)
        made[name] = (path, code, rules)
    text = os.path.join(out, "not_gds.gds")
    with open(text, "w") as handle:
        handle.write("not a GDS file\n")
    made["not_gds"] = (text, 2, None)
    return made


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "wire_drc.py")
    failed = 0
    for name, (path, code, rules) in samples(args.out).items():
        report = os.path.join(args.out, name + ".json")
        if os.path.exists(report):
            os.remove(report)
        run = subprocess.run([sys.executable, check, path, "--json", report], capture_output=True, text=True, timeout=300)
        got = {}
        if rules is not None and os.path.exists(report):
            got = {rule: value["markers"] for rule, value in json.load(open(report))["rules"].items() if value["markers"]}
        good = run.returncode == code and (rules is None or got == rules)
        failed += not good
        print(f"{'ok  ' if good else 'FAIL'} {name:11s} exit {run.returncode} (expected {code})" +
              (f", markers {got} (expected {rules})" if rules is not None else ""))
        if not good:
            print(run.stdout[-2000:] + run.stderr[-2000:])
    print(f"wire_drc_selftest: {'pass' if not failed else f'{failed} samples wrong'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
