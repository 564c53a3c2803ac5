"""Cells, area, registers and workload power of each unit of a level, from its hierarchical netlist."""

import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# Modules that the RTL keeps behind wrappers, counted at the top as one unit of their own
WRAPPERS = ["clock_gate", "sync_2ff", "reset_sync", "sram_*"]

FIELDS = ["level", "kind", "unit", "instances", "cells", "area_um2", "registers", "power_mw", "used", "left"]


class AccountingError(Exception):
    pass


def read_liberty(paths):
    """Area and kind of every cell: register, clock gate or other."""
    cells = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                cells[name] = {"area": None, "kind": "logic"}
                continue
            if name is None:
                continue
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and cells[name]["area"] is None:
                cells[name]["area"] = float(match.group(1))
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                cells[name]["kind"] = "clock_gate"
            elif re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line) and cells[name]["kind"] == "logic":
                cells[name]["kind"] = "register"
    for name, cell in cells.items():
        if cell["area"] is None:
            raise AccountingError(f"cell {name} has no area in the Liberty")
    return cells


def read_netlist(path):
    """Instances of each module as (module or cell, instance name)."""
    modules = {}
    current = None
    statement = ""
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri", "endmodule"}
    for line in Path(path).read_text().splitlines():
        if current is None:
            match = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
            if match:
                current = match.group(1)
                modules[current] = []
                statement = "" if ";" in line else line
            continue
        if statement:
            statement += " " + line
            if ";" in line:
                statement = ""
            continue
        if re.match(r"\s*endmodule\b", line):
            current = None
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if match and match.group(1) not in keywords:
            modules[current].append((match.group(1), match.group(2).lstrip("\\")))
        if ";" not in line and not re.match(r"\s*$", line):
            statement = line
    return modules


def base_module(name):
    """The module of the RTL that a variant of it was built from (m$1, m__hash)."""
    return re.sub(r"(\$\d+|__[0-9a-f]{6,})+$", "", name)


def is_wrapper(module):
    return any(fnmatch.fnmatch(base_module(module), pattern) for pattern in WRAPPERS)


def walk(modules, module, path, wrapper, leaves):
    for child, name in modules[module]:
        child_path = path + [(name, child)]
        if child in modules:
            walk(modules, child, child_path, wrapper or is_wrapper(child), leaves)
        else:
            leaves.append((child_path, wrapper))


def unit_of(path, wrapper, macros, blocks, top, keep_wrappers):
    """Unit of a leaf cell at this path, with the label and the name of the instance it belongs to."""
    cell = path[-1][1]
    if cell in blocks:
        return "block", cell, None, path[-1][0]
    if cell in macros:
        return "macro", cell, None, "/".join(name for name, _ in path)
    if keep_wrappers and wrapper:
        depth = next(index for index, (_, module) in enumerate(path) if is_wrapper(module))
        member = "/".join(name for name, _ in path[:depth + 1])
        return "unit", "wrappers", base_module(path[depth][1]), member
    if len(path) == 1 or is_wrapper(path[0][1]):
        return "unit", f"glue ({top})", None, None
    return "unit", base_module(path[0][1]), path[0][0], path[0][0]


