#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

BANKS = 4
LIMITS = "signoff/akola_hsp.limits.toml"

# the bench's clock gate is a kit cell, whose kit model Verilator cannot read
CLOCK_GATE_MODEL = """module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"bank_latency: ERROR {message}")
    sys.exit(2)


def bounds():
    with open(LIMITS, "rb") as handle:
        goals = {goal["figure"]: goal for goal in tomllib.load(handle).get("goal", [])}
    try:
        return goals["bench_snoop_latency_cycles"]["max"], goals["bench_release_latency_cycles"]["max"]
    except KeyError:
        fail(f"no latency goals in {LIMITS}")


def run_bench(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    with open("designs/akola_hsp.json") as handle:
        design = json.load(handle)
    model = os.path.join(out_dir, "clock_gate_model.v")
    with open(model, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    period = design["clocks"][0]["period_ns"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "2", "--top-module", design["bench"]["top"], "--Mdir", os.path.join(out_dir, "obj"), "-o", "bench",
               model, *design["files"], *design["bench"]["files"], "tb/macros/fakeregfile_128x64.v",
               "tb/macros/fakeram_256x128.v", "tb/macros/fakeram7_64x256.v"]
    built = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out_dir, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + built.stdout + built.stderr)
    if built.returncode != 0:
        fail(f"verilator failed, see {out_dir}/build.log")
    log = os.path.join(out_dir, "latency.log")
    try:
        ran = subprocess.run([os.path.join(out_dir, "obj", "bench"), "+test=latency", f"+period_ns={period}"],
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("the latency run timed out after 600 s")
    with open(log, "w") as handle:
        handle.write(ran.stdout + ran.stderr)
    return log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", help="log of a latency run, instead of running the bench")
    parser.add_argument("--out", default="build/checks/bank_latency")
    args = parser.parse_args()

    snoop_bound, release_bound = bounds()
    log = args.log or run_bench(args.out)
    if not os.path.isfile(log):
        fail(f"no log {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()

    banks = {}
    pattern = re.compile(r"bank (\d+): snoop latency (\d+) to (\d+) cycles, release latency (\d+) to (\d+) cycles$")
    for line in lines:
        match = pattern.match(line.strip())
        if match:
            bank, *figures = (int(value) for value in match.groups())
            if bank in banks:
                fail(f"bank {bank} reported twice in {log}")
            banks[bank] = figures
    if sorted(banks) != list(range(BANKS)):
        fail(f"{log} reports banks {sorted(banks)}, not 0 to {BANKS - 1}")
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        fail(f"the latency run did not pass, see {log}")

    misses = []
    print("bank  snoop  release")
    for bank in range(BANKS):
        snoop_min, snoop_max, release_min, release_max = banks[bank]
        snoop = str(snoop_max) if snoop_min == snoop_max else f"{snoop_min}-{snoop_max}"
        release = str(release_max) if release_min == release_max else f"{release_min}-{release_max}"
        print(f"{bank:>4}  {snoop:>5}  {release:>7}")
        if snoop_max > snoop_bound:
            misses.append(f"bank {bank} snoop latency {snoop_max} cycles, bound {snoop_bound}")
        if release_max > release_bound:
            misses.append(f"bank {bank} release latency {release_max} cycles, bound {release_bound}")
    if len({tuple(banks[bank][0:2]) for bank in banks}) != 1 or any(banks[bank][0] != banks[bank][1] for bank in banks):
        misses.append("snoop latency differs between banks or samples")
    if len({tuple(banks[bank][2:4]) for bank in banks}) != 1 or any(banks[bank][2] != banks[bank][3] for bank in banks):
        misses.append("release latency differs between banks or samples")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        sys.exit(1)
    print(f"bank_latency: PASS, every bank {banks[0][1]} snoop and {banks[0][3]} release cycles "
          f"(bounds {snoop_bound} and {release_bound}), from {log}")


if __name__ == "__main__":
    main()
