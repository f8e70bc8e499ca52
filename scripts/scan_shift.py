#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

SHIFT_PERIOD_NS = 4.0
EXTRA_CYCLES = 256
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


class NetlistError(Exception):
    pass


def netlist_of(path, out_dir):
    # a database is copied first, since the flow may rewrite it while it is read
    if not path.endswith(".odb"):
        return path
    if not os.path.isfile(path):
        raise NetlistError(f"no database {path}")
    stem = os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" + os.path.basename(path)[:-4]
    copy = os.path.join(out_dir, stem + ".odb")
    netlist = os.path.join(out_dir, stem + ".v")
    shutil.copyfile(path, copy)
    script = os.path.join(out_dir, stem + "_write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {copy}\nwrite_verilog {netlist}\n")
    written = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if written.returncode != 0 or not os.path.isfile(netlist):
        raise NetlistError(f"openroad could not write {netlist}: {written.stdout[-500:]}{written.stderr[-500:]}")
    return netlist


def kit_models():
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_*.v")))
    if len(models) < 5:
        raise NetlistError(f"ASAP7 cell models not found in {stdcell}")
    return models + [os.path.join(stdcell, "empty.v")]


def cell_outputs(files):
    outputs = {}
    module = None
    for path in files:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                match = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if match and module:
                    outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def parse(path, text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: expected module, found {tokens[position]}")
        header = statement()
        module = Module(header[1].lstrip("\\"))
        module.ports = [token for token in header[2:] if token not in "(),"]
        modules[module.name] = module
        while tokens[position] != "endmodule":
            body = statement()
            keyword = body[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = 1
                names = body[1:]
                if names and names[0] == "[":
                    width = abs(int(names[1]) - int(names[3])) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        module.widths[name] = width
                        if keyword != "wire":
                            module.directions[name] = keyword
            elif keyword == "assign":
                equals = body.index("=")
                module.assigns.append((body[1:equals], body[equals + 1:]))
            else:
                module.instances.append(instance(body, path))
        position += 1
    return modules


def instance(body, path):
    cell, name = body[0], body[1]
    if body[2] == "#":
        raise NetlistError(f"{path}: parameters on instance {name} are not supported")
    pins = {}
    position = 3
    while position < len(body) - 1:
        if body[position] == ".":
            pin = body[position + 1]
            depth = 0
            start = position + 3
            position = start
            while depth > 0 or body[position] != ")":
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
            pins[pin] = body[start:position]
        position += 1
    return cell, name, pins


def bits(expression, module):
    # a connection or assign side as a list of bit names, msb first
    if not expression:
        return []
    if expression[0] == "{":
        result = []
        depth = 0
        part = []
        for token in expression[1:-1]:
            depth += {"{": 1, "}": -1}.get(token, 0)
            if token == "," and depth == 0:
                result += bits(part, module)
                part = []
            else:
                part.append(token)
        return result + bits(part, module)
    if re.match(r"\d+'", expression[0]):
        size, value = expression[0].split("'")
        digits = bin(int(value[1:], 16 if value[0] in "hH" else 2 if value[0] in "bB" else 10))[2:]
        return ["1'b" + digit for digit in digits.zfill(int(size))[-int(size):]]
    name = expression[0]
    if len(expression) == 1:
        width = module.widths.get(name, 1)
        if width == 1 and name.startswith("\\"):
            return [name]
        return [f"{name}[{index}]" for index in range(width - 1, -1, -1)] if width > 1 else [name]
    if expression[1] == "[" and expression[3] == "]":
        return [f"{name}[{expression[2]}]"]
    if expression[1] == "[" and expression[3] == ":":
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise NetlistError(f"{module.name}: cannot read connection {' '.join(expression)}")


class Connectivity:
    def __init__(self, module, outputs, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            left_bits, right_bits = bits(left, module), bits(right, module)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            for a, b in zip(left_bits, right_bits):
                self.union(a, b)
        self.drivers = {}
        self.loads = {}
        for cell, name, pins in module.instances:
            if cell in modules:
                driving = {port for port, direction in modules[cell].directions.items() if direction == "output"}
            elif cell in outputs:
                driving = outputs[cell]
            else:
                raise NetlistError(f"{module.name}: no model for cell {cell} of {name}")
            for pin, expression in pins.items():
                connected = bits(expression, module)
                for index, net in enumerate(connected):
                    pin_bit = pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - index}]"
                    table = self.drivers if pin in driving else self.loads
                    table.setdefault(self.find(net), []).append((cell, name, pin_bit))
        for net in list(self.parent):
            if net.startswith("1'b"):
                self.drivers.setdefault(self.find(net), []).append(("constant", net, ""))

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, a, b):
        self.parent[self.find(a)] = self.find(b)


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.connectivity = {}
        self.chains = {}

    def view(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.outputs, self.modules)
        return self.connectivity[name]

    def chain(self, module_name, index, misses):
        # length, inversions and flops of the chain from scan_in[index] to scan_out[index]
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        view = self.view(module_name)
        target = view.find(f"scan_out[{index}]")
        target_drivers = view.drivers.get(target, [])
        if len(target_drivers) != 1:
            misses.append(f"{module_name} scan_out[{index}] has {len(target_drivers)} drivers: "
                          + ", ".join(f"{cell} {name}" for cell, name, _ in target_drivers))
        net = view.find(f"scan_in[{index}]")
        length = 0
        inversions = 0
        flops = []
        visited = set()
        while net != target:
            steps = self.next_steps(view, net, 0, set())
            if len(steps) != 1:
                raise NetlistError(f"{module_name} chain {index}: after {length} flops net {net} leads to "
                                   f"{len(steps)} scan inputs: {[step[1] for step in steps][:4]}")
            kind, name, net, inverted, cell, pin = steps[0]
            inversions += inverted
            if kind == "port" and net != target:
                misses.append(f"{module_name} chain {index} leaves at another scan_out port")
                break
            if kind == "flop":
                if name in visited:
                    raise NetlistError(f"{module_name} chain {index} runs into a loop at {name}")
                length += 1
                inversions += 1
                flops.append(name)
                visited.add(name)
            elif kind == "block":
                sub_length, sub_inversions, sub_flops = self.chain(cell, pin, misses)
                length += sub_length
                inversions += sub_inversions
                flops += [f"{name}/{flop}" for flop in sub_flops]
        self.chains[key] = (length, inversions, flops)
        return self.chains[key]

    def next_steps(self, view, net, inverted, seen):
        # scan inputs reached from net through buffers and inverters
        steps = []
        if net in seen:
            return steps
        seen.add(net)
        for cell, name, pin in view.loads.get(net, []):
            if cell in self.modules:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    index = int(match.group(1))
                    block = self.instance_pins(view, name)
                    steps.append(("block", name, view.find(block[f"scan_out[{index}]"]), inverted, cell, index))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                steps.append(("flop", name, view.find(self.instance_pins(view, name)["QN"]), inverted, cell, pin))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = view.find(self.instance_pins(view, name)["Y"])
                flip = 1 if INVERTER.match(cell) else 0
                if self.is_port_out(view, output):
                    steps.append(("port", name, output, inverted + flip, cell, pin))
                else:
                    steps += self.next_steps(view, output, inverted + flip, seen)
        return steps

    def is_port_out(self, view, net):
        return any(net == view.find(f"scan_out[{index}]") for index in range(view.module.widths.get("scan_out", 0)))

    def instance_pins(self, view, name):
        if not hasattr(view, "pins"):
            view.pins = {}
            for cell, instance_name, pins in view.module.instances:
                expanded = {}
                for pin, expression in pins.items():
                    connected = bits(expression, view.module)
                    for index, net in enumerate(connected):
                        expanded[pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - index}]"] = net
                view.pins[instance_name] = expanded
        return view.pins[name]


