#!/usr/bin/env python3
"""Maps a metal-only ECO's cones onto the spare cells of a routed top and writes the netlist edits."""

import argparse
import json
import math
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "L_LO", "L_HI"}
BUFFER_MASTERS = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
FLOP_PINS = {"D", "SCD"}


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((\s*\..*?)\);", re.S)
    for master, name, pins in pattern.findall(body):
        name = name.strip().lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip().lstrip("\\").strip()
            if net:
                connections[pin] = net
        instances[name] = (master, connections)
    drivers = {}
    loads = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and master.startswith("sg13g2_"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return ports, instances, drivers, loads


def read_positions(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    positions = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        name = match.group(1).replace("\\", "")
        positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    pins = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins):
        positions["port:" + match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return positions


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def split_pin(text):
    instance, pin = text.rsplit("/", 1)
    return instance, pin


def trace_chains(ports, instances, loads):
    """Flops of each scan chain in shift order, with the net on each flop's SCD pin."""
    chains = {}
    for port in ports:
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        index = int(match.group(1))
        chain = []
        net = port
        while True:
            follower = next_scan_flop(net, instances, loads, set())
            if follower is None:
                break
            chain.append((follower, net))
            net = instances[follower][1]["Q"]
        chains[index] = chain
    return chains


def next_scan_flop(net, instances, loads, seen):
    if net in seen:
        return None
    seen.add(net)
    for name, pin in loads.get(net, []):
        if pin == "SCD":
            return name
    for name, pin in loads.get(net, []):
        master, connections = instances.get(name, ("", {}))
        if BUFFER_MASTERS.match(master) and pin == "A" and "X" in connections:
            found = next_scan_flop(connections["X"], instances, loads, seen)
            if found:
                return found
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed top's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed top's DEF")
    parser.add_argument("--cones", required=True, help="the cones synthesized onto spare kinds")
    parser.add_argument("--cuts", required=True, help="cut points and new registers")
    parser.add_argument("--prefix", default="eco_", help="prefix of new net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, instances, drivers, loads = read_netlist(args.netlist)
    positions = read_positions(args.def_file)
    cuts = json.load(open(args.cuts))
    cone_ports, cone_instances, cone_drivers, _ = read_netlist(args.cones)

    def position_of(instance):
        if instance not in positions:
            sys.exit(f"error: {instance} has no place in the DEF")
        return positions[instance]

    def pin_net(text):
        instance, pin = split_pin(text)
        if instance not in instances or pin not in instances[instance][1]:
            sys.exit(f"error: {text} is not in the netlist")
        return instances[instance][1][pin]

    # Free spares by kind
    free = {}
    for name in instances:
        match = re.match(r"spare_g\d+_(ahb_)?([a-z0-9]+)_\d+$", name)
        if not match or match.group(2).startswith("tie"):
            continue
        master = instances[name][0]
        kind = ("ahb" if match.group(1) else "core") if master.startswith("sg13g2_sdf") else master
        free.setdefault(kind, []).append(name)

    connections = []
    report = []
    touched = set()
    new_nets = set()
    signal_nets = {}
    anchors = {}

    losing = set()

    def connect(instance, pin, net):
        old = instances[instance][1].get(pin)
        if old == net:
            return
        if old:
            touched.add(old)
            losing.add(old)
        touched.add(net)
        connections.append([instance, pin, net])
        instances[instance][1][pin] = net

    # Signals at the cut points
    for signal, cut in cuts["inputs"].items():
        if "pin" in cut:
            net = pin_net(cut["pin"])
        else:
            net = cut["port"]
            buffers = [name for name, pin in loads.get(net, []) if BUFFER_MASTERS.match(instances[name][0])]
            if len(buffers) == 1:
                net = instances[buffers[0]][1]["X"]
        signal_nets[signal] = net
        ends = [name for name, _ in loads.get(net, [])] + ([drivers[net][0]] if net in drivers else [])
        anchors[signal] = [position_of(name) for name in ends if name in positions]
    for signal in cuts["registers"]:
        signal_nets[signal] = args.prefix + signal
        new_nets.add(args.prefix + signal)
    for signal in cuts["outputs"]:
        signal_nets[signal] = args.prefix + signal
        new_nets.add(args.prefix + signal)

    # Internal nets of the cones
    for name, (master, pins) in cone_instances.items():
        for pin, net in pins.items():
            if net not in signal_nets:
                name = net if net in cone_ports else f"{cuts['cones']}_{net.strip('_')}"
                signal_nets[net] = args.prefix + name
                new_nets.add(signal_nets[net])

    # Output cut points: their pins and loads
    moved_loads = {}
    for signal, cut in cuts["outputs"].items():
        if "pins" in cut:
            pins = [split_pin(text) for text in cut["pins"]]
        else:
            source = pin_net(cut["loads_of"])
            pins = [(name, pin) for name, pin in loads.get(source, []) if pin not in cut.get("except", [])]
        moved_loads[signal] = pins
        anchors[signal] = anchors.get(signal, []) + [position_of(name) for name, _ in pins]

    # Cells to place: the new registers and the cones' gates, each with the signals it joins
    cells = {}
    for signal, register in cuts["registers"].items():
        cells["register " + signal] = (register["kind"], [signal, register["d"]])
    for name, (master, pins) in cone_instances.items():
        cells[name] = (master, list(pins.values()))
    for kind in {kind for kind, _ in cells.values()}:
        if len(free.get(kind, [])) < sum(1 for k, _ in cells.values() if k == kind):
            sys.exit(f"error: too few spare cells of kind {kind}")

    # Half-perimeter wire length of every signal, with the fixed pins of the routed top and the spares chosen
    def wire_length(choice):
        total = 0.0
        for signal in {s for _, signals in cells.values() for s in signals}:
            points = list(anchors.get(signal, []))
            points += [position_of(choice[cell]) for cell, (_, signals) in cells.items() if signal in signals]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            total += max(xs) - min(xs) + max(ys) - min(ys)
        return total

    # Start from the spare nearest to each cell's fixed pins, then improve by moves and swaps
    choice = {}
    taken = set()
    for cell, (kind, signals) in sorted(cells.items(), key=lambda item: -sum(len(anchors.get(s, [])) for s in item[1][1])):
        points = [p for s in signals for p in anchors.get(s, [])] or [position_of(name) for name in free[kind][:1]]
        target = mean(points)
        choice[cell] = min((s for s in free[kind] if s not in taken), key=lambda s: distance(position_of(s), target))
        taken.add(choice[cell])
    cost = wire_length(choice)
    improved = True
    while improved:
        improved = False
        for cell, (kind, _) in sorted(cells.items()):
            options = [s for s in free[kind] if s not in taken] + [choice[other] for other in cells
                                                                   if other != cell and cells[other][0] == kind]
            for option in options:
                trial = dict(choice)
                for other in cells:
                    if trial[other] == option:
                        trial[other] = choice[cell]
                trial[cell] = option
                trial_cost = wire_length(trial)
                if trial_cost < cost - 1e-6:
                    choice, cost = trial, trial_cost
                    taken = set(choice.values())
                    improved = True
    chosen = {signal: choice["register " + signal] for signal in cuts["registers"]}
    placed = {name: choice[name] for name in cone_instances}
    for cell, (kind, signals) in sorted(cells.items()):
        points = [p for s in signals for p in anchors.get(s, [])]
        note = f", {distance(position_of(choice[cell]), mean(points)):.0f} um from its fixed pins' centre" if points else ""
        report.append(f"{cell} ({kind}): {choice[cell]} at {position_of(choice[cell])}{note}")
    report.append(f"estimated wire length of the joined signals {cost:.0f} um (half perimeters)")

    # Connections of the gates
    for name, (master, pins) in cone_instances.items():
        spare = placed[name]
        for pin, net in pins.items():
            connect(spare, pin, signal_nets[net])

    # Registers: D and Q
    for signal, register in cuts["registers"].items():
        connect(chosen[signal], "D", signal_nets[register["d"]])
        connect(chosen[signal], "Q", signal_nets[signal])

    # Loads that the outputs take over
    for signal, pins in moved_loads.items():
        for instance, pin in pins:
            connect(instance, pin, signal_nets[signal])

    # Scan: each new register goes between two flops of a chain on its own clock, where the detour is shortest
    start_ports, start_instances, _, start_loads = read_netlist(args.netlist)
    chains = trace_chains(start_ports, start_instances, start_loads)
    lengths = {index: len(flops) for index, flops in chains.items()}
    insertions = []
    for signal, register in cuts["registers"].items():
        spare = chosen[signal]
        best = None
        for index in cuts["chains"][register["kind"]]:
            flops = chains[index]
            for position in range(1, len(flops)):
                previous, _ = flops[position - 1]
                following, net = flops[position]
                if following in chosen.values() or previous in chosen.values():
                    continue
                detour = distance(position_of(previous), position_of(spare)) + distance(position_of(spare), position_of(following)) \
                    - distance(position_of(previous), position_of(following))
                if best is None or detour < best[0]:
                    best = (detour, index, position)
        detour, index, position = best
        previous, _ = chains[index][position - 1]
        following, net = chains[index][position]
        connect(spare, "SCD", net)
        connect(following, "SCD", signal_nets[signal])
        chains[index].insert(position, (spare, net))
        chains[index][position + 1] = (following, signal_nets[signal])
        insertions.append({"register": signal, "spare": spare, "chain": index, "after": previous, "before": following,
                           "position": position, "detour_um": round(detour, 1)})
        report.append(f"scan: {spare} into chain {index} between {previous} and {following} (flop {position + 1} of "
                      f"{len(chains[index])}), {detour:.0f} um more wire")

    # Used spare flops for the scan checks, the synchronizers' first stages marked
    with open(args.out.rsplit(".", 1)[0] + "_flops.txt", "w") as listing:
        for signal, register in cuts["registers"].items():
            listing.write(chosen[signal] + (" first_stage" if register.get("first_stage") else "") + "\n")

    # Spare output nets that lose their driver are left without pins
    emptied = sorted(net for net in touched if net not in new_nets and not any(
        net in pins.values() for _, pins in instances.values()))

    result = {
        "new_nets": sorted(new_nets),
        "connections": connections,
        "touched": sorted(touched),
        "gaining": sorted(touched - losing - new_nets),
        "losing": sorted(losing),
        "emptied": emptied,
        "spares": {**{signal: spare for signal, spare in chosen.items()}, **placed},
        "insertions": insertions,
        "chain_lengths": {str(index): len(flops) for index, flops in sorted(chains.items())},
        "chain_lengths_before": {str(index): count for index, count in sorted(lengths.items())},
    }
    json.dump(result, open(args.out, "w"), indent=1)

    # The same edits as a Tcl dictionary for the layout session; names hold no braces
    def braced(items):
        return " ".join("{" + (braced(item) if isinstance(item, list) else str(item)) + "}" for item in items)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as tcl:
        for key in ("new_nets", "connections", "touched", "emptied"):
            tcl.write(f"dict set edits {key} {{{braced(result[key])}}}\n")
    for line in report:
        print(line)
    print(f"{len(connections)} pin connections, {len(new_nets)} new nets, {len(touched)} touched nets, "
          f"{len(emptied)} nets left without pins, {len(chosen) + len(placed)} spare cells")


if __name__ == "__main__":
    main()