def account(args):
    library = read_liberty(args.liberty)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise AccountingError(f"no module {args.top} in {args.netlist}")
    leaves = []
    walk(modules, args.top, [], False, leaves)
    if not leaves:
        raise AccountingError(f"no cells under {args.top} in {args.netlist}")

    power = read_power(args.power) if args.power else None
    blocks = set(args.block or [])
    macros = {name for name in library if any(fnmatch.fnmatch(name, pattern) for pattern in args.macro)}

    rows = defaultdict(lambda: {"instances": set(), "cells": 0, "area": 0.0, "registers": 0, "power": 0.0})
    matched = 0
    for path, wrapper in leaves:
        cell = path[-1][1]
        if cell not in library and cell not in blocks:
            raise AccountingError(f"cell {cell} of {'/'.join(name for name, _ in path)} is in no Liberty")
        kind, unit, label, member = unit_of(path, wrapper, macros, blocks, args.top, args.wrappers)
        keys = [(kind, unit)]
        if label is not None:
            keys.append(("instance", f"{unit} {label}"))
        leaf_name = "/".join(name for name, _ in path)
        for key in keys:
            row = rows[key]
            if member is not None:
                row["instances"].add(member)
            if cell in blocks:
                continue
            row["cells"] += 1
            row["area"] += library[cell]["area"]
            row["registers"] += library[cell]["kind"] == "register"
            if power is not None and leaf_name in power:
                row["power"] += power[leaf_name]
        if power is not None and leaf_name in power:
            matched += 1
        elif power is not None and cell not in blocks:
            raise AccountingError(f"no power for {leaf_name} in {args.power}")

    for spec in args.block_figures or []:
        name, path = spec.split("=", 1)
        fill_block(rows, name, path)

    return rows, power, matched


def read_power(path):
    """Total power of each leaf instance, in mW, from the timer's instance report."""
    power = {}
    scale = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*unit\s+(\S+)", line)
        if match:
            scale = {"W": 1e3, "mW": 1.0, "uW": 1e-3, "nW": 1e-6}.get(match.group(1))
            if scale is None:
                raise AccountingError(f"unknown power unit {match.group(1)} in {path}")
            continue
        match = re.match(r"\s*leaf\s+(\S+)\s+(\S+)\s*$", line)
        if match:
            if scale is None:
                raise AccountingError(f"power before its unit in {path}")
            power[match.group(1)] = float(match.group(2)) * scale
    if not power:
        raise AccountingError(f"no instance power in {path}")
    return power


def fill_block(rows, name, path):
    """A hardened block counts with the totals of its own level's accounting, once per instance."""
    total = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] == "level":
                total = row
    if total is None:
        raise AccountingError(f"no level row in {path}")
    row = rows[("block", name)]
    count = len(row["instances"])
    if count == 0:
        raise AccountingError(f"no instance of {name} in the netlist")
    row["cells"] = count * int(total["cells"])
    row["area"] = count * float(total["area_um2"])
    row["registers"] = count * int(total["registers"])
    row["power"] = count * float(total["power_mw"]) if total["power_mw"] else 0.0


def flat_count(path, library):
    """Cells and registers of the flat synthesis without macros and hardened blocks, as its counts file lists them."""
    cells = 0
    registers = 0
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        if match and match.group(2).startswith("sg13g2_"):
            if match.group(2) not in library:
                raise AccountingError(f"cell {match.group(2)} of {path} is in no Liberty")
            cells += int(match.group(1))
            registers += int(match.group(1)) * (library[match.group(2)]["kind"] == "register")
    if cells == 0:
        raise AccountingError(f"no cell counts in {path}")
    return cells, registers


def layout_additions(path, library, used_names=None):
    """Spare cells, the buffers of the spare trees and decap of a layout's DEF, which the flow adds after
    synthesis, with the spare cells by kind and how many of each a metal fix has used."""
    def empty():
        return {"cells": 0, "area": 0.0, "registers": 0}

    found = {"spare cells": empty(), "spare trees": empty(), "decap": empty()}
    kinds = {}
    groups = set()
    spares = {}
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        raise AccountingError(f"no COMPONENTS in {path}")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), flags=re.M):
        spare = re.match(r"spare_g(\d+)_(\w+)_\d+$", name)
        if spare:
            kind = "spare cells"
            groups.add(spare.group(1))
            spares[name] = spare.group(2)
            kinds.setdefault(spare.group(2), dict(empty(), masters=set(), used=0))["masters"].add(master)
        elif name.startswith("spare_"):
            kind = "spare trees"
        elif master.startswith("sg13g2_decap"):
            kind = "decap"
        else:
            continue
        if master not in library:
            raise AccountingError(f"cell {master} of {path} is in no Liberty")
        for row in [found[kind]] + ([kinds[spare.group(2)]] if spare else []):
            row["cells"] += 1
            row["area"] += library[master]["area"]
            row["registers"] += library[master]["kind"] == "register"
    if not found["spare cells"]["cells"]:
        raise AccountingError(f"no spare cells in {path}")

    for name in used_names or []:
        if name not in spares:
            raise AccountingError(f"used spare {name} is no spare cell of {path}")
        kinds[spares[name]]["used"] += 1
    found["spare cells"]["groups"] = len(groups)
    found["spare cells"]["used"] = len(used_names or [])
    return found, kinds


