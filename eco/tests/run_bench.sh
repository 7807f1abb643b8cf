#!/bin/sh
# Merge flag bench run

set -eu
: "${PDK_ROOT:?PDK_ROOT must name the PDK root}"
if [ $# -lt 2 ]; then
    echo "usage: run_bench.sh SOURCE_DIR BUILD_DIR [PLUSARG...]" >&2
    exit 2
fi

SOURCE_DIR=$1
BUILD_DIR=$(mkdir -p "$2" && cd "$2" && pwd)
shift 2
TOP=retune_merged_tb
cd "$SOURCE_DIR"

# Build the bench with the kit's SRAM and clock gate models
echo "building $TOP in $BUILD_DIR"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN \
  ${BENCH_DEFINES:-} -f tb/kit.f $files tb/spc_tb_pkg.sv "eco/tests/$TOP.sv" --top-module "$TOP" -Mdir "$BUILD_DIR/obj" \
  > "$BUILD_DIR/build.log" 2>&1 || { tail -40 "$BUILD_DIR/build.log"; exit 2; }

# Run it and judge by its last line
"$BUILD_DIR/obj/V$TOP" "$@" > "$BUILD_DIR/run.log" 2>&1 || true
grep '^BENCH' "$BUILD_DIR/run.log" | head -n 80
verdict=$(grep -v '^- ' "$BUILD_DIR/run.log" | tail -1)
if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$BUILD_DIR/run.log"; then
    echo "$TOP pass"
    exit 0
fi
echo "$TOP FAIL"
exit 1
