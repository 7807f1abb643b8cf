# Slew at every clock network pin of a layout, at one corner and mode

read_db $::env(LAYOUT_DB)
foreach lib [split $::env(CORNER_LIBS)] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(LAYOUT_SPEF)

# List each pin that the clocks reach, with its clocks and worst slew
set out [open $::env(SLEW_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} continue
        set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
        puts $out "[get_full_name $pin]\t[join $clocks ,]\t[get_property $pin slew_max]"
        incr count
    }
}
close $out
puts "clock slew: $count clock pins written to $::env(SLEW_OUT)"
