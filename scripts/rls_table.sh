#!/bin/sh
# RLS reservation table

set -eu
cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT must name the PDK root}"

DESIGN_JSON=${DESIGN_JSON:-design.json}
BUILD_DIR=${BUILD_DIR:-build/rls/table}
FIRST=${FIRST:-32}
CYCLES=${CYCLES:-128}

# Take the defines and files of the design description, from RTL_DIR when it is given
mkdir -p "$BUILD_DIR"
rm -f "$BUILD_DIR/decode.txt" "$BUILD_DIR/table.rst" "$BUILD_DIR/block.txt"
python3 scripts/design_files.py "$DESIGN_JSON" > "$BUILD_DIR/files.f"
if [ -n "${RTL_DIR:-}" ]; then
  RTL_DIR=$(cd "$RTL_DIR" && pwd)
  sed -i "s|^rtl/|$RTL_DIR/|" "$BUILD_DIR/files.f"
  echo "rls table: design from $RTL_DIR"
fi
echo "rls table: $DESIGN_JSON, $(grep -c -v '^+' "$BUILD_DIR/files.f") files, defines:" $(grep '^+define+' "$BUILD_DIR/files.f" || echo none)

# Build the decode harness as the testbench is built
echo "rls table: building in $BUILD_DIR"
verilator --binary --timing -j "${BENCH_BUILD_JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN \
  -f tb/kit.f -f "$BUILD_DIR/files.f" tests/rls_table/rls_decode_tb.sv \
  --top-module rls_decode_tb -Mdir "$BUILD_DIR/obj" \
  > "$BUILD_DIR/build.log" 2>&1 || { tail -40 "$BUILD_DIR/build.log"; echo "rls table: FAIL the harness did not build"; exit 1; }

# Dump the decode, running past the failed assertions of a broken copy
echo "rls table: dumping $CYCLES cycles"
"$BUILD_DIR/obj/Vrls_decode_tb" "+dump=$BUILD_DIR/decode.txt" "+cycles=$CYCLES" +verilator+error+limit+100000 \
  < /dev/null > "$BUILD_DIR/sim.log" 2>&1 || { tail -20 "$BUILD_DIR/sim.log"; echo "rls table: FAIL the harness stopped"; exit 1; }
grep "^rls decode:" "$BUILD_DIR/sim.log" || true
assertions=$(grep -c "RLS schedule conflict" "$BUILD_DIR/sim.log" || true)
echo "rls table: the engine's own assertion failed $assertions times in the dump"

python3 scripts/rls_table.py --dump "$BUILD_DIR/decode.txt" --first "$FIRST" \
  --table "$BUILD_DIR/table.rst" --block "$BUILD_DIR/block.txt"
