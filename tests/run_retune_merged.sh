#!/bin/sh
# Merge flag bench run

set -eu
: "${PDK_ROOT:?PDK_ROOT must name the PDK root}"
if [ $# -lt 1 ]; then
    echo "usage: [RTL_DIR=DIR] [BENCH_DEFINES=...] run_retune_merged.sh BUILD_DIR [PLUSARG...]" >&2
    exit 2
fi

BUILD_DIR=$(mkdir -p "$1" && cd "$1" && pwd)
BENCH_BUILD_JOBS=${BENCH_BUILD_JOBS:-4}
RTL_DIR=${RTL_DIR:+$(cd "$RTL_DIR" && pwd)}
shift
TOP=retune_merged_tb
cd "$(dirname "$0")/.."

# Take the design files of design.json, from RTL_DIR in place of rtl/ when it is given
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -n "$RTL_DIR" ]; then
    files=$(for file in $files; do
        case $file in
            rtl/*) echo "$RTL_DIR/${file#rtl/}" ;;
            *) echo "$file" ;;
        esac
    done)
fi

# Build the bench with the kit's SRAM and clock gate models
echo "building $TOP in $BUILD_DIR${RTL_DIR:+ from $RTL_DIR}"
# Compile at -O1 as the sign-off does, since the runs are short and the compile dominates
verilator --binary --timing -j "$BENCH_BUILD_JOBS" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN \
  ${BENCH_DEFINES:-} -f tb/kit.f $files tb/spc_tb_pkg.sv "tests/$TOP.sv" --top-module "$TOP" -Mdir "$BUILD_DIR/obj" \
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