def read_spare_use(path):
    """Instance names of the spares that a metal fix uses, one a line."""
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        if not re.fullmatch(r"spare_g\d+_\w+_\d+", name):
            raise AccountingError(f"{path} line {number}: {name!r} is not a spare cell name")
        if name in names:
            raise AccountingError(f"{path} line {number}: {name} is listed twice")
        names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="pattern of macro cells")
    parser.add_argument("--block", action="append", help="hardened block cell")
    parser.add_argument("--block-figures", action="append", help="BLOCK=CSV of the block's own accounting")
    parser.add_argument("--wrappers", action="store_true", help="count wrappers as a unit of their own")
    parser.add_argument("--power", help="leaf power report of the timer")
    parser.add_argument("--flat-counts", required=True, help="cell counts of the level's flat synthesis")
    parser.add_argument("--layout", help="the level's routed DEF, whose spare cells and decap are counted apart")
    parser.add_argument("--spare-use", help="instance names of the spares that a metal fix uses, one a line")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        rows, power, matched = account(args)
        flat = flat_count(args.flat_counts, read_liberty(args.liberty))
        used = read_spare_use(args.spare_use) if args.spare_use else None
        if used is not None and not args.layout:
            raise AccountingError("--spare-use needs --layout")
        additions = layout_additions(args.layout, read_liberty(args.liberty), used) if args.layout else None
    except (AccountingError, OSError) as error:
        print(f"unit accounting: FAIL: {error}", file=sys.stderr)
        return 1

    write_outputs(args, rows, power, matched, flat, additions)
    return 0


