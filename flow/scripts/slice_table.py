"""Slice table and register names, as the slice placement and its RTL count read them."""
import re


def read_table(path):
    """Groups of the slice table as (group, pattern, first row), in table order."""
    entries = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise SystemExit(f"{path} line {number}: expected group, pattern and first row")
            pattern = re.compile(fields[1])
            if "bit" not in pattern.groupindex:
                raise SystemExit(f"{path} line {number}: the pattern has no (?P<bit>...) group")
            entries.append((fields[0], pattern, int(fields[2])))
    return entries


def register_name(name):
    """The register bit that a flop is named after: brackets unescaped, flop type removed."""
    return re.sub(r"\$_\w+_$", "", name.replace("\\", ""))


def classify(name, entries):
    """The first group whose pattern matches NAME, with its match and row, or None."""
    for group, pattern, first_row in entries:
        match = pattern.search(name)
        if match:
            return group, match, first_row + int(match.group("bit"))
    return None
