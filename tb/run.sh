#!/bin/sh
# Pauridia-SPC testbench runs

set -eu
cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT must name the PDK root}"

BUILD_DIR=${BUILD_DIR:-build/tb}
SEED=${SEED:-1}
BENCH_BUILD_JOBS=${BENCH_BUILD_JOBS:-4}
PERIOD_NS=${PERIOD_NS:-7.142}
TESTS=${*:-"workload converge retune_queue retune_phase prehop overlap restart_staged sat_angle reset_dsp reset_apb reset_both regs"}
DESIGN_JSON=${DESIGN_JSON:-design.json}

# Take the lane count and top cell from the defines of the design description
DEFINES=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
defines = dict(design.get("defines") or {})
defines.update(design["bench"].get("defines") or {})
for name, value in defines.items():
    print("-D%s=%s" % (name, value))
' "$DESIGN_JSON")
[ -z "$DEFINES" ] || echo "defines of $DESIGN_JSON:" $DEFINES

# Take the design from RTL_DIR in place of rtl/ when it is given
if [ -n "${RTL_DIR:-}" ]; then
  RTL_DIR=$(cd "$RTL_DIR" && pwd)
  mkdir -p "$BUILD_DIR"
  sed "s|^rtl/|$RTL_DIR/|" tb/files.f > "$BUILD_DIR/files.f"
  echo "design from $RTL_DIR"
  verilator() {
    for arg in "$@"; do
      shift
      [ "$arg" = tb/files.f ] && arg="$BUILD_DIR/files.f"
      set -- "$@" "$arg"
    done
    command verilator "$@"
  }
fi

# Build the bench with the kit's SRAM and clock gate models
mkdir -p "$BUILD_DIR"
echo "building in $BUILD_DIR"
# Compile at -O1 as the sign-off does, since the runs are short and the compile dominates
verilator --binary --timing -j "$BENCH_BUILD_JOBS" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN \
  $DEFINES \
  -f tb/files.f --top-module spc_tb -Mdir "$BUILD_DIR/obj" \
  > "$BUILD_DIR/build.log" 2>&1 || { tail -40 "$BUILD_DIR/build.log"; exit 1; }

# Run whole plusargs entries as the sign-off does: design.json's when no test
# is named, else the arguments when they start with +. RUNS_OF keeps the
# entries of design.json that take one of its tests, alone or with +then.
# DESIGN_JSON takes the entries of another design description.
if [ $# -eq 0 ] || [ "${1#+}" != "$1" ]; then
  if [ $# -eq 0 ]; then
    python3 - "${RUNS_OF:-}" "$DESIGN_JSON" > "$BUILD_DIR/runs.txt" <<'EOF'
import json, sys
names = sys.argv[1].split()
for entry in json.load(open(sys.argv[2]))["bench"]["plusargs"]:
    words = entry.split()
    if not names or any("+test=" + name in words or "+then=" + name in words for name in names):
        print(entry)
EOF
    [ -s "$BUILD_DIR/runs.txt" ] || { echo "no run of $DESIGN_JSON takes ${RUNS_OF:-}"; exit 1; }
  else
    printf '%s\n' "$@" > "$BUILD_DIR/runs.txt"
  fi
  failed=0
  total=0
  while IFS= read -r entry; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$BUILD_DIR/$name.log"
    start=$(date +%s.%N)
    "$BUILD_DIR/obj/Vspc_tb" $entry "+period_ns=$PERIOD_NS" < /dev/null > "$log" 2>&1 || true
    end=$(date +%s.%N)
    verdict=$(grep -v '^- ' "$log" | tail -1)
    seconds=$(echo "$end - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      printf '%-44s pass  %6.2f s\n' "$name" "$seconds"
    else
      printf '%-44s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || echo "$verdict")"
      failed=1
    fi
  done < "$BUILD_DIR/runs.txt"
  printf '%-44s       %6.2f s\n' "all runs" "$total"
  exit $failed
fi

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