def write_outputs(args, rows, power, matched, flat, additions=None):
    units = [(key, row) for key, row in rows.items() if key[0] in ("unit", "block", "macro")]
    own = [row for key, row in units if key[0] == "unit"]
    def sum_of(members):
        return {
            "instances": set(),
            "cells": sum(row["cells"] for row in members),
            "area": sum(row["area"] for row in members),
            "registers": sum(row["registers"] for row in members),
            "power": sum(row["power"] for row in members),
        }

    total = sum_of(own)
    level = sum_of([row for key, row in units])
    with_power = power is not None
    repeated = {unit for (kind, unit), row in rows.items() if kind == "unit" and len(row["instances"]) > 1}

    def record(kind, unit, row, instances):
        return {
            "level": args.level, "kind": kind, "unit": unit, "instances": instances,
            "cells": row["cells"], "area_um2": f"{row['area']:.1f}", "registers": row["registers"],
            "power_mw": f"{row['power']:.4f}" if with_power else "",
        }

    records = []
    for (kind, unit), row in sorted(rows.items(), key=lambda item: (item[0][0] != "unit", item[0][1])):
        if kind == "instance" and unit.split()[0] not in repeated:
            continue
        records.append(record(kind, unit, row, len(row["instances"]) or 1))
    records.append(record("total", "standard cells", total, 1))
    records.append(record("level", "with macros and blocks", level, 1))

    # Spare cells, their trees and decap come from the layout and count in no unit or total.
    found, kinds = additions or ({}, {})
    for kind, row in found.items():
        extra = {"power_mw": ""}
        if kind == "spare cells":
            extra.update(instances=row["groups"], used=row["used"], left=row["cells"] - row["used"])
        records.append(record(kind.split()[0], kind, dict(row, power=0.0), 1) | extra)
    for kind, row in sorted(kinds.items()):
        records.append(record("spare kind", f"spare {kind}", dict(row, power=0.0), 1)
                       | {"power_mw": "", "used": row["used"], "left": row["cells"] - row["used"]})

    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(records)

    lines = [f"Unit accounting of {args.level}", ""]
    header = f"{'unit':<34} {'inst':>5} {'cells':>7} {'area um2':>11} {'share':>6} {'regs':>6} {'power mW':>9} {'share':>6}"
    listed = [(key, row) for key, row in units]
    all_area = sum(row["area"] for key, row in listed)
    all_power = sum(row["power"] for key, row in listed)

    def line(name, row):
        area_share = 100 * row["area"] / all_area if all_area else 0
        power_text = f"{row['power']:9.3f} {100 * row['power'] / all_power:5.1f}%" if with_power and all_power else f"{'':>9} {'':>6}"
        return (f"{name:<34} {len(row['instances']) or 1:>5} {row['cells']:>7} {row['area']:>11.1f} "
                f"{area_share:5.1f}% {row['registers']:>6} {power_text}")

    for title, measure in [("by area", "area"), ("by power", "power")]:
        if measure == "power" and not with_power:
            lines += ["Ranked by power: not run (no activity given)", ""]
            continue
        lines += [f"Ranked {title}", header]
        for key, row in sorted(listed, key=lambda item: -item[1][measure]):
            lines.append(line(key[1], row))
        lines.append("")

    lanes = sorted(((key, row) for key, row in rows.items() if key[0] == "instance" and key[1].split()[0] in repeated),
                   key=lambda item: item[0][1])
    if lanes:
        lines += ["Instances of repeated units", header]
        for key, row in lanes:
            lines.append(line(key[1], row))
        lines.append("")

    lines.append(f"standard cells of the level: {total['cells']} cells, {total['area']:.1f} um2, "
                 f"{total['registers']} registers")
    cells, registers = flat
    lines.append(f"flat synthesis of the level: {cells} cells and {registers} registers, so the kept hierarchy has "
                 f"{total['cells'] - cells:+d} cells ({100 * (total['cells'] - cells) / cells:+.2f}%) and "
                 f"{total['registers'] - registers:+d} registers")
    if additions:
        spare = found["spare cells"]
        trees = found["spare trees"]
        decap = found["decap"]
        lines.append(f"spare cells of the layout, in no unit: {spare['cells']} cells in {spare['groups']} groups "
                     f"({100 * spare['cells'] / cells:.2f}% of the flat synthesis), {spare['area']:.1f} um2, "
                     f"{spare['registers']} registers, {spare['used']} used and {spare['cells'] - spare['used']} left")
        lines.append(f"buffers of the spare trees, in no unit: {trees['cells']} cells, {trees['area']:.1f} um2")
        lines.append(f"decap of the layout, in no unit: {decap['cells']} cells, {decap['area']:.1f} um2")
    if with_power:
        lines.append(f"workload power of the standard cells: {total['power']:.3f} mW, and with the macros and "
                     f"blocks: {level['power']:.3f} mW ({matched} cells with a figure)")
    if additions:
        source = f"used spares from {args.spare_use}" if args.spare_use else "no list of used spares, so every spare is left"
        lines += ["", f"Spare cells by kind ({source})",
                  f"{'kind':<14} {'cell':<18} {'placed':>6} {'used':>5} {'left':>5} {'area um2':>9}"]
        for kind, row in sorted(kinds.items(), key=lambda item: (-item[1]["registers"], item[0])):
            lines.append(f"{kind:<14} {'/'.join(sorted(row['masters'])):<18} {row['cells']:>6} {row['used']:>5} "
                         f"{row['cells'] - row['used']:>5} {row['area']:>9.1f}")
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
