#!/bin/sh
# Builds the pixel path bench with Verilator and runs the listed cases.
# Usage: tests/unit/pixel/run.sh [verilator|four-state] [build folder]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-verilator}
build=${2:-$root/build/pixel}
mkdir -p "$build/$simulator"
build=$(cd "$build" && pwd)
work=$build/$simulator
cd "$root"

case "$simulator" in
  verilator)
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module pixel_tb -f tests/unit/pixel/files.f --Mdir "$work" -o pixel_tb > "$work/build.log" 2>&1
    run() { "$work/pixel_tb" "$@"; }
    ;;
  four-state)
    # the four-state simulator's command line comes from the tool settings (make four-state-unit)
    run() { $FOUR_STATE_SIM -f tests/unit/pixel/files.f --top pixel_tb --seed 1 "$@"; }
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac

# A case with a part after " -- " takes its beats from the reference model, which
# make_case.py runs with those options.
failures=0
mkdir -p "$build/cases"
while read -r name line; do
  case "$name" in
    ''|'#'*) continue ;;
  esac
  arguments=${line%% -- *}
  if [ "$arguments" != "$line" ]; then
    case_prefix=$build/cases/$name
    if ! python3 tests/unit/pixel/make_case.py "$case_prefix" ${line#* -- } > "$work/$name.model.log" 2>&1; then
      echo "FAIL $name (model, see $work/$name.model.log)"
      failures=$((failures + 1))
      continue
    fi
    arguments="$arguments +input=$case_prefix.in.hex +expect=$case_prefix.expect.hex"
  fi
  log="$work/$name.log"
  if run $arguments > "$log" 2>&1 && grep -q "pixel path passed" "$log"; then
    echo "PASS $name $(grep FIGURE "$log" | grep -v mismatches | grep -v framing | tr '\n' ' ')"
  else
    echo "FAIL $name (see $log)"
    failures=$((failures + 1))
  fi
done < tests/unit/pixel/cases.txt

echo "$failures failed"
[ "$failures" -eq 0 ]
