"""Netlist difference between the patched synthesis and the routed start database, as edits.

Both netlists are reduced to signals: a net stands for its source through buffers, and an inverter
for the negated source, so that buffer trees, inverter pairs and repeated gates of the layout read
as what synthesis wrote. A gate of the patched netlist that has a gate of the same function on the
same signals in the database is reused; the others are new cells."""

import argparse
import collections
import json
import re
import sys

sys.setrecursionlimit(100000)

REGISTER = re.compile(r"^sg13g2_s?dfrbpq_\d+$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
NO_OUTPUT = re.compile(r"^sg13g2_(antennanp|fill_\d+|decap_\d+)$")
TIE = {"sg13g2_tiehi": "1'b1", "sg13g2_tielo": "1'b0"}
OUTPUTS = ("Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK")
SWAPPED_GROUPS = {"sg13g2_a22oi", "sg13g2_a221oi", "sg13g2_o22ai"}


def is_macro(master):
    return not master.startswith("sg13g2_")


def parse(path):
    """Cells as (master, pins), with each bus pin of a macro split into bits."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(((?:[^()]|\n)*?)\)(?=\s*[,)]|\s*$)", body):
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif value:
                pins[pin] = value
        cells[name] = (master, pins)
    return cells


def input_ports(path):
    text = open(path).read()
    ports = set()
    for high, low, names in re.findall(r"\n\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([\w\s,]+);", text):
        for name in (part.strip() for part in names.split(",")):
            if high:
                ports.update(f"{name}[{index}]" for index in range(int(low), int(high) + 1))
            else:
                ports.add(name)
    return ports


def register_name(name):
    """A register's name without the kind that synthesis appends after '$'."""
    return name.split("$")[0]


def base(master):
    return re.sub(r"_\d+$", "", master)


def output_pins(master, pins):
    if is_macro(master):
        return []
    return [pin for pin in pins if pin in OUTPUTS]


def drivers(cells, ports):
    """Driver of each net: a cell output, or a macro pin on a net that no cell and no port drives."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in output_pins(master, pins):
            driver[pins[pin]] = (name, pin)
    for name, (master, pins) in cells.items():
        if is_macro(master):
            for pin, net in pins.items():
                if net not in driver and net not in ports and not net.startswith("1'b"):
                    driver[net] = (name, pin)
    return driver


def negate(signal):
    if signal in TIE.values():
        return "1'b0" if signal == "1'b1" else "1'b1"
    return signal[1:] if signal.startswith("~") else "~" + signal


def canonical_key(master, inputs):
    """Function key of a gate: its base cell and its input signals, with symmetric pins sorted."""
    groups = collections.defaultdict(list)
    for pin, value in inputs.items():
        group = re.match(r"^([A-Z])\d$", pin)
        groups[group.group(1) if group else ("single" if re.fullmatch(r"[A-D]", pin) else pin)].append(value)
    parts = {name: tuple(sorted(values)) for name, values in groups.items()}
    if base(master) in SWAPPED_GROUPS:
        pair = sorted([parts.pop("A"), parts.pop("B")])
        parts["A"], parts["B"] = pair[0], pair[1]
    return (base(master), tuple(sorted(parts.items())))


class Signals:
    """Reduces each net of a netlist to a signal. Gates found in `reference` by key take its signal."""

    def __init__(self, cells, ports, reference=None):
        self.cells = cells
        self.driver = drivers(cells, ports)
        self.registers = {register_name(name): name for name, (master, _) in cells.items()
                          if REGISTER.match(master) or base(master) == "sg13g2_slgcp"}
        self.reference = reference
        self.by_key = {}
        self.signal = {}
        self.new = {}

    def of(self, net):
        if net in TIE.values():
            return net
        if net in self.signal:
            return self.signal[net]
        self.signal[net] = None
        result = net
        if net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if is_macro(master):
                result = f"{name}/{pin}"
                if self.reference is not None and name not in self.reference.cells:
                    result = "new:" + result
            elif base(master) in TIE:
                result = TIE[base(master)]
            elif PASS_THROUGH.match(master):
                result = self.of(pins["A"])
            elif base(master) == "sg13g2_inv" and not self.of(pins["A"]).startswith(("new:", "~new:")):
                result = negate(self.of(pins["A"]))
            elif REGISTER.match(master) or base(master) == "sg13g2_slgcp":
                result = f"{register_name(name)}/{pin}"
                if self.reference is not None and register_name(name) not in self.reference.registers:
                    result = "new:" + result
            else:
                inputs = {input_pin: self.of(value) for input_pin, value in pins.items() if input_pin not in OUTPUTS}
                key = canonical_key(master, inputs)
                if self.reference is None:
                    result = self.by_key.setdefault(key, net)
                elif key in self.reference.by_key and not any("new:" in value for value in inputs.values()):
                    result = self.reference.by_key[key]
                else:
                    result = "new:" + net
                    self.new[name] = {"master": master, "inputs": inputs, "output": [pin, result]}
        self.signal[net] = result
        return result


def tcl_value(value):
    """A Tcl word for a value: dicts and lists as nested braced lists."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in sorted(value.items())) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if any(character in str(value) for character in "{}"):
        sys.exit(f"difference: cannot quote {value}")
    return "{" + str(value) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--out", required=True, help="edit list (JSON)")
    parser.add_argument("--insert", action="append", default=[], metavar="INSTANCE=NETLIST",
                        help="netlist of a box of the patched netlist, whose cells are added")
    parser.add_argument("--or-into", action="append", default=[], metavar="REGISTER=SIGNAL",
                        help="a register whose next state becomes its old one or the signal")
    parser.add_argument("--sibling", action="append", default=[], metavar="NEW=OLD",
                        help="a register of the database whose clock, reset and scan enable a new one shares")
    parser.add_argument("--changed", action="append", default=[], metavar="PATTERN",
                        help="registers whose next state the RTL change touches (* matches any text)")
    args = parser.parse_args()

    start = Signals(parse(args.start), input_ports(args.start))
    for net in list(start.driver):
        start.of(net)
    patched = Signals(parse(args.patched), input_ports(args.patched), reference=start)

    def changed(name):
        return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), register_name(name).lstrip("\\"))
                   for pattern in args.changed)

    # Anchors: the next state of every register outside the change, and the enable of every clock
    # gate, is the same function as in the database, so those nets take the database's signals. The
    # equivalence proof of the final netlist stands behind this.
    anchors = 0
    for name, (master, pins) in patched.cells.items():
        pin = "D" if REGISTER.match(master) else "GATE" if base(master) == "sg13g2_slgcp" else None
        start_name = start.registers.get(register_name(name))
        if pin is None or start_name is None or changed(name):
            continue
        net = pins[pin]
        if net in patched.driver and net not in patched.signal:
            patched.signal[net] = start.of(start.cells[start_name][1][pin])
            anchors += 1

    # The database nets that carry each signal: the net of its source and every buffered copy
    physical = {}
    for port in input_ports(args.start):
        physical.setdefault(start.of(port), []).append(port)
    for net in start.driver:
        physical.setdefault(start.of(net), []).append(net)

    # Registers whose next state is new or differs. One named under --or-into keeps its old cone
    # and takes the signal through an OR gate.
    or_into = dict(entry.split("=", 1) for entry in args.or_into)
    registers = {}
    for name, (master, pins) in patched.cells.items():
        if not REGISTER.match(master):
            continue
        if not changed(name):
            if register_name(name) not in start.registers:
                sys.exit(f"difference: new register {name} is not among the changed ones")
            continue
        start_name = start.registers.get(register_name(name))
        if register_name(name) in or_into:
            signal = or_into.pop(register_name(name))
            instance, pin = signal.rsplit("/", 1)
            instance = patched.registers.get(instance, instance)
            net = patched.cells[instance][1][pin]
            old = start.of(start.cells[start_name][1]["D"])
            output = f"new:{register_name(name)}/or_into"
            patched.new[f"eco_or_{len(registers)}"] = {"master": "sg13g2_or2_1",
                                                       "inputs": {"A": old, "B": patched.of(net)},
                                                       "output": ["X", output]}
            registers[start_name] = {"kind": "changed", "D": output, "old_D": start.cells[start_name][1]["D"]}
            continue
        data = patched.of(pins["D"])
        if start_name is None:
            registers[name] = {"kind": "new", "master": master, "D": data, "CLK": pins["CLK"],
                               "RESET_B": patched.of(pins["RESET_B"]), "Q": f"new:{register_name(name)}/Q"}
        elif start.of(start.cells[start_name][1]["D"]) != data:
            registers[start_name] = {"kind": "changed", "D": data, "old_D": start.cells[start_name][1]["D"]}

    if or_into:
        sys.exit(f"difference: no register {', '.join(or_into)}")

    # New registers take clock, reset and scan enable nets from a sibling with the same signals
    siblings = dict(entry.split("=", 1) for entry in args.sibling)
    for name, register in registers.items():
        if register["kind"] != "new":
            continue
        sibling = start.registers.get(siblings.get(register_name(name).lstrip("\\"), ""))
        if sibling is None:
            sys.exit(f"difference: new register {name} has no sibling")
        sibling_pins = start.cells[sibling][1]
        for pin in ("CLK", "RESET_B"):
            patched_signal = register[pin] if pin == "RESET_B" else patched.of(register[pin])
            if start.of(sibling_pins[pin]) != patched_signal:
                sys.exit(f"difference: {pin} of {name} is {patched_signal}, of {sibling} {start.of(sibling_pins[pin])}")
        register["sibling"] = sibling

    # Only the cones of the edited registers come in
    by_output = {cell["output"][1]: name for name, cell in patched.new.items()}
    wanted = set()
    pending = [register["D"] for register in registers.values()]
    while pending:
        signal = pending.pop()
        name = by_output.get(signal)
        if name is None or name in wanted:
            continue
        wanted.add(name)
        pending.extend(patched.new[name]["inputs"].values())
    patched.new = {name: cell for name, cell in patched.new.items() if name in wanted}

    # Boxes: their cells come in under the box's name, on the signals at its pins
    for entry in args.insert:
        instance, path = entry.split("=", 1)
        if instance not in patched.cells:
            sys.exit(f"difference: no box {instance}")
        box_pins = patched.cells[instance][1]
        inside = parse(path)
        ties = {pins[pin]: TIE[base(master)] for master, pins in inside.values() if base(master) in TIE
                for pin in output_pins(master, pins)}

        def inside_signal(net):
            if net in TIE.values():
                return net
            if net in ties:
                return ties[net]
            if net in box_pins:
                return patched.of(box_pins[net])
            return f"new:{instance}/{net}"

        for cell_name, (master, pins) in inside.items():
            if base(master) in TIE:
                continue
            inputs = {pin: inside_signal(net) for pin, net in pins.items() if pin not in OUTPUTS}
            [output_pin] = output_pins(master, pins)
            patched.new[f"{instance}.{cell_name.lstrip(chr(92))}"] = {
                "master": master, "inputs": inputs, "output": [output_pin, inside_signal(pins[output_pin])]}

    # Negated signals with no database net get an inverter of their own
    inverters = {}
    for cell in list(patched.new.values()) + list(registers.values()):
        values = cell["inputs"].values() if "inputs" in cell else [cell["D"]]
        for value in values:
            if value.startswith("new:") or value in TIE.values() or value in physical:
                continue
            if value.startswith("~") and negate(value) in physical:
                inverters.setdefault(value, physical[negate(value)][0])
                continue
            sys.exit(f"difference: no net carries {value}")

    unused = [name for name, (master, _) in start.cells.items()
              if REGISTER.match(master) and register_name(name) not in patched.registers]
    used = {value for cell in patched.new.values() for value in cell["inputs"].values()}
    used |= {register[pin] for register in registers.values() for pin in ("D", "RESET_B") if pin in register}
    used |= set(inverters.values())
    physical = {signal: nets for signal, nets in physical.items() if signal in used}
    edits = {"registers": registers, "cells": patched.new, "inverters": inverters, "physical": physical,
             "removed_registers": unused}
    with open(args.out, "w") as out:
        json.dump(edits, out, indent=1, sort_keys=True)
    with open(re.sub(r"\.json$", "", args.out) + ".tcl", "w") as out:
        out.write(f"set edits {tcl_value(edits)}\n")

    by_kind = collections.Counter(cell["master"] for cell in patched.new.values())
    print(f"difference: {anchors} anchors, {len(registers)} registers, {len(patched.new)} new cells, "
          f"{len(inverters)} new inverters, {len(unused)} registers gone")
    for name, register in sorted(registers.items()):
        print(f"  {register['kind']:8s} {name}")
    print("  cells: " + ", ".join(f"{count} {master}" for master, count in sorted(by_kind.items())))


if __name__ == "__main__":
    main()
