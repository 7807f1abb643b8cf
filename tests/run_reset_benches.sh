#!/bin/sh
# Reset crossing bench runs

set -eu
: "${PDK_ROOT:?PDK_ROOT must name the PDK root}"
if [ $# -lt 1 ]; then
    echo "usage: [RTL_DIR=DIR] [BENCH_DEFINES=...] [BENCHES=\"reset_write apb_split\"] run_reset_benches.sh BUILD_DIR [PLUSARG...]" >&2
    exit 2
fi

BUILD_DIR=$(mkdir -p "$1" && cd "$1" && pwd)
BENCH_BUILD_JOBS=${BENCH_BUILD_JOBS:-4}
BENCHES=${BENCHES:-reset_write apb_split}
RTL_DIR=${RTL_DIR:+$(cd "$RTL_DIR" && pwd)}
shift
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

# Build each bench with the kit's SRAM and clock gate models
for bench in $BENCHES; do
    top=${bench}_tb
    mkdir -p "$BUILD_DIR/$bench"
    echo "building $top in $BUILD_DIR/$bench${RTL_DIR:+ from $RTL_DIR}${BENCH_DEFINES:+ with $BENCH_DEFINES}"
    # Compile at -O1 as the sign-off does, since the runs are short and the compile dominates
    verilator --binary --timing -j "$BENCH_BUILD_JOBS" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN \
      ${BENCH_DEFINES:-} -f tb/kit.f $files tb/spc_tb_pkg.sv "tests/$top.sv" --top-module "$top" -Mdir "$BUILD_DIR/$bench/obj" \
      > "$BUILD_DIR/$bench/build.log" 2>&1 || { tail -40 "$BUILD_DIR/$bench/build.log"; exit 2; }
done

# Run each and judge it by its last line
status=0
for bench in $BENCHES; do
    top=${bench}_tb
    log="$BUILD_DIR/$bench/run.log"
    start=$(date +%s)
    "$BUILD_DIR/$bench/obj/V$top" "$@" > "$log" 2>&1 || true
    seconds=$(( $(date +%s) - start ))
    grep '^BENCH' "$log" | head -n 80
    verdict=$(grep -v '^- ' "$log" | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "$top pass, $seconds s"
    else
        echo "$top FAIL, $seconds s"
        status=1
    fi
done
exit $status
