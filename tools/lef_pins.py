"""Compares the pins of two LEF abstracts: name, direction, use, and each port's layers and shapes.

Usage: python3 tools/lef_pins.py OLD.lef NEW.lef
Prints each difference and exits 1 on any, or when a file holds no pin.
"""
import re
import sys


def pins(path):
    found = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            name = words[1]
            found[name] = {"direction": None, "use": None, "shapes": []}
        elif name is None:
            continue
        elif words[0] == "END" and words[1:] == [name]:
            name = None
        elif words[0] == "DIRECTION":
            found[name]["direction"] = words[1]
        elif words[0] == "USE":
            found[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                sys.exit(f"{path}: a shape of pin {name} has no layer")
            numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
            found[name]["shapes"].append((layer, words[0], tuple(float(n) for n in numbers)))
    if name is not None:
        sys.exit(f"{path}: pin {name} has no END")
    if not found:
        sys.exit(f"{path}: no PIN found")
    for pin in found.values():
        pin["shapes"].sort()
    return found


if len(sys.argv) != 3:
    sys.exit("usage: lef_pins.py OLD.lef NEW.lef")
old, new = pins(sys.argv[1]), pins(sys.argv[2])
differences = 0
for name in sorted(set(old) | set(new)):
    if name not in new:
        print(f"pin {name}: only in {sys.argv[1]}")
    elif name not in old:
        print(f"pin {name}: only in {sys.argv[2]}")
    elif old[name] != new[name]:
        print(f"pin {name}: {old[name]} against {new[name]}")
    else:
        continue
    differences += 1
print(f"{len(old)} and {len(new)} pins, {differences} differ")
sys.exit(1 if differences else 0)
