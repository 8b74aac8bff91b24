# ----------------------------------------------------------------------------
# rev2_splice.tcl   Revision 2: the routed nets' wires into the edited database
# ----------------------------------------------------------------------------

# Reads the database of rev2.tcl, in which the changed nets have no wire, and
# gives each of them the wire that rev2_route.tcl routed, step by step. Every
# other wire of the database is the release 1.2 top's, untouched.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_rev2_edit.odb ../$::env(REV2_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc tech_layer {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        utl::error FLW 992 "no layer $name"
    }
    return $layer
}

set encoder [odb::dbWireEncoder]
set spliced 0
set steps 0
set wires [open $::env(RESULTS_DIR)/6_0_rev2_wires.txt]
while {[gets $wires line] >= 0} {
    set fields [lassign $line kind]
    switch -- $kind {
        net {
            set name [lindex $fields 0]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 993 "net $name is not in the edited database"
            }
            # The part of the release wire that the net kept is in the routed
            # wire too, which replaces it
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $encoder begin [odb::dbWire_create $net]
            set ids [dict create]
        }
        open {
            set net [$block findNet [lindex $fields 0]]
            if {$net eq "NULL" || [$net getWire] ne "NULL"
                    || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                utl::error FLW 993 "net [lindex $fields 0] was left without a wire but needs one"
            }
            incr spliced
        }
        path {
            lassign $fields layer type
            $encoder newPath [tech_layer $layer] $type
        }
        junction {
            lassign $fields id type
            $encoder newPath [dict get $ids $id] $type
        }
        point {
            lassign $fields x y id
            dict set ids $id [$encoder addPoint $x $y]
        }
        point_ext {
            lassign $fields x y ext id
            dict set ids $id [$encoder addPoint $x $y $ext]
        }
        tech_via {
            lassign $fields name id
            set via [$tech findVia $name]
            if {$via eq "NULL"} {
                utl::error FLW 994 "no via $name in the technology"
            }
            dict set ids $id [$encoder addTechVia $via]
        }
        via {
            lassign $fields name id
            set via [$block findVia $name]
            if {$via eq "NULL"} {
                utl::error FLW 994 "no via $name in the design"
            }
            dict set ids $id [$encoder addVia $via]
        }
        rect {
            $encoder addRect {*}$fields
        }
        end {
            $encoder end
            incr spliced
        }
        default {
            utl::error FLW 995 "unknown wire step: $line"
        }
    }
    incr steps
}
close $wires

# Every net of the change must now be routed
set names [open $::env(RESULTS_DIR)/6_0_rev2_nets.txt]
set expected [split [string trim [read $names]] \n]
close $names
foreach name $expected {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        utl::error FLW 996 "net $name got no wire"
    }
}
if {$spliced != [llength $expected]} {
    utl::error FLW 996 "$spliced wires for [llength $expected] nets"
}
utl::info FLW 997 "$spliced changed nets spliced into the edited database ($steps wire steps)"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_rev2.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_rev2.spef
    utl::info FLW 984 [format "rev2 %s: setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
