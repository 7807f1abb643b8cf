# Pauridia-SPC hand-off views of one database

set top $::env(TOP)
set out $::env(VIEW_OUT)
set step $::env(VIEW_STEP)
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

proc fail {message} {
    puts "VIEWS FAIL: $message"
    exit 1
}

if {$step eq "extract"} {
    # Extract once at nominal capacitance, from the DEF and the LEFs that sign-off reads, with the tech LEF's
    # via resistance and no Liberty, as sign-off does
    foreach lef $::env(VIEW_LEFS) { read_lef $lef }
    read_def $::env(VIEW_DEF)
    source flow/via_resistance.tcl
    restore_via_resistance $::env(VIEW_TECH_LEF)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef $::env(VIEW_SPEF)
    puts "views: nominal parasitics written"
    exit
}

read_db $::env(VIEW_LAYOUT)
set block [ord::get_db_block]

if {$step eq "abstract"} {
    # Write the abstract and both netlists, which no corner changes
    write_abstract_lef -bloat_occupied_layers $out/work/$top.whole.lef
    write_verilog -remove_cells $fill_cells $out/$top.v
    write_verilog -include_pwr_gnd $out/$top.pg.v

    # Check that each supply pin of the abstract holds every TopMetal2 strap of its net
    set channel [open $out/work/$top.whole.lef]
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

# Load one corner and mode alone, so that no model takes another corner's delays
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# Read the plain constraints without port drivers, which would count into every arc
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_MODEL)
puts "views: model $::env(VIEW_LIBRARY) written"
