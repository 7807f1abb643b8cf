# Via resistance for extraction

# Set each cut layer's resistance to the technology LEF's value. The platform's layer RC script leaves the
# database's vias far below it (2 mOhm where the LEF gives 20 Ohm), and extraction would then take vias as shorts
proc restore_via_resistance {tech_lef} {
    set channel [open $tech_lef]
    set layer ""
    set type ""
    set count 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set type "" }
        regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
        if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr count
        }
    }
    close $channel
    if {!$count} { error "no cut layer resistance in $tech_lef" }
    puts "via resistance: $count cut layers set from $tech_lef"
}

