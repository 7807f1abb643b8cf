#!/bin/sh
# Phase loop cases on the release bench

set -eu
cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT must name the PDK root}"
if [ $# -lt 1 ]; then
    echo "usage: [RTL_DIR=DIR] [DESIGN_JSON=FILE] run_pll_cases.sh BUILD_DIR [CASE...]" >&2
    exit 2
fi

ROOT=$(pwd)
BUILD_DIR=$(mkdir -p "$1" && cd "$1" && pwd)
shift
CASES=${*:-"pll_hold pll_pull"}
BENCH_BUILD_JOBS=${BENCH_BUILD_JOBS:-4}
PERIOD_NS=${PERIOD_NS:-7.142}
DESIGN_JSON=${DESIGN_JSON:-design.json}

# Take the lane count from the defines of the design description
DEFINES=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
defines = dict(design.get("defines") or {})
defines.update(design["bench"].get("defines") or {})
for name, value in defines.items():
    print("-D%s=%s" % (name, value))
' "$DESIGN_JSON")
SUFFIX=
case "$DEFINES" in *SPC_THREE_LANES*) SUFFIX=_lanes3 ;; esac

# Take the design from RTL_DIR in place of rtl/ when it is given
if [ -n "${RTL_DIR:-}" ]; then
    sed "s|^rtl/|$(cd "$RTL_DIR" && pwd)/|" tb/files.f > "$BUILD_DIR/files.f"
else
    cp tb/files.f "$BUILD_DIR/files.f"
fi

# Build the release bench as tb/run.sh does
echo "building the release bench in $BUILD_DIR${RTL_DIR:+ from $RTL_DIR}"
verilator --binary --timing -j "$BENCH_BUILD_JOBS" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN \
  $DEFINES -f "$BUILD_DIR/files.f" --top-module spc_tb -Mdir "$BUILD_DIR/obj" \
  > "$BUILD_DIR/build.log" 2>&1 || { tail -40 "$BUILD_DIR/build.log"; exit 2; }

# Run each case under the name of a plain vector case
# The release bench knows its vector cases by name, and sat_angle is one that
# adds no check of its own, so each case is linked in its place in a run folder.
failed=0
for name in $CASES; do
    data="$ROOT/tests/cases/$name$SUFFIX"
    [ -f "$data/expected.hex" ] || { echo "$name$SUFFIX: no vectors in tests/cases"; failed=1; continue; }
    run="$BUILD_DIR/run_$name"
    rm -rf "$run"; mkdir -p "$run/tests/cases"
    ln -s "$data" "$run/tests/cases/sat_angle$SUFFIX"
    (cd "$run" && "$BUILD_DIR/obj/Vspc_tb" +test=sat_angle "+period_ns=$PERIOD_NS" < /dev/null > run.log 2>&1) || true
    verdict=$(grep -v '^- ' "$run/run.log" | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$run/run.log"; then
        echo "$name$SUFFIX: pass"
    else
        echo "$name$SUFFIX: FAIL $(grep -m 1 'BENCH FAIL' "$run/run.log" || echo "$verdict")"
        failed=1
    fi
done
if [ $failed = 0 ]; then echo "pll cases: PASS"; else echo "pll cases: FAIL"; fi
exit $failed
