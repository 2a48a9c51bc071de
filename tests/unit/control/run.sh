#!/bin/sh
# usage: tests/unit/control/run.sh [build folder]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/control/unit}
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

passed=0
failed=0

# simulation benches
for bench in control pass_through clock_gate_order; do
  top=${bench}_tb
  if verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
       --Mdir "$build/$bench" --top-module "$top" -f "tests/unit/control/$bench.f" > "$build/$bench.build.log" 2>&1 \
     && "$build/$bench/V$top" +verilator+error+limit+1000 +verilator+seed+1 > "$build/$bench.log" 2>&1 \
     && grep -q "^[0-9]* passed, 0 failed$" "$build/$bench.log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    echo "FAIL $bench (see $build/$bench.log)"
    failed=$((failed + 1))
  fi
done

# PLL views against each other
# A patched copy of the sources has no views folder, so VIEWS_DIR names the project's.
VIEWS_DIR=${VIEWS_DIR:-$root/views}
export VIEWS_DIR
echo "pll_views: views from $VIEWS_DIR" > "$build/pll_views.log"
if openroad -no_init -exit tests/unit/control/check_pll_views.tcl >> "$build/pll_views.log" 2>&1 \
   && grep -q "^1 passed, 0 failed$" "$build/pll_views.log"; then
  echo "PASS pll_views"
  passed=$((passed + 1))
else
  echo "FAIL pll_views (see $build/pll_views.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
