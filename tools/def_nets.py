#!/usr/bin/env python3
# Compare two DEF files net by net
#
# Usage: tools/def_nets.py BEFORE.def AFTER.def
# A net differs when its text in the NETS section differs. It counts as a TAPER-only change
# when the two texts agree once every TAPER keyword is dropped.
import re
import sys


def read_nets(path):
    nets = {}
    name = None
    in_section = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                in_section = True
            elif line.startswith("END NETS"):
                if name is not None:
                    nets[name] = "".join(text)
                return nets
            elif in_section and line.lstrip().startswith("- "):
                if name is not None:
                    nets[name] = "".join(text)
                name = line.split()[1]
                text = [line]
            elif in_section:
                if name is None:
                    sys.exit(f"{path}: text before the first net: {line.strip()}")
                text.append(line)
    sys.exit(f"{path}: no complete NETS section")


def without_taper(text):
    return re.sub(r"\s+TAPER\b", "", text or "")


before = read_nets(sys.argv[1])
after = read_nets(sys.argv[2])
differ = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
taper_only = [name for name in differ if without_taper(before.get(name)) == without_taper(after.get(name))]

print(f"nets_before {len(before)}")
print(f"nets_after {len(after)}")
print(f"nets_new {len(after.keys() - before.keys())}")
print(f"nets_gone {len(before.keys() - after.keys())}")
print(f"nets_differ {len(differ)}")
print(f"nets_differ_taper_only {len(taper_only)}")
print(f"nets_differ_in_shape {len(differ) - len(taper_only)}")
