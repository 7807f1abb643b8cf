#!/bin/sh
# Four-state reset check of the RTL in the simulator
set -eu

log=$1
shift
mkdir -p "$(dirname "$log")"
echo "reset-x: four-state run of $TOP after reset"
status=0
poppy sim --threads "${SIM_THREADS:-4}" -f tb/kit.f "$@" scripts/reset_x_tb.sv --top reset_x_tb --seed 1 \
    > "$log" 2>&1 || status=$?
grep -E "^reset_x:|ERROR" "$log" | head -20
if [ $status -eq 0 ] && grep -q "^reset_x: PASS" "$log"; then
    echo "reset-x: PASS"
    exit 0
fi
echo "reset-x: FAIL (exit $status, see $log)"
exit 1
