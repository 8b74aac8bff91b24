# ----------------------------------------------------------------------------
# stacks.tcl   Supply stacks from M5 to M8 that end with more V7 than V6 rows
# ----------------------------------------------------------------------------

# Where an M5 strap ends under an M8 strap, the grid builder fits fewer rows
# of V5 and V6 cuts into the shorter crossing than of V7, and the end cuts of
# V7 then lie outside the M7 piece, whose enclosure the rules require. Such a
# stack, at the end of a strap that has full stacks along the rest of its
# length, is taken out whole: its V5, V6 and V7 vias stand at one origin,
# and the M6 and M7 patches that the builder drew inside it go with them.

set block [ord::get_db_block]

proc stack_level {name} {
    foreach {pattern level} {{^VIA56} 5 {^via6_7} 6 {^via7_8} 7} {
        if {[regexp $pattern $name]} {
            return $level
        }
    }
    return 0
}

set removed 0
set stacks 0
set patches_removed 0
foreach net_name {VDD VSS} {
    set removed_boxes {}
    set net [$block findNet $net_name]
    set levels [dict create]
    set patches {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[[$sbox getTechLayer] getName] in {M6 M7}} {
                    lappend patches $sbox
                }
                continue
            }
            # A stack may start with a single cut of the technology's own via
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set name [[$sbox getTechVia] getName]
                set rows 1
                set cols 1
            } else {
                set name [$via getName]
                set params [$via getViaParams]
                set rows [$params getNumCutRows]
                set cols [$params getNumCutCols]
            }
            set level [stack_level $name]
            if {$level == 0} {
                continue
            }
            dict set levels [join [$sbox getViaXY] ,] $level [list $sbox $rows $cols]
        }
    }
    dict for {origin stack} $levels {
        if {![dict exists $stack 7]} {
            continue
        }
        incr stacks
        lassign [dict get $stack 7] - rows7 cols7
        set rows6 -1
        set cols6 -1
        if {[dict exists $stack 6]} {
            lassign [dict get $stack 6] - rows6 cols6
        }
        if {$rows6 == $rows7 && $cols6 == $cols7} {
            continue
        }
        set box {}
        dict for {level entry} $stack {
            set sbox [lindex $entry 0]
            set edges [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {$box eq {}} {
                set box $edges
            } else {
                set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                             [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
            }
            odb::dbSBox_destroy $sbox
        }
        lappend removed_boxes $box
        incr removed
    }
    # Patches that lie wholly inside a removed stack
    foreach sbox $patches {
        foreach box $removed_boxes {
            lassign $box x0 y0 x1 y1
            if {[$sbox xMin] >= $x0 && [$sbox yMin] >= $y0 && [$sbox xMax] <= $x1 && [$sbox yMax] <= $y1} {
                odb::dbSBox_destroy $sbox
                incr patches_removed
                break
            }
        }
    }
}
utl::info FLW 970 "$removed of $stacks supply stacks from M5 to M8 removed for more V7 than V6 rows, with $patches_removed patches"
