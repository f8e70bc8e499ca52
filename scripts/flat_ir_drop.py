#!/usr/bin/env python3
"""Static IR drop across the top and its banks, with each macro's current over its supply vias.

The sign-off IR run of the top hangs a hardened bank's whole current on one node at the bank's
centre (run T22: the worst drop, 6.22 % on VDD, was that node of u_bank2), so its figure for the
top cannot be added to the bank's own. This check solves the top's grid again with each bank's
current drawn through the top's vias on the bank's supply pins, apportioned by the bank's own
power map, and each register file's current shared among the vias on its pins
(scripts/flat_ir.tcl, in openroad), then adds the bank's own drop, which its sign-off run measures
from those pins. For each rail the worst drop of the top's own grid, at its cells and at the
banks' vias, must be within the top's share (ir_drop_pct of signoff/akola_hsp.limits.toml), and
the flat drop, the worst drop at a
bank's vias plus the bank's own worst drop, within 3 %.

The net is fed as the top's sign-off configuration feeds it: at the bump points of its sources
table (--sources), else over its M9 pin shapes. Inputs are the two levels' sign-off run folders: the top's layout/final.odb and
power/instances.tsv, the bank's layout/final.def, power/instances.tsv and report.json. With
--reports, the solver's reports of an earlier run are judged instead.

Exit 0 when every rail is within both limits, 1 on a miss, 2 when the check cannot run.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

LIMIT_PCT = 3.0
TOP_LIMITS = "signoff/akola_hsp.limits.toml"
RAILS = ("VDD", "VSS")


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


def macro_mw(limits):
    """power.macro_mw of a configuration file, as MASTER=MW arguments."""
    found = []
    try:
        for line in open(limits):
            entry = re.match(r"\s*macro_mw\.(\w+)\s*=\s*([-+0-9.eE]+)", line)
            if entry:
                found.append(f"{entry.group(1)}={entry.group(2)}")
    except OSError as error:
        raise CannotRun(f"cannot read {limits}: {error!r}")
    return found


def top_limit(path):
    """The top's share of the static drop, ir_drop_pct of its limits, in percent."""
    try:
        with open(path, "rb") as handle:
            value = tomllib.load(handle)["limits"]["ir_drop_pct"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise CannotRun(f"no limits.ir_drop_pct in {path}: {error!r}")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CannotRun(f"limits.ir_drop_pct of {path} is not a number: {value!r}")
    return float(value)


def judge(report, rail, top_limit_pct, flat_limit_pct):
    """Print the solver's report of one rail with its two verdicts; True on a miss."""
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        raise CannotRun(f"no report for {rail}: {error!r}")
    top = [found for found in (re.match(r"top cells\s+([0-9.]+) %", line) for line in lines) if found]
    flat = [found for found in (re.match(r"bank vias\s+([0-9.]+) %.*: ([0-9.]+) %$", line) for line in lines) if found]
    if len(top) != 1 or len(flat) != 1:
        raise CannotRun(f"{report} gives no single top cells and bank vias figure")
    cells_pct = float(top[0].group(1))
    vias_pct = float(flat[0].group(1))
    flat_pct = float(flat[0].group(2))
    for line in lines:
        print(f"{rail}: {line}")

    # the top's grid ends at the banks' vias, so its share holds there as at its own cells
    top_pct = max(cells_pct, vias_pct)
    top_miss = top_pct > top_limit_pct
    flat_miss = flat_pct > flat_limit_pct
    print(f"{rail}: top grid {top_pct:.3f} % (cells {cells_pct:.3f} %, bank vias {vias_pct:.3f} %) against the top's {top_limit_pct:.2f} %: {'MISS' if top_miss else 'PASS'}")
    print(f"{rail}: flat at the banks {flat_pct:.3f} % against {flat_limit_pct:.2f} %: {'MISS' if flat_miss else 'PASS'}")
    return top_miss or flat_miss


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="build/signoff/akola_hsp", help="the top's sign-off run folder")
    parser.add_argument("--bank", default="build/signoff/hsp_bank", help="the bank's sign-off run folder")
    parser.add_argument("--out", default="build/reports/flat_ir", help="folder for the map, logs and reports")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest flat drop in percent of the supply")
    parser.add_argument("--sources", default="", help="the sign-off configuration's sources table: feed at its bump points")
    parser.add_argument("--cpus", default="", help="CPU list for taskset")
    parser.add_argument("--reports", default="", help="folder of an earlier run's flat_ir_RAIL.txt, judged instead of solving")
    args = parser.parse_args()

    misses = 0
    try:
        top_limit_pct = top_limit(TOP_LIMITS)
        if args.reports:
            for rail in RAILS:
                misses += judge(os.path.join(args.reports, f"flat_ir_{rail}.txt"), rail, top_limit_pct, args.limit)
            return 1 if misses else 0
        os.makedirs(args.out, exist_ok=True)
        bank = drops(os.path.join(args.bank, "report.json"))
        missing = [rail for rail in RAILS if rail not in bank]
        if missing:
            raise CannotRun(f"the bank's run measured no drop on {', '.join(missing)}")
        power_map = os.path.join(args.out, "bank_power_map.tsv")
        kit_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        command = [sys.executable, "scripts/bank_power_map.py",
                   "--def", os.path.join(args.bank, "layout/final.def"),
                   "--power", os.path.join(args.bank, "power/instances.tsv"),
                   "--out", power_map]
        for lef in ("fakeram_256x128.lef", "fakeram7_64x256.lef"):
            command += ["--lef", os.path.join(kit_lef, lef)]
        for entry in macro_mw("signoff/hsp_bank.limits.toml"):
            command += ["--macro-mw", entry]
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode:
            raise CannotRun(f"bank power map: {result.stdout.strip()} {result.stderr.strip()}")
        for rail in RAILS:
            report = os.path.join(args.out, f"flat_ir_{rail}.txt")
            if os.path.exists(report):
                os.remove(report)
            environment = dict(os.environ, ODB=os.path.join(args.top, "layout/final.odb"), NET=rail,
                               POWER=os.path.join(args.top, "power/instances.tsv"), BANK_MAP=power_map,
                               BANK_DROP_PCT=f"{bank[rail][0]}", REPORT=report,
                               SOURCES=args.sources)
            command = ["openroad", "-no_init", "-no_splash", "-exit", "scripts/flat_ir.tcl"]
            if args.cpus:
                command = ["taskset", "-c", args.cpus] + command
            # the sink cells are made in one session and the grid solved in a second
            for step in ("build", "solve"):
                environment["STEP"] = step
                with open(os.path.join(args.out, f"flat_ir_{rail}_{step}.log"), "w") as log:
                    code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
                if step == "build" and code != 0:
                    raise CannotRun(f"scripts/flat_ir.tcl on {rail} ({step}) ended with {code}; see {log.name}")
            if code != 0 or not os.path.exists(report):
                raise CannotRun(f"scripts/flat_ir.tcl on {rail} ended with {code}; see {log.name}")
            misses += judge(report, rail, top_limit_pct, args.limit)
    except CannotRun as error:
        print(f"flat_ir_drop: cannot run: {error}")
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
