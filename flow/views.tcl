# Pauridia-SPC hand-off views of one database

set top $::env(TOP)
set out $::env(VIEW_OUT)
set step $::env(VIEW_STEP)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

proc fail {message} {
    puts "VIEWS FAIL: $message"
    exit 1
}

read_db $::env(VIEW_LAYOUT)
set block [ord::get_db_block]

if {$step eq "abstract"} {
    # Write the abstract and both netlists, which no corner changes
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    write_verilog -remove_cells $fill_cells $out/$top.v
    write_verilog -include_pwr_gnd $out/$top.pg.v

    # Check that each supply pin of the abstract holds every TopMetal2 strap of its net
    set channel [open $out/$top.lef]
    set lef [read $channel]
    close $channel
    foreach net {VDD VSS} {
        set straps 0
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr straps }
                }
            }
        }
        if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $lef -> body]} { fail "the abstract has no pin $net" }
        set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
        if {![string match "*USE $use ;*" $body]} { fail "pin $net of the abstract is not USE $use" }
        if {![regexp {LAYER TopMetal2 ;\n((?:\s+RECT[^\n]*\n?)+)} $body -> rects]} { fail "pin $net of the abstract has no TopMetal2 shape" }
        set shapes [regexp -all {RECT} $rects]
        if {!$straps || $shapes != $straps} { fail "pin $net of the abstract has $shapes TopMetal2 shapes, the layout $straps" }
        puts "views: supply pin $net on TopMetal2, $shapes shapes"
    }
    puts "views: abstract and netlists written"
    exit
}

# Load this corner alone, so that no view takes another corner's delays
set corner $step
set macro_corner [dict get {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters { read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib }

# Extract after the Liberty is read: the extraction depends on the Liberty loaded, so each corner's SPEF differs slightly
set spef $out/${top}_$corner.spef
source flow/via_resistance.tcl
restore_via_resistance $::env(VIEW_TECH_LEF)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $out/work/${top}_$corner.nominal.spef

# Scale the capacitance to the corner's RC, as sign-off does: maximum at slow, minimum at fast
set factor [dict get [list slow_1p08V_125C $::env(VIEW_RC_MAX) typ_1p20V_25C 1.0 fast_1p32V_m40C $::env(VIEW_RC_MIN)] $corner]
exec python3 scripts/scale_spef.py $out/work/${top}_$corner.nominal.spef $out/work/${top}_$corner.spef --cap $factor >@ stdout
file delete $out/work/${top}_$corner.nominal.spef

# Name the extraction rules and the corner in the SPEF head
set source [open $out/work/${top}_$corner.spef]
set target [open $spef w]
puts $target [gets $source]
puts $target "// Extraction rules: $::env(VIEW_RULES_NAME)"
puts $target "// Corner: $corner, its Liberty loaded during extraction, capacitance times $factor"
fcopy $source $target
close $source
close $target
file delete $out/work/${top}_$corner.spef
read_spef $spef
report_parasitic_annotation

# Read the constraints without the port drivers, which would count into every arc
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
puts "views: corner $corner written"
