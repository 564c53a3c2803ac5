"""Static IR drop of each engine and the top together, against the specification's 3% per rail."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

RAIL_PCT = 3.0
ENGINE_PCT = 1.0
TOP_PCT = 2.0
RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class BudgetError(Exception):
    pass


def read_supply(run, rail):
    path = run / "ir" / f"{rail}.log"
    if not path.is_file():
        raise BudgetError(f"missing {path}")
    for line in path.read_text().splitlines():
        match = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V\s*$", line)
        if match:
            return float(match.group(1))
    raise BudgetError(f"no supply voltage in {path}")


def read_net_drops(run):
    path = run / "report.json"
    if not path.is_file():
        raise BudgetError(f"missing {path}")
    report = json.loads(path.read_text())
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        raise BudgetError(f"no ir items in {path}")

    drops = {}
    for item in ir["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"(\S+) % \(at most \S+\), (\S+) mV at ", item.get("text", ""))
        if not match:
            raise BudgetError(f"unparsed ir item {name} in {path}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(2))
    for rail in RAILS:
        if rail not in drops:
            raise BudgetError(f"no drop of {rail} in {path}")
    return drops


def read_terminal_voltages(run, rail, instances):
    path = run / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise BudgetError(f"missing {path}")
    voltages = {instance: [] for instance in instances}
    with open(path, newline="") as table:
        rows = csv.reader(table)
        if next(rows, None) != HEADER:
            raise BudgetError(f"unexpected header in {path}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise BudgetError(f"unparsed line {number} of {path}")
            try:
                voltage = float(row[5])
            except ValueError:
                voltage = math.nan
            if not math.isfinite(voltage):
                raise BudgetError(f"unparsed voltage on line {number} of {path}")
            if row[0] in voltages:
                voltages[row[0]].append(voltage)
    for instance, values in voltages.items():
        if not values:
            raise BudgetError(f"no {rail} terminal of {instance} in {path}")
    return voltages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off run folder")
    parser.add_argument("--engine", type=Path, required=True, help="the engine's sign-off run folder")
    parser.add_argument("--instances", nargs="+", required=True)
    args = parser.parse_args()

    try:
        supply = read_supply(args.top, "VDD")
        if read_supply(args.engine, "VDD") != supply:
            raise BudgetError("the engine and the top were analysed at different supplies")
        engine_drops = read_net_drops(args.engine)
        top_drops = read_net_drops(args.top)

        lines = []
        missed = 0
        for rail in RAILS:
            nominal = read_supply(args.top, rail)
            voltages = read_terminal_voltages(args.top, rail, args.instances)
            lines.append(f"{rail}: supply {supply:.3f} V, top worst {top_drops[rail]:.3f} mV, "
                         f"engine worst {engine_drops[rail]:.3f} mV")

            for instance in args.instances:
                # VDD drops below its nominal and VSS rises above it
                if rail == "VSS":
                    top_mv = (max(voltages[instance]) - nominal) * 1000
                else:
                    top_mv = (nominal - min(voltages[instance])) * 1000
                engine_mv = engine_drops[rail]
                total_mv = top_mv + engine_mv
                checks = [
                    ("top", top_mv, TOP_PCT),
                    ("engine", engine_mv, ENGINE_PCT),
                    ("sum", total_mv, RAIL_PCT),
                ]
                figures = []
                failed = []
                for label, value_mv, limit_pct in checks:
                    pct = value_mv / (supply * 1000) * 100
                    figures.append(f"{label} {value_mv:.3f} mV {pct:.4f}% (at most {limit_pct:g}%)")
                    if pct > limit_pct:
                        failed.append(label)
                verdict = "MISS " + ",".join(failed) if failed else "ok"
                missed += bool(failed)
                lines.append(f"{rail} {instance}: " + ", ".join(figures) + f": {verdict}")
    except (BudgetError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"IR budget FAIL: {error}")
        return 1

    print("\n".join(lines))
    if missed:
        print(f"IR budget FAIL: {missed} rail and engine pairs over budget")
        return 1
    print("IR budget PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
