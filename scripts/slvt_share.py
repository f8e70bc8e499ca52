#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

LIMIT_PCT = 28.0
FLAVOURS = ("R", "L", "SL")
# physical cells carry no logic, so they count neither way
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_netlist(path):
    text = open(path).read()
    if not re.search(r"^\s*module\s", text, re.M):
        raise ValueError(f"{path} holds no Verilog module")
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.M)


def masters_from_database(path):
    script = f"read_db {{{path}}}\n" \
             "foreach inst [[ord::get_db_block] getInsts] { puts \"MASTER [[$inst getMaster] getName]\" }\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                             capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(handle.name)
    if run.returncode != 0 or "[ERROR" in run.stdout:
        raise ValueError(f"openroad could not read {path}: {(run.stdout + run.stderr).strip()[-400:]}")
    return re.findall(r"^MASTER (\S+)$", run.stdout, re.M)


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells in one level's netlist or database")
    parser.add_argument("design", help="a Verilog netlist (.v) or an OpenROAD database (.odb)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest share in percent")
    args = parser.parse_args()

    try:
        if args.design.endswith(".odb"):
            masters = masters_from_database(args.design)
        elif args.design.endswith(".v"):
            masters = masters_from_netlist(args.design)
        else:
            raise ValueError(f"{args.design} is neither .v nor .odb")
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"slvt_share: cannot run: {error}")
        return 2

    counts = Counter()
    others = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        found = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", master)
        if found:
            counts[found.group(1)] += 1
        elif "_ASAP7_75t_" in master:
            others[master] += 1
    if others:
        print(f"slvt_share: cannot run: cells of no known threshold: {', '.join(sorted(others)[:5])}")
        return 2
    total = sum(counts.values())
    if not total:
        print(f"slvt_share: cannot run: no standard cell in {args.design}")
        return 2

    for flavour in FLAVOURS:
        print(f"{flavour:<2} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    verdict = "ok  " if share <= args.limit else "MISS"
    print(f"{verdict} SLVT share {share:.1f}% of {total} standard cells (at most {args.limit:g}%) in {args.design}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
