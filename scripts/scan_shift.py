"""Scan shift simulation of a stitched netlist: every chain passes a pattern unchanged after its length."""

import argparse
import json
import os
import random
import re
import subprocess
import sys

PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
CELL_LIBERTY = PDK + "/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_LIBERTY = PDK + "/sg13g2_sram/lib/{}_slow_1p08V_125C.lib"
SHIFT_PERIOD_NS = 40

# Synthesis from Liberty leaves out the clock gates' latch, so they get this model.
CLOCK_GATE_MODELS = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


class CheckError(Exception):
    pass


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode:
        with open(log) as output:
            tail = output.read()[-3000:]
        raise CheckError(f"{command[0]} failed, see {log}:\n{tail}")


# Liberty

def blocks(text, keyword):
    """Yields (name, body) of each top-level group 'keyword (name) { body }' in text."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise CheckError(f"unbalanced braces in the {keyword} group {match.group(1)}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def read_cells(path):
    """Kinds of the library's cells: buffer, inverter, flop (with scan and output pins), or other."""
    with open(path) as liberty:
        text = liberty.read()
    cells = {}
    for name, body in blocks(text, "cell"):
        test = next((test_body for _, test_body in blocks(body, "test_cell")), "")
        own = body.replace(test, "") if test else body
        pins = {}
        for pin, pin_body in blocks(own, "pin"):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin] = (direction.group(1) if direction else "", function.group(1).strip() if function else "")
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        cell = {"kind": "other", "inputs": inputs, "outputs": outputs}
        if re.search(r"\bff\s*\(", own):
            scan = [pin for pin, pin_body in blocks(test, "pin") if "test_scan_in" in pin_body]
            state = re.search(r"\bff\s*\(\s*\"?(\w+)", own).group(1)
            data = [pin for pin in outputs if pins[pin][1] == state]
            cell.update(kind="flop", scan=scan[0] if scan else None, output=data[0] if data else None)
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[()\s]", "", pins[outputs[0]][1])
            if function == inputs[0]:
                cell.update(kind="buffer", output=outputs[0])
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                cell.update(kind="inverter", output=outputs[0])
        cells[name] = cell
    if not cells:
        raise CheckError(f"no cells in {path}")
    return cells


# Structural Verilog

TOKEN = re.compile(r"\s+|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#])|(.)")


def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token, stray = match.groups()
        if stray:
            raise CheckError(f"{path}: unexpected '{stray}' at character {match.start()}")
        if token:
            yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.scan = {}


def read_netlist(path, modules):
    stream = list(tokens(path))
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected and token != expected:
            raise CheckError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def expression():
        """Bits of an expression, most significant first: net names, or constants as None."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            return [None] * width
        if stream[position] == "[":
            take("[")
            high = int(take())
            if stream[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return [token]

    while position < len(stream):
        take("module")
        module = Module(take())
        take("(")
        while take() != ")":
            pass
        take(";")
        while stream[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if stream[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = take()
                    if keyword != "wire":
                        module.ports.append(name)
                        module.directions[name] = keyword
                        module.widths[name] = width
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns += list(zip(right, left))
            else:
                if stream[position] == "#":
                    raise CheckError(f"{path}: parameters on {keyword} are not expected in a netlist")
                instance = take()
                take("(")
                pins = {}
                while stream[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression() if stream[position] != ")" else []
                    take(")")
                    if stream[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((keyword, instance, pins))
        take("endmodule")
        modules[module.name] = module


def bit_port(module, bit):
    """The port of module that holds a bit, and the bit's place in it."""
    for port in module.ports:
        bits = port_bits(module, port)
        if bit in bits:
            return port, bits.index(bit)
    raise CheckError(f"{module.name} has no port bit {bit}")


def scan_ports(module, kind):
    """Bits of the scan_in or scan_out ports, whether written as a bus or as one port a bit."""
    if kind not in module.scan:
        direction = "input" if kind == "scan_in" else "output"
        bits = [bit for port in module.ports if module.directions[port] == direction
                for bit in port_bits(module, port) if re.fullmatch(kind + r"\[\d+\]", bit)]
        module.scan[kind] = sorted(bits, key=lambda bit: int(bit[:-1].split("[")[1]))
    return module.scan[kind]


def reference(module, bit):
    """How a bench names a port bit: a bus bit, or an escaped port of its own."""
    port, _ = bit_port(module, bit)
    return bit if port != bit else "\\" + bit + " "


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


def loads_of(module):
    """Net to its loads: (master, instance, pin, bit index), with master '=' for an assign."""
    if not hasattr(module, "loads"):
        module.loads = {}
        module.pins = {}
        for master, instance, pins in module.instances:
            module.pins[instance] = pins
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    module.loads.setdefault(bit, []).append((master, instance, pin, index))
        for source, target in module.assigns:
            module.loads.setdefault(source, []).append(("=", target, None, 0))
    return module.loads


