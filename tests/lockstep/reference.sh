#!/bin/sh
# Release 1.2's RTL for the lock-step comparison, taken from the release commit
# Usage: tests/lockstep/reference.sh write|check [FIXTURE]   (default tests/fixtures/release_1_2)
set -eu
cd "$(dirname "$0")/../.."

commit=e66d743005470469123607b7efdcecefe551dac9
mode=${1:-}
fixture=${2:-tests/fixtures/release_1_2}
case $mode in
  write|check) ;;
  *) echo "usage: $0 write|check [FIXTURE]" >&2; exit 2 ;;
esac

if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
  echo "FAIL release commit $commit is not in this clone (a shallow clone lacks it)"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# release 1.1.1's RTL with the LMS hold patch, as the release commit holds them
git archive "$commit" rtl eco/lms_hold_rtl.patch design.json | tar -x -C "$work"
patch -p1 --forward --no-backup-if-mismatch --quiet -d "$work" < "$work/eco/lms_hold_rtl.patch"
mkdir -p "$work/out"
cp -r "$work/rtl" "$work/out/rtl"

# compile order from the release's design.json
python3 - "$work/design.json" > "$work/out/files.txt" <<'PY'
import json
import sys

for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
PY

if [ "$mode" = write ]; then
  rm -rf "$fixture/rtl" "$fixture/files.txt"
  mkdir -p "$fixture"
  cp -r "$work/out/rtl" "$work/out/files.txt" "$fixture/"
  echo "wrote $fixture from $commit"
  exit 0
fi

if diff -r "$work/out/rtl" "$fixture/rtl" > "$work/diff.txt" && diff "$work/out/files.txt" "$fixture/files.txt" >> "$work/diff.txt"; then
  echo "PASS $fixture equals release 1.2's RTL from $commit"
else
  head -n 40 "$work/diff.txt"
  echo "FAIL $fixture differs from release 1.2's RTL at $commit"
  exit 1
fi
