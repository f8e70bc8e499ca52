#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

LIMIT_PCT = 3.0
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")


class CannotRun(Exception):
    pass


def drops(path):
    """{rail: (percent, millivolts, worst instance)} from the ir check of a sign-off report."""
    try:
        report = json.load(open(path))
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path} has no ir check: {error!r}")
    found = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        parsed = re.match(r"([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at (\S+) ", item.get("text", ""))
        if not parsed:
            raise CannotRun(f"{path}: drop of {rail} not measured: {item.get('text')!r}")
        found[rail] = (float(parsed.group(1)), float(parsed.group(2)), parsed.group(3))
    if not found:
        raise CannotRun(f"{path} gives no drop for any rail")
    return found


def drops_at_banks(folder, rail, worst):
    """The top's own drop at each bank, in percent, scaled from its worst drop on the same rail."""
    path = os.path.join(folder, re.sub(r"[^\w.!-]", "_", rail) + ".voltage.csv")
    rows = {}
    try:
        for row in csv.DictReader(open(path)):
            rows.setdefault(row["Instance"].replace("\\", ""), []).append(float(row["Voltage"]))
    except (OSError, KeyError, ValueError) as error:
        raise CannotRun(f"cannot read the top's voltages of {rail} in {path}: {error!r}")
    percent, millivolts, instance = worst
    if instance not in rows or millivolts <= 0:
        raise CannotRun(f"{path} has no row for {instance}, the top's worst instance on {rail}")
    # a ground rail sits at 0 V, and a power rail's supply is its worst voltage plus its worst drop
    ground = abs(max(rows[instance]) * 1e3 - millivolts) < 0.1
    supply = 0.0 if ground else min(rows[instance]) + millivolts * 1e-3
    found = {}
    for bank in BANKS:
        if bank not in rows:
            raise CannotRun(f"{path} has no row for {bank}")
        found[bank] = percent * max(abs(volts - supply) for volts in rows[bank]) * 1e3 / millivolts
    return found


def main():
    parser = argparse.ArgumentParser(description="static IR drop across the top and its banks")
    parser.add_argument("--top", default="build/signoff/akola_hsp/report.json", help="the top's sign-off report")
    parser.add_argument("--bank", default="build/signoff/hsp_bank/report.json", help="the bank's sign-off report")
    parser.add_argument("--top-ir", help="the top's ir folder (default: beside its report)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest flat drop in percent of the supply")
    args = parser.parse_args()
    top_ir = args.top_ir or os.path.join(os.path.dirname(args.top), "ir")

    misses = 0
    try:
        top = drops(args.top)
        bank = drops(args.bank)
        if set(top) != set(bank):
            raise CannotRun(f"the levels name different rails: top {sorted(top)}, bank {sorted(bank)}")
        for rail in sorted(top):
            at_banks = drops_at_banks(top_ir, rail, top[rail])
            # the bank's own drop is measured from its pins, which sit at the top's voltage there
            flat = max([top[rail][0]] + [at_banks[name] + bank[rail][0] for name in BANKS])
            summed = top[rail][0] + bank[rail][0]
            where = ", ".join(f"{name} {at_banks[name]:.3f}" for name in BANKS)
            print(f"{rail}: top {top[rail][0]:.3f}% at {top[rail][2]}, bank {bank[rail][0]:.3f}% at {bank[rail][2]}, "
                  f"sum {summed:.3f}%")
            print(f"{rail}: top's drop at the banks {where} (%)")
            verdict = "ok  " if flat <= args.limit else "MISS"
            print(f"{verdict} {rail} flat drop {flat:.3f}% (at most {args.limit:g}%)")
            misses += flat > args.limit
    except CannotRun as error:
        print(f"flat_ir_drop: cannot run: {error}")
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
