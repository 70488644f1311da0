"""Slice table, slice rules and register names, as the slot stage and the slice check read them."""
import re


def _fields(path):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            yield number, line.split("\t")


def read_table(path):
    """Groups of the slice table as (group, pattern, first row), in table order."""
    entries = []
    for number, fields in _fields(path):
        if len(fields) != 3:
            raise SystemExit(f"{path} line {number}: expected group, pattern and first row")
        pattern = re.compile(fields[1])
        entries.append((fields[0], pattern, int(fields[2])))
    return entries


def read_rules(path):
    """Sliced units and the rules for their registers without a slot.

    Returns (units, rules): units as flattened instance prefixes, rules as (kind, pattern,
    text). An alias rule's text is the netlist name that replaces the pattern's match.
    """
    units = []
    rules = []
    for number, fields in _fields(path):
        if fields[0] == "unit" and len(fields) == 2:
            units.append(fields[1])
        elif fields[0] in ("exempt", "removed", "alias") and len(fields) == 3:
            rules.append((fields[0], re.compile(fields[1]), fields[2]))
        else:
            raise SystemExit(f"{path} line {number}: expected 'unit PREFIX' or KIND, pattern and text")
    if not units:
        raise SystemExit(f"{path} names no sliced unit")
    return units, rules


def register_name(name):
    """The register bit that a flop is named after: brackets unescaped, flop type removed."""
    return re.sub(r"\$_\w+_$", "", name.replace("\\", ""))


def rtl_registers(path):
    """Register bits of the elaborated RTL, from a 'select -list' of module/cell lines."""
    names = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            if "/" in line:
                names.append(register_name(line.split("/", 1)[1]))
    if not names:
        raise SystemExit(f"{path} lists no register")
    return names


def required(names, units, rules):
    """Every register bit of the sliced units as (rtl name, netlist name, kind, text).

    kind is 'slot' for a bit that needs a slot, or the kind of the first exempt or
    removed rule that matches it. Alias rules rename before the others are matched.
    """
    result = []
    for name in sorted(names):
        if not any(name.startswith(unit + ".") for unit in units):
            continue
        netlist = name
        for kind, pattern, text in rules:
            if kind == "alias":
                netlist = pattern.sub(text, netlist)
        found = ("slot", "")
        for kind, pattern, text in rules:
            if kind != "alias" and pattern.search(netlist):
                found = (kind, text)
                break
        result.append((name, netlist, found[0], found[1]))
    return result


def classify(name, entries):
    """The first group whose pattern matches NAME, with its match and row, or None.

    A pattern without a 'bit' group is a one-bit register, which sits in the first row.
    """
    for group, pattern, first_row in entries:
        match = pattern.search(name)
        if match:
            bit = int(match.group("bit")) if "bit" in pattern.groupindex else 0
            return group, match, first_row + bit
    return None


def vector_key(name, match):
    """The register vector of a bit: its name with the bit index replaced by '*'."""
    if "bit" not in match.re.groupindex:
        return name
    return name[:match.start("bit")] + "*" + name[match.end("bit"):]