def output_net(module, instance, pin):
    bits = module.pins[instance].get(pin) or [None]
    if len(bits) != 1 or bits[0] is None:
        raise CheckError(f"{module.name}: {instance}/{pin} drives no net")
    return bits[0]


def scan_loads(modules, cells, module, net):
    """The scan loads that a net reaches through buffers, inverters and assigns, with their inversion."""
    loads = loads_of(module)
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_ports(module, "scan_out"):
            found.append(("port", net, inverted))
        for master, instance, pin, index in loads.get(net, []):
            if master == "=":
                pending.append((instance, inverted))
            elif master in modules:
                child = modules[master]
                bit = port_bits(child, pin)[index]
                if bit in scan_ports(child, "scan_in"):
                    found.append(("module", (child, instance, bit), inverted))
            elif master in cells:
                cell = cells[master]
                if cell["kind"] in ("buffer", "inverter") and pin in cell["inputs"]:
                    pending.append((output_net(module, instance, cell["output"]), inverted ^ (cell["kind"] == "inverter")))
                elif cell["kind"] == "flop" and pin == cell["scan"]:
                    found.append(("flop", (master, instance), inverted))
    return found


def trace(modules, cells, module, net, stack=()):
    """Follows a chain from net to a scan_out port of module: its flops in order, its inversion and the port."""
    flops = []
    inverted = False
    seen = set()
    while True:
        found = scan_loads(modules, cells, module, net)
        if len(found) != 1:
            state = "branches" if found else "stops"
            raise CheckError(f"{module.name}: the chain {state} at {net} after {len(flops)} flops")
        kind, target, step_inverted = found[0]
        inverted ^= step_inverted
        if kind == "port":
            return flops, inverted, target
        if kind == "flop":
            master, instance = target
            if instance in seen:
                raise CheckError(f"{module.name}: the chain passes {instance} twice")
            seen.add(instance)
            flops.append(stack + (instance,))
            net = output_net(module, instance, cells[master]["output"])
        else:
            child, instance, port = target
            inner, inner_inverted, end = trace(modules, cells, child, port, stack + (instance,))
            flops += inner
            inverted ^= inner_inverted
            name, index = bit_port(child, end)
            net = module.pins[instance][name][index]
            if net is None:
                raise CheckError(f"{module.name}: {instance}/{end} is not connected")


# Simulation