def chain_models(modules, blocks, tracer):
    # each chain of a block as a shift register of its traced length and inversion, other outputs low
    text = []
    for name in sorted(blocks):
        module = modules[name]
        ports = ", ".join(module.ports)
        text.append(f"module {name} ({ports});")
        for port in module.ports:
            width = module.widths[port]
            text.append(f"  {module.directions[port]} [{width - 1}:0] {port};")
        for port in module.ports:
            if module.directions[port] == "output" and port != "scan_out":
                text.append(f"  assign {port} = '0;")
        for index in range(module.widths["scan_out"]):
            length, inversions, _ = tracer.chains[(name, index)]
            text.append(f"  reg [{length - 1}:0] chain_{index};")
            text.append(f"  always @(posedge clk) if (scan_en) chain_{index} <= {{chain_{index}[{length - 2}:0], scan_in[{index}]}};")
            text.append(f"  assign scan_out[{index}] = chain_{index}[{length - 1}] ^ 1'b{inversions % 2};")
        text.append("endmodule")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--block-models", action="store_true",
                        help="shift through lower blocks as chain models built from their traced netlists")
    args = parser.parse_args()

    try:
        models = kit_models() + sorted(glob.glob("tb/macros/*.v"))
        outputs = cell_outputs(models)
        os.makedirs(args.out, exist_ok=True)
        modules = {}
        sources = []
        for netlist in (netlist_of(path, args.out) for path in args.netlists):
            if not os.path.isfile(netlist):
                raise NetlistError(f"no netlist {netlist}")
            with open(netlist) as handle:
                text = handle.read()
            # the kit models only RVT, and LVT and SLVT cells have the same function
            text = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", text)
            copy = os.path.join(args.out, "rvt_" + os.path.basename(netlist))
            with open(copy, "w") as handle:
                handle.write(text)
            parsed = parse(netlist, text)
            sources.append((copy, set(parsed)))
            for name, module in parsed.items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
                modules[name] = module
        instantiated = {cell for module in modules.values() for cell, _, _ in module.instances}
        top = args.top or next((name for name in modules if name not in instantiated), None)
        if top not in modules:
            raise NetlistError(f"top module {top} not found")
        chain_count = modules[top].widths.get("scan_in", 0)
        if chain_count == 0 or modules[top].widths.get("scan_out") != chain_count:
            raise NetlistError(f"{top} has no matching scan_in and scan_out ports")

        tracer = Tracer(modules, outputs)
        misses = []
        chains = []
        for index in range(chain_count):
            length, inversions, flops = tracer.chain(top, index, misses)
            chains.append((length, inversions % 2))
            print(f"scan_shift: chain {index}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan_shift: ERROR {error}")
        sys.exit(2)

    # every scan flop on exactly one chain
    on_chains = sum(length for length, _ in chains)
    scan_flops = 0
    for name, module in modules.items():
        copies = 1 if name == top else sum(1 for parent in modules.values() for cell, _, _ in parent.instances if cell == name)
        scan_flops += copies * sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
    print(f"scan_shift: {on_chains} flops on chains, {scan_flops} scan flops in the netlist")
    if on_chains != scan_flops:
        misses.append(f"{scan_flops - on_chains} scan flops are on no chain")

    # shift a random pattern through every chain at once
    cycles = max(length for length, _ in chains) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
    with open(os.path.join(args.out, "pattern.mem"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    ports = modules[top].ports
    declarations = []
    for port in ports:
        width = modules[top].widths[port]
        kind = "reg" if modules[top].directions.get(port) == "input" else "wire"
        declarations.append(f"  {kind} [{width - 1}:0] {port};")
    held = [f"    {port} = '0;" for port in ports
            if modules[top].directions.get(port) == "input" and port not in ("clk", "scan_en", "scan_in")]
    bench = "\n".join([
        "`timescale 1ns/1ps", "module scan_shift_tb;", *declarations,
        f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;",
        f"  {top} dut (" + ", ".join(f".{port}({port})" for port in ports) + ");",
        f"  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;", "  initial begin",
        f"    $readmemb(\"{os.path.abspath(os.path.join(args.out, 'pattern.mem'))}\", pattern);",
        "    clk = 1'b0;", "    scan_en = 1'b1;", *held,
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);", "      $display(\"OUT %b\", scan_out);", "      scan_in = pattern[cycle];", "    end",
        "    $display(\"SCAN SHIFT DONE\");", "    $finish;", "  end", "endmodule", ""])
    bench_file = os.path.join(args.out, "scan_shift_tb.v")
    with open(bench_file, "w") as handle:
        handle.write(bench)
    blocks = {name for name in modules if name != top} if args.block_models else set()
    sources = [copy for copy, names in sources if not names <= blocks]
    if blocks:
        model_file = os.path.join(args.out, "block_chain_models.v")
        with open(model_file, "w") as handle:
            handle.write(chain_models(modules, blocks, tracer))
        sources.append(model_file)
    image = os.path.join(args.out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench_file, *sources, *models]
    compiled = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.out, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        print(f"scan_shift: ERROR iverilog failed, see {args.out}/compile.log")
        sys.exit(2)
    try:
        simulated = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        print("scan_shift: ERROR vvp timed out after 1800 s")
        sys.exit(2)
    with open(os.path.join(args.out, "sim.log"), "w") as handle:
        handle.write(simulated.stdout + simulated.stderr)
    samples = [line.split()[1][::-1] for line in simulated.stdout.splitlines() if line.startswith("OUT ")]
    if simulated.returncode != 0 or "SCAN SHIFT DONE" not in simulated.stdout or len(samples) != cycles:
        print(f"scan_shift: ERROR simulation did not finish, see {args.out}/sim.log")
        sys.exit(2)

    # the pattern must arrive after exactly the chain length, and nothing known before it
    for index, (length, inverting) in enumerate(chains):
        wrong = []
        for cycle in range(cycles):
            seen = samples[cycle][index]
            if cycle < length:
                expected = "x"
            else:
                expected = str(pattern[cycle - length][index] ^ inverting)
            if seen != expected:
                wrong.append(cycle)
        if wrong:
            misses.append(f"chain {index}: scan_out[{index}] differs from the pattern shifted by {length} "
                          f"in {len(wrong)} of {cycles} cycles, first at cycle {wrong[0]}")
        else:
            print(f"scan_shift: chain {index}: pattern arrives after exactly {length} cycles")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"scan_shift: FAIL, {len(misses)} misses")
        sys.exit(1)
    print(f"scan_shift: PASS, {chain_count} chains of {on_chains} flops shifted for {cycles} cycles")


if __name__ == "__main__":
    main()
