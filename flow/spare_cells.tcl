# ----------------------------------------------------------------------------
# spare_cells.tcl   Spare cell group for metal-only changes
# ----------------------------------------------------------------------------

# Cells of one group, in the order they are laid out, as role and master.
# The kit has no 2:1 mux, so AO22 with one of the inverters builds one. The
# scan flops are the kind every register of the design uses.
set ::spare_cells {
    tie_lo  TIELOx1_ASAP7_75t_L
    tie_hi  TIEHIx1_ASAP7_75t_L
    inv0    INVx2_ASAP7_75t_L
    inv1    INVx2_ASAP7_75t_L
    buf     BUFx2_ASAP7_75t_L
    delay   HB1xp67_ASAP7_75t_L
    nand2   NAND2x1_ASAP7_75t_L
    nor2    NOR2x1_ASAP7_75t_L
    and2    AND2x2_ASAP7_75t_L
    or2     OR2x2_ASAP7_75t_L
    xor2    XOR2x1_ASAP7_75t_L
    ao21    AO21x1_ASAP7_75t_L
    ao22    AO22x1_ASAP7_75t_L
    oa21    OA21x2_ASAP7_75t_L
    oa22    OA22x2_ASAP7_75t_L
    flop0   SDFHx1_ASAP7_75t_R
    flop1   SDFHx1_ASAP7_75t_R
}

# Width of one row of a group; the cells take about 7.6 um in all
set ::spare_row_width 4.0

# Row that holds a point, or NULL
proc spare_row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    return NULL
}

# Group NAME centred near (X, Y) in microns, flops clocked by CLOCK_NET.
# Inputs of the gates are split between the group's two tie cells, and the
# flops take D, SI and SE from the low one. Gates and ties are dont_touch,
# the flops are not, since the tree builder stops on a dont_touch sink.
proc spare_group {name x y clock_net} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set start_x [expr {round(($x - $::spare_row_width / 2.0) * $dbu)}]
    set row [spare_row_at $block $start_x [expr {round($y * $dbu)}]]
    if {$row eq "NULL"} {
        utl::error FLW 981 "spare group $name at ($x, $y) lies on no row"
    }
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set origin_x   [[$row getBBox] xMin]
    set start_x    [expr {$origin_x + (($start_x - $origin_x) / $site_width) * $site_width}]
    set row_y      [[$row getBBox] yMin]

    set low_net  [odb::dbNet_create $block ${name}_lo]
    set high_net [odb::dbNet_create $block ${name}_hi]
    foreach net [list $low_net $high_net] {
        $net setSigType SIGNAL
    }

    set cursor $start_x
    set end_x  [expr {$start_x + round($::spare_row_width * $dbu)}]
    set high   0
    foreach {role master_name} $::spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 982 "spare master $master_name not found"
        }
        set inst [odb::dbInst_create $block $master ${name}_$role]

        # Two rows of cells, the second above the first
        if {$cursor + [$master getWidth] > $end_x && $row_y == [[$row getBBox] yMin]} {
            set cursor $start_x
            set row_y [expr {$row_y + $row_height}]
        }
        set upper [spare_row_at $block $cursor $row_y]
        if {$upper eq "NULL"} {
            utl::error FLW 983 "spare group $name runs off the rows at ($cursor, $row_y)"
        }
        $inst setOrient [$upper getOrient]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [$master getWidth]}]

        # Connections
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch -- $role {
                tie_lo - tie_hi {}
                flop0 - flop1 {
                    if {$pin eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $low_net
                    }
                }
                default {
                    if {$high} {
                        $iterm connect $high_net
                    } else {
                        $iterm connect $low_net
                    }
                    set high [expr {!$high}]
                }
            }
        }
        switch -- $role {
            tie_lo  { [$inst findITerm L] connect $low_net }
            tie_hi  { [$inst findITerm H] connect $high_net }
        }
        if {![string match flop* $role]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [list $low_net $high_net] {
        $net setDoNotTouch 1
    }
}

# Number of complete groups whose names start with PREFIX
proc spare_groups_placed {prefix} {
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        if {[string match ${prefix}* [$inst getName]]} {
            incr cells
        }
    }
    return [expr {$cells / ([llength $::spare_cells] / 2)}]
}