def testbench(top, clocks, resets, cycles, patterns, inputs, outputs):
    """A bench that shifts each chain's pattern in on scan_in and records scan_out before every rising edge."""
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    names = {port: "\\" + port + " " if "[" in port else port for port in top.ports}
    for port in top.ports:
        width = top.widths[port]
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if top.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {vector}{names[port]};")
    chains = len(patterns)
    lines.append(f"  logic [{cycles - 1}:0] pattern [{chains}];")
    lines.append(f"  logic [{cycles - 1}:0] observed [{chains}];")
    lines.append(f"  {top.name} dut ({', '.join(f'.{names[port]}({names[port]})' for port in top.ports)});")
    lines.append("  initial begin")
    for port in top.ports:
        if top.directions[port] != "input":
            continue
        if port in resets:
            value = "1'b1" if resets[port] == "low" else "1'b0"
        elif port in ("scan_mode", "scan_en"):
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    {names[port]} = {value};")
    for index, pattern in enumerate(patterns):
        lines.append(f"    pattern[{index}] = {cycles}'b{pattern[::-1]};")
    half = SHIFT_PERIOD_NS // 2
    clock_high = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    clock_low = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    lines.append(f"    {clock_low}")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      #{half // 2};")
    for chain, (scan_in, scan_out) in enumerate(zip(inputs, outputs)):
        lines.append(f"      observed[{chain}][cycle] = {reference(top, scan_out)};")
        lines.append(f"      {reference(top, scan_in)} = pattern[{chain}][cycle];")
    lines.append(f"      #{half - half // 2} {clock_high}")
    lines.append(f"      #{half} {clock_low}")
    lines.append("    end")
    lines.append(f"    for (int chain = 0; chain < {chains}; chain++)")
    lines.append("      $display(\"OUT %0d %b\", chain, observed[chain]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cell_models(out, masters, cells, modules, macros):
    """Verilog of every cell and macro that the netlists use: Liberty functions, the clock gates, stubs."""
    library = os.path.join(out, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {library}"],
        os.path.join(out, "cells.log"))
    with open(library) as models:
        defined = set(re.findall(r"^module\s+(\w+)", models.read(), flags=re.M))
    defined |= set(re.findall(r"^module\s+(\w+)", CLOCK_GATE_MODELS, flags=re.M))
    files = [library]
    stubs = []
    for master in sorted(masters - defined - set(modules)):
        if master in macros:
            stub = os.path.join(out, f"{master}.v")
            run(["yosys", "-q", "-p", f"read_liberty -lib {MACRO_LIBERTY.format(master)}; write_verilog -blackboxes {stub}"],
                os.path.join(out, f"{master}.log"))
            files.append(stub)
        elif master in cells and not cells[master]["outputs"]:
            stubs.append(f"module {master} ();\nendmodule\n")
        else:
            raise CheckError(f"no model for {master}")
    gates = os.path.join(out, "clock_gates.v")
    with open(gates, "w") as models:
        models.write(CLOCK_GATE_MODELS + "".join(stubs))
    return files + [gates]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the level")
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlists, the level's first")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--used-spares", help="spare flops that an ECO put on the chains, one a line")
    args = parser.parse_args()

    with open(args.design) as description:
        design = json.load(description)
    os.makedirs(args.out, exist_ok=True)
    cells = read_cells(CELL_LIBERTY)
    modules = {}
    for netlist in args.netlist:
        read_netlist(netlist, modules)
    if design["top"] not in modules:
        raise CheckError(f"{args.netlist[0]} has no module {design['top']}")
    top = modules[design["top"]]
    inputs = scan_ports(top, "scan_in")
    outputs = [bit.replace("scan_in", "scan_out") for bit in inputs]
    if not inputs or outputs != scan_ports(top, "scan_out"):
        raise CheckError(f"{top.name} has no matching scan_in and scan_out ports")

    # Spare flops that a metal-only ECO put to use, which belong on the chains
    used_spares = set()
    if args.used_spares:
        with open(args.used_spares) as listing:
            used_spares = {line.split()[0] for line in listing if line.split()}

    # Chains and their flops
    lengths = []
    chain_flops = []
    for port in inputs:
        index = int(port[:-1].split("[")[1])
        flops, inverted, end = trace(modules, cells, top, port)
        if end != f"scan_out[{index}]":
            raise CheckError(f"chain {index} ends at {end}")
        if inverted:
            raise CheckError(f"chain {index} inverts its data")
        if not flops:
            raise CheckError(f"chain {index} holds no flop")
        spare = [flop[-1] for flop in flops if flop[-1].lstrip("\\").startswith("spare_")
                 and flop[-1].lstrip("\\") not in used_spares]
        if spare:
            raise CheckError(f"chain {index} holds the spare flop {spare[0]}")
        lengths.append(len(flops))
        chain_flops.append(flops)

    # Spare flops (spare_*) stay off the chains until an ECO stitches one in, so they are only counted.
    spares = [instance for master, instance, _ in top.instances
              if cells.get(master, {}).get("kind") == "flop" and instance.lstrip("\\").startswith("spare_")
              and instance.lstrip("\\") not in used_spares]
    chained = {flop[-1].lstrip("\\") for flops in chain_flops for flop in flops}
    for name in sorted(used_spares):
        if name not in chained:
            raise CheckError(f"the used spare flop {name} is on no chain")

    # Patterns long enough to fill the longest chain twice
    generator = random.Random(args.seed)
    cycles = 2 * max(lengths) + 16
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in lengths]
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as output:
        output.write(testbench(top, clocks, resets, cycles, patterns, inputs, outputs))

    masters = {master for module in modules.values() for master, _, _ in module.instances}
    models = cell_models(args.out, masters, cells, modules, set(design.get("macros", [])))
    build = os.path.join(args.out, "obj_dir")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
         "--x-assign", "unique", "-j", "4", "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift_tb",
         bench] + models + [os.path.abspath(netlist) for netlist in args.netlist],
        os.path.join(args.out, "build.log"))
    log = os.path.join(args.out, "sim.log")
    run([os.path.join(build, "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log)

    observed = {}
    with open(log) as output:
        for line in output:
            match = re.match(r"OUT (\d+) ([01xz]+)$", line.strip())
            if match:
                observed[int(match.group(1))] = match.group(2)[::-1]
    failures = 0
    for chain, (port, length, pattern) in enumerate(zip(inputs, lengths, patterns)):
        index = int(port[:-1].split("[")[1])
        if chain not in observed:
            raise CheckError(f"the simulation gave no output of chain {index}")
        seen = observed[chain]
        delays = [delay for delay in range(1, cycles - 16) if seen[delay:] == pattern[:cycles - delay]]
        if delays == [length]:
            print(f"scan chain {index}: {length} flops, the pattern comes out unchanged after {length} shifts")
        else:
            failures += 1
            found = f"comes out after {delays[0]} shifts" if delays else "does not come out unchanged"
            print(f"MISS scan chain {index}: {length} flops, the pattern {found}")
    print(f"scan shift: {len(lengths) - failures} of {len(lengths)} chains pass, {len(spares)} spare flops off the chains")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        sys.exit(2)
