#!/bin/sh
# Equivalence of the placed, scan-stitched netlist with the synthesized netlist
set -eu

netlist=$(realpath "$1")
synthesized=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
slow=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ram32=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ram64=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
rm -rf "$work"
mkdir -p "$work/in"

# Take the scan outputs off copies of both netlists: synthesis ties them low and the chains drive them
echo "equiv-place: copying both netlists without scan_out"
python3 scripts/drop_ports.py "$synthesized" "$work/in/synth.v" --top "$TOP" --port scan_out
python3 scripts/drop_ports.py "$netlist" "$work/in/place.v" --top "$TOP" --port scan_out

# Hold the shift enable low, so that every scan flop loads its functional data
cat > "$work/job.yaml" <<JOB
input_paths:
  - 'in/synth.v'
  - 'in/place.v'
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$slow', '$ram32', '$ram64']
mode: replace
clock: ['clk_dsp', 'pclk']
constants: {scan_en: 0}
control_rule: off
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1200}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

echo "equiv-place: proving $1 against $2"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equiv-place: PASS" ;;
    1) echo "equiv-place: FAIL, the placed netlist differs from the synthesized one (see $work/equiv.log)" ;;
    *) echo "equiv-place: FAIL, no answer (exit $status, see $work/equiv.log)" ;;
esac
exit $status
