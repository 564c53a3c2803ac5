#!/usr/bin/env python3
"""Compares two abstracts of one block: header, every pin and the obstructions, in any order of pins."""

import re
import sys


def read(path):
    text = open(path).read()
    if "\n  PIN " not in text:
        sys.exit(f"lef compare: {path} has no pin")
    head = text[:text.index("\n  PIN ")]
    pins = dict(re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S))
    obstructions = re.search(r"\n  OBS\n(.*?)\n  END", text, re.S)
    return head, pins, obstructions.group(1) if obstructions else ""


before, after = read(sys.argv[1]), read(sys.argv[2])
differences = []
if before[0] != after[0]:
    differences.append("the macro's header differs")
for name in sorted(set(before[1]) | set(after[1])):
    if before[1].get(name) != after[1].get(name):
        differences.append(f"pin {name} differs")
if before[2] != after[2]:
    differences.append("the obstructions differ")
for line in differences[:20]:
    print("MISS " + line)
if differences:
    print(f"lef compare: FAIL, {len(differences)} differences")
    sys.exit(1)
print(f"lef compare: PASS, header, {len(before[1])} pins and the obstructions equal")
