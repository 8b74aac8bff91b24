# ----------------------------------------------------------------------------
# rc_correlation.tcl   Slack and slew under one parasitics source
# ----------------------------------------------------------------------------

foreach name {CORR_LIBS CORR_DB CORR_SDC CORR_SOURCE CORR_ENDS CORR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [list {*}$::env(CORR_LIBS) $::env(CORR_DB) $::env(CORR_SDC) $::env(CORR_ENDS)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
if {[info exists ::env(CORR_THREADS)]} {
    set_thread_count $::env(CORR_THREADS)
}
set count 50
if {[info exists ::env(CORR_COUNT)]} {
    set count $::env(CORR_COUNT)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(CORR_LIBS) {
    read_liberty $lib
}
read_db $::env(CORR_DB)
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch $::env(CORR_SOURCE) {
    spef {
        read_spef $::env(CORR_SPEF)
    }
    estimate {
        source $::env(CORR_RC)
        estimate_parasitics -global_routing
    }
    extract {
        # Cut resistances go on the technology, in ohms a cut, where the
        # extraction takes them from
        if {[info exists ::env(CORR_CUTS)]} {
            foreach {layer ohms} $::env(CORR_CUTS) {
                [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            }
        }
        # With metal values in ohms per um, the sheet resistance of each layer
        # is set from its default width and the extraction takes both metal
        # and cuts from the technology, since the rules carry no cut values
        set options {}
        if {[info exists ::env(CORR_METAL)] && $::env(CORR_METAL) ne ""} {
            set units [[ord::get_db_tech] getDbUnitsPerMicron]
            foreach {layer ohms} $::env(CORR_METAL) {
                set tech_layer [[ord::get_db_tech] findLayer $layer]
                $tech_layer setResistance [expr {$ohms * [$tech_layer getWidth] / double($units)}]
            }
            set options -lef_res
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(CORR_RULES) {*}$options
        set spef [file rootname $::env(CORR_OUT)].spef
        write_spef $spef
        read_spef $spef
    }
    default {
        error "unknown parasitics source $::env(CORR_SOURCE)"
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set out [open $::env(CORR_OUT) w]
puts $out "worst\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"

set ends [open $::env(CORR_ENDS)]
foreach name [split [string trim [read $ends]] \n] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        puts $out "missing\tslack\t$name"
        continue
    }
    puts $out "slack\t$name\t[format %.3f [get_property $pin slack_max]]"
}
close $ends

# Without a list of pins, the worst slews of this session are written, and
# later sessions take that list
if {[info exists ::env(CORR_PINS)] && $::env(CORR_PINS) ne ""} {
    if {![file readable $::env(CORR_PINS)]} {
        error "missing input $::env(CORR_PINS)"
    }
    set listed [open $::env(CORR_PINS)]
    foreach line [split [read $listed] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slew"} {
            continue
        }
        set name [lindex $fields 1]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts $out "missing\tslew\t$name"
            continue
        }
        puts $out "slew\t$name\t[format %.3f [get_property $pin slew_max]]"
    }
    close $listed
} else {
    set slews {}
    foreach pin [get_pins -of_objects [get_cells *]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 [expr {$count - 1}]] {
        puts $out "slew\t[lindex $entry 0]\t[format %.3f [lindex $entry 1]]"
    }
}

close $out
