"""Copies the reference RTL with every module it declares renamed with a prefix."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("fixture", type=Path, help="folder with files.txt and the RTL it lists")
parser.add_argument("out", type=Path)
parser.add_argument("--prefix", default="release12_")
args = parser.parse_args()

names = (args.fixture / "files.txt").read_text().split()
sources = {name: (args.fixture / name).read_text() for name in names}

declaration = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
modules = sorted({module for text in sources.values() for module in declaration.findall(text)})
if not modules:
    sys.exit(f"no module declared in {args.fixture}")

# Only declarations and instantiations are renamed. Any other use of a module's name in the
# code would be renamed wrongly or not at all, so it stops the build.
alternatives = "|".join(modules)
declared = re.compile(rf"^(\s*module\s+)({alternatives})\b", re.MULTILINE)
instantiated = re.compile(
    rf"^(\s*)({alternatives})\b(?=\s*(#|\w+\s*(\[[^\]]*\]\s*)?\())", re.MULTILINE)
any_use = re.compile(rf"(?<![\w.$`])({alternatives})\b")
comment = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

args.out.mkdir(parents=True, exist_ok=True)
written = []
for name, text in sources.items():
    code = comment.sub(lambda match: re.sub(r"\S", " ", match.group(0)), text)
    positions = {match.start(2) for pattern in (declared, instantiated) for match in pattern.finditer(code)}
    stray = [match for match in any_use.finditer(code) if match.start(1) not in positions]
    if stray:
        line = code.count("\n", 0, stray[0].start()) + 1
        sys.exit(f"{name}:{line}: {stray[0].group(1)} is used other than as a module name")

    pieces = []
    last = 0
    for start in sorted(positions):
        pieces.append(text[last:start])
        pieces.append(args.prefix)
        last = start
    pieces.append(text[last:])
    target = args.out / Path(name).name
    target.write_text("".join(pieces))
    written.append(str(target))

print(" ".join(written))
