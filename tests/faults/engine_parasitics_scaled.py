"""deliberate test bug: the engine's slow-corner parasitics carry twenty times their capacitance."""

import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff_runs/rast_engine/parasitics/slow_1p08V_125C.spef"
section = None
lines = []
with open(path) as spef:
    for line in spef:
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
            if section == "*D_NET" and len(words) == 3:
                line = f"*D_NET {words[1]} {float(words[2]) * 20:g}\n"
        elif section == "*CAP" and len(words) in (3, 4):
            line = " ".join(words[:-1] + [f"{float(words[-1]) * 20:g}"]) + "\n"
        lines.append(line)
with open(path, "w") as spef:
    spef.writelines(lines)
print("scaled the capacitance of", path)
