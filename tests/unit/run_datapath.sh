#!/bin/bash
# Builds datapath_tb for EQ_TAPS 1 to 3, checks one trace per seed and makes sure that a
# corrupted trace fails the check.
# Usage: tests/unit/run_datapath.sh [WORK_DIR] [SEED ...]
#        (default build/unit/datapath, seeds 1 2 3)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit/datapath}
shift || true
seeds=${*:-1 2 3}
sources=(
  rtl/booth_recode.sv rtl/mult_carry_save.sv rtl/saturate.sv rtl/round_shift.sv rtl/complex_mult.sv
  rtl/sincos_rom.sv rtl/sincos_lookup.sv rtl/clock_gate.sv rtl/adc_capture.sv
  rtl/timing_recovery.sv rtl/nco.sv rtl/freq_derotator.sv rtl/lms_tap.sv rtl/pol_equalizer.sv
  rtl/sram_256x32.sv rtl/symbol_buffer.sv rtl/phase_derotator.sv rtl/snu_scaler.sv
  rtl/output_framer.sv rtl/qrx_datapath.sv
  tests/unit/models/ICGx1_ASAP7_75t_R.sv tests/unit/models/fakeram7_256x32.sv
  tests/unit/datapath_tb.sv
)

command -v verilator > /dev/null
command -v python3 > /dev/null
mkdir -p "$work"
cd "$root"

failed=0
passing=""
for taps in 1 2 3; do
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
      -DEQ_TAPS="$taps" --top-module datapath_tb -Mdir "$work/obj_$taps" -o datapath_tb \
      "${sources[@]}" > "$work/build_$taps.log" 2>&1; then
    tail -n 20 "$work/build_$taps.log"
    echo "EQ_TAPS=$taps: build FAILED"
    failed=1
    continue
  fi
  for seed in $seeds; do
    trace=$work/trace_${taps}_$seed.txt
    "$work/obj_$taps/datapath_tb" "+seed=$seed" "+trace=$trace" > "$work/run_${taps}_$seed.log" 2>&1
    if result=$(python3 tests/unit/check_datapath.py "$trace"); then
      echo "EQ_TAPS=$taps seed $seed: ${result##*$'\n'}"
      passing=${passing:-$trace}
    else
      echo "$result"
      echo "EQ_TAPS=$taps seed $seed: FAILED"
      failed=1
    fi
  done
done

# checker selftest: one equalizer output of a passing trace off by one LSB
if [ -z "$passing" ]; then
  echo "checker selftest: not run, no trace passed"
  exit 1
fi
python3 - "$passing" "$work/corrupted.txt" << 'EOF'
import sys

sys.path.insert(0, "tests/unit")
from check_datapath import OUTPUTS

column = OUTPUTS.index("eq_yx_i")
lines = open(sys.argv[1]).read().splitlines()
target = next(i for i, text in enumerate(lines) if text.split()[OUTPUTS.index("eq_strobe")] == "1")
fields = lines[target].split()
fields[column] = str(int(fields[column]) ^ 1)
lines[target] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print(f"line {target}: eq_yx_i set to {fields[column]}")
EOF
if python3 tests/unit/check_datapath.py "$work/corrupted.txt" > "$work/corrupted.log" ||
    ! grep -q "eq_yx_i is" "$work/corrupted.log"; then
  echo "checker selftest: FAILED (corrupted trace passed)"
  exit 1
fi
echo "checker selftest: corrupted trace fails ($(tail -n 1 "$work/corrupted.log"))"
exit $failed
