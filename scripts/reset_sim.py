#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

SPECIFICATION = {"akola_hsp": "doc/interface.rst", "hsp_bank": "doc/bank.rst"}
RESET_CYCLES = 8
POWER_UP_CYCLES = 4
CHECK_CYCLES = 300
PERIOD_NS = 0.889


def fail(message):
    print(f"reset_sim: ERROR {message}")
    sys.exit(2)


def port_table(path):
    ports = {}
    row = re.compile(r"^((?:``\w+(?:\[\d+:0\])?``,?\s*)+)\s+(in|out)\s+(\d+\s+)?")
    name = re.compile(r"``(\w+)(?:\[(\d+):0\])?``")
    with open(path) as handle:
        for line in handle:
            match = row.match(line)
            if not match:
                continue
            for port, msb in name.findall(match.group(1)):
                width = int(match.group(3)) if match.group(3) else int(msb or 0) + 1
                ports[port] = (match.group(2), width)
    if "clk" not in ports or "rst_n" not in ports:
        fail(f"no port table with clk and rst_n in {path}")
    return ports


def control_outputs(ports):
    # fields of a channel whose valid is an output are qualified by that valid, so only the valid counts
    outputs = {port for port, (direction, width) in ports.items() if direction == "out" and width == 1}
    selected = []
    for port in sorted(outputs):
        channel = port.rsplit("_", 1)[0]
        if f"{channel}_valid" in outputs and port != f"{channel}_valid":
            continue
        selected.append(port)
    return selected


def control_input(port):
    return port.endswith(("_valid", "_credit", "_ready")) or port == "scan_en"


def bench(level, ports, controls):
    lines = ["`timescale 1ns/1ps", "module reset_sim_tb;"]
    for port, (direction, width) in ports.items():
        kind = "reg" if direction == "in" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {port};")
    connections = ",\n".join(f"    .{port}({port})" for port in ports)
    lines += [f"  {level} dut (\n{connections}\n  );", "", "  integer cycle;", "  integer misses;",
              f"  always #{PERIOD_NS / 2:.4f} clk = ~clk;", "", "  initial begin", "    clk = 1'b0;", "    misses = 0;"]

    # power-up with every input unknown
    for port, (direction, _) in ports.items():
        if direction == "in" and port != "clk":
            lines.append(f"    {port} = 'x;")
    lines.append(f"    repeat ({POWER_UP_CYCLES}) @(negedge clk);")
    unknown = "0 + " + " + ".join(f"$isunknown({port})" for port in controls)
    lines.append(f"    $display(\"before reset %0d of {len(controls)} control outputs unknown\", {unknown});")

    # reset of minimum length, control inputs idle, data inputs unknown
    lines.append("    rst_n = 1'b0;")
    for port, (direction, _) in ports.items():
        if direction == "in" and control_input(port):
            lines.append(f"    {port} = '0;")
    lines.append(f"    repeat ({RESET_CYCLES}) @(negedge clk);")

    # from the last reset edge on
    lines.append("    rst_n = 1'b1;")
    lines.append(f"    for (cycle = 0; cycle <= {CHECK_CYCLES}; cycle = cycle + 1) begin")
    for port in controls:
        lines.append(f"      if ($isunknown({port})) begin")
        lines.append(f"        if (misses < 40) $display(\"MISS {port} is %b %0d cycles after reset\", {port}, cycle);")
        lines.append("        misses = misses + 1;")
        lines.append("      end")
    lines += ["      @(negedge clk);", "    end",
              "    if (misses == 0) $display(\"RESET SIM PASS\");",
              "    else $display(\"RESET SIM FAIL %0d unknown samples\", misses);",
              "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def kit_models():
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_*.v")))
    if len(models) < 5:
        fail(f"ASAP7 cell models not found in {stdcell}")
    return models + [os.path.join(stdcell, "empty.v")]


def rvt_copy(netlist, out_dir):
    # the kit models only RVT, and LVT and SLVT cells have the same function
    with open(netlist) as handle:
        text = handle.read()
    mapped = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", text)
    if mapped == text:
        return netlist
    copy = os.path.join(out_dir, "rvt_" + os.path.basename(netlist))
    with open(copy, "w") as handle:
        handle.write(mapped)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(SPECIFICATION))
    parser.add_argument("netlists", nargs="*")
    parser.add_argument("--out", default="build/checks/reset_sim")
    args = parser.parse_args()

    view = "netlist" if args.netlists else "rtl"
    out_dir = os.path.join(args.out, f"{args.level}_{view}")
    os.makedirs(out_dir, exist_ok=True)

    ports = port_table(SPECIFICATION[args.level])
    controls = control_outputs(ports)
    if not controls:
        fail("no control output found in the port table")
    print(f"reset_sim: {args.level} {view}, control outputs: {' '.join(controls)}")

    if args.netlists:
        for netlist in args.netlists:
            if not os.path.isfile(netlist):
                fail(f"no netlist {netlist}")
        sources = [rvt_copy(netlist, out_dir) for netlist in args.netlists]
    else:
        with open(f"designs/{args.level}.json") as handle:
            sources = json.load(handle)["files"]
    bench_file = os.path.join(out_dir, "reset_sim_tb.v")
    with open(bench_file, "w") as handle:
        handle.write(bench(args.level, ports, controls))

    image = os.path.join(out_dir, "reset_sim.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "reset_sim_tb", bench_file, *sources,
                       *sorted(glob.glob("tb/macros/*.v")), *kit_models()]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    with open(os.path.join(out_dir, "compile.log"), "w") as handle:
        handle.write(" ".join(compile_command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        fail(f"iverilog failed, see {out_dir}/compile.log")
    mismatches = [line for line in compiled.stderr.splitlines() if re.search(r"Port .* expects|Unable to bind|Unknown module", line)]
    if mismatches:
        print("\n".join(mismatches[:20]))
        fail("the port table and the design disagree")

    try:
        simulated = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("vvp timed out after 1800 s")
    with open(os.path.join(out_dir, "sim.log"), "w") as handle:
        handle.write(simulated.stdout + simulated.stderr)
    for line in simulated.stdout.splitlines():
        if line.startswith(("MISS", "RESET SIM", "before reset")):
            print(line)
    if simulated.returncode != 0 or "RESET SIM" not in simulated.stdout:
        fail(f"vvp did not finish, see {out_dir}/sim.log")
    if "RESET SIM PASS" not in simulated.stdout:
        sys.exit(1)
    print(f"reset_sim: {len(controls)} control outputs known from the end of a {RESET_CYCLES}-cycle reset through {CHECK_CYCLES} cycles after it")


if __name__ == "__main__":
    main()
