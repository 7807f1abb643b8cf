#!/bin/sh
# Equivalence of the synthesized netlist with the RTL
set -eu

synth_dir=$(realpath "$1")
file_list=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
slow=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ram32=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ram64=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
work=$synth_dir/equiv
rm -rf "$work"
mkdir -p "$work/in"

# Write the reference and place the netlist one folder below the job
echo "equiv: writing the reference"
parameters=""
if [ -n "${LANES:-}" ]; then parameters="-G LANES=$LANES"; fi
defines=$(sed -n 's/^+define+/-D/p' "$file_list")
gatesyn ref --top "$TOP" --lib "$slow" --lib "$ram32" --lib "$ram64" $parameters $defines \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(grep -v '^+' "$file_list")
cp "$synth_dir/synth.v" "$work/in/net.v"
cp -r "$synth_dir/stages" "$work/in/stages"

# Let an x of the reference take any value where the findings show x or open cases
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)' "$work/in/findings.txt"; then golden_x=dont_care; fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$slow', '$ram32', '$ram64']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_dsp', 'pclk']
control_rule: off
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-3600}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

echo "equiv: proving $synth_dir/synth.v against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equiv: PASS" ;;
    1) echo "equiv: FAIL, the netlist differs from the RTL (see $work/equiv.log)" ;;
    *) echo "equiv: FAIL, no answer (exit $status, see $work/equiv.log)" ;;
esac
exit $status
