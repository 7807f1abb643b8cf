# Pauridia-SPC synthesis

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# Read the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Read the technology LEF so that wires are estimated from the layers, not from a wire-load model
# The updated kit's copy where the product is built on it
if {[info exists ::env(SYNTH_TECH_LEF)] && $::env(SYNTH_TECH_LEF) ne ""} {
    read_lef -tech $::env(SYNTH_TECH_LEF)
} else {
    read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Bar cells that layout adds or that the scan plan reserves
set_dont_use [split $::env(DONT_USE_CELLS)]

# Collect the sources from the file list
set sources {}
set includes {}
set defines {}
set list [open $::env(RTL_FILE_LIST)]
foreach line [split [read $list] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.*)$} $word -> dir]} {
            lappend includes [string trimright $dir +]
        } elseif {[regexp {^\+define\+(.*)$} $word -> define]} {
            lappend defines $define
        } else {
            lappend sources $word
        }
    }
}
close $list

# Keep every module apart when asked, still optimized across its borders, to count cells by unit
set keep_hierarchy [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY) eq "1"}]
if {$keep_hierarchy} {
    set_keep_hierarchy -all -across
}

# Read the RTL
set options [list -top $top]
foreach dir $includes { lappend options -include $dir }
foreach define $defines { lappend options -define $define }
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend options -parameter LANES=$::env(LANES)
}
read_rtl {*}$options {*}$sources

# Keep every register of the RTL, under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the constraints
set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SDC_FILE)

# Map
synthesize -stages $out_dir/stages

# Write the netlist and reports, the netlist flat in either case, each cell of a kept module named with its path
if {$keep_hierarchy} {
    write_netlist -flat -paths $out_dir/synth.v
} else {
    write_netlist $out_dir/synth.v
}
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
