#!/bin/sh
# Pauridia-SPC testbench runs

set -eu
cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT must name the PDK root}"

BUILD_DIR=${BUILD_DIR:-build/tb}
SEED=${SEED:-1}
PERIOD_NS=${PERIOD_NS:-7.142}
TESTS=${*:-"workload converge retune_queue retune_phase prehop overlap restart_staged sat_angle reset_dsp reset_apb reset_both regs"}

# Build the bench with the kit's SRAM and clock gate models
mkdir -p "$BUILD_DIR"
echo "building in $BUILD_DIR"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN \
  -f tb/files.f --top-module spc_tb -Mdir "$BUILD_DIR/obj" \
  > "$BUILD_DIR/build.log" 2>&1 || { tail -40 "$BUILD_DIR/build.log"; exit 1; }

# Run each test and keep its log
failed=0
for test in $TESTS; do
  log="$BUILD_DIR/$test.log"
  start=$(date +%s.%N)
  "$BUILD_DIR/obj/Vspc_tb" "+test=$test" "+seed=$SEED" "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- ' "$log" | tail -1)
  seconds=$(echo "$end - $start" | bc)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-16s pass  %6.2f s\n' "$test" "$seconds"
  else
    printf '%-16s FAIL  %6.2f s  %s\n' "$test" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || echo "$verdict")"
    failed=1
  fi
done
exit $failed
