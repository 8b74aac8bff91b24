# ----------------------------------------------------------------------------
# rev2_route.tcl   Revision 2: routes the changed nets, every other net held
# ----------------------------------------------------------------------------

# A scratch session read from the edited DEF. Every net but those whose pins
# the change alters becomes special, its wires turned into special wiring of
# the same shapes, which the router keeps as they are and routes around. The
# changed nets are routed on the layers of REV2_SIGNAL_LAYERS alone, and their
# wires are written out for rev2_splice.tcl, which puts them into the edited
# database. Nothing of this session is kept but those wires.

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_rev2_edit.def

set block [ord::get_db_block]

set routed [dict create]
set names [open $::env(RESULTS_DIR)/6_0_rev2_nets.txt]
foreach name [split [string trim [read $names]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        utl::error FLW 986 "net $name is not a signal net of the edited DEF"
    }
    dict set routed $name $net
}
close $names

# ----------------------------------------------------------------------------
# Hold every other net
# ----------------------------------------------------------------------------

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

# A wire's shapes, each as layer or via and box
proc wire_shapes {wire} {
    global shape shapes
    set found [dict create]
    if {$wire eq "NULL"} {
        return $found
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set what [$via getName]
        } else {
            set what [[$shape getTechLayer] getName]
        }
        dict set found [list $what [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
    }
    return $found
}

# The part of its wire that each changed net kept from the release
set kept [dict create]
dict for {name net} $routed {
    dict set kept $name [wire_shapes [$net getWire]]
}

set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
utl::info FLW 987 "$held nets held as special wiring ($boxes shapes), [dict size $routed] nets to route on $::env(REV2_SIGNAL_LAYERS)"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The router routes anew a net with wire above its top layer, so the
# routing layers reach the highest layer of a kept wire, and the changed nets
# are asked to keep their new wires on REV2_SIGNAL_LAYERS
lassign [split $::env(REV2_SIGNAL_LAYERS) -] bottom top
set tech [[ord::get_db] getTech]
set highest [$tech findLayer $top]
dict for {name kept_shapes} $kept {
    foreach key [dict keys $kept_shapes] {
        set layer [$tech findLayer [lindex $key 0]]
        if {$layer eq "NULL"} {
            set layer [[$tech findVia [lindex $key 0]] getTopLayer]
        }
        if {[$layer getRoutingLevel] > [$highest getRoutingLevel]} {
            set highest $layer
        }
    }
}
utl::info FLW 987 "routing layers $bottom to [$highest getName], the highest of a kept wire; new wires asked on $::env(REV2_SIGNAL_LAYERS)"
set_routing_layers -signal $bottom-[$highest getName]
source $::env(PNR_NET_LAYERS)
net_layers $::env(REV2_SIGNAL_LAYERS) [dict values $routed]
global_route -verbose
detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $::env(REPORTS_DIR)/6_0_rev2_drc.rpt
set violations [detailed_route_num_drvs]

# ----------------------------------------------------------------------------
# The routed nets' wires, and the layers that they use
# ----------------------------------------------------------------------------

# One line per step of each wire as the database stores it: path LAYER TYPE,
# point X Y [EXT] ID, via NAME ID, tech_via NAME ID, junction ID TYPE,
# rect DX1 DY1 DX2 DY2, with ID the step's place for later junctions
set out [open $::env(RESULTS_DIR)/6_0_rev2_wires.txt w]
set layers [dict create]
set decoder [odb::dbWireDecoder]
dict for {name net} $routed {
    set wire [$net getWire]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$wire eq "NULL"} {
        # A net that the change leaves with one pin, such as the output of a
        # gate whose load moved to a spare, needs no wire
        if {$pins > 1} {
            utl::error FLW 988 "net $name has $pins pins and no wire after routing"
        }
        utl::info FLW 998 "net $name keeps $pins pin and needs no wire"
        puts $out [list open $name $pins]
        continue
    }
    puts $out [list net $name]
    $decoder begin $wire
    while 1 {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $::odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            dict incr layers $layer
            puts $out [list path $layer [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
            puts $out [list junction [$decoder getJunctionValue] [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            puts $out [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            puts $out [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            dict incr layers [$via getName]
            puts $out [list tech_via [$via getName] [$decoder getJunctionId]]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            dict incr layers [$via getName]
            puts $out [list via [$via getName] [$decoder getJunctionId]]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            puts $out [list rect {*}[$decoder getRect]]
        } else {
            utl::error FLW 989 "net $name: wire step $op is not one that this script copies"
        }
    }
    puts $out end
}
close $out

# The router may move a kept wire to make way: count what moved
set moved 0
dict for {name net} $routed {
    set now [wire_shapes [$net getWire]]
    set gone 0
    foreach key [dict keys [dict get $kept $name]] {
        if {![dict exists $now $key]} {
            incr gone
        }
    }
    if {$gone} {
        utl::info FLW 999 "net $name: $gone of [dict size [dict get $kept $name]] kept shapes moved"
        incr moved $gone
    }
}
utl::info FLW 999 "$moved kept shapes of the changed nets moved"

dict for {layer count} $layers {
    utl::info FLW 990 "routed wires: $count paths or vias on $layer"
}
if {$violations > 0} {
    utl::error FLW 981 "$violations routing violations left on $::env(REV2_SIGNAL_LAYERS)"
}
utl::info FLW 991 "[dict size $routed] nets routed on $::env(REV2_SIGNAL_LAYERS) with no violation, every other wire held"
