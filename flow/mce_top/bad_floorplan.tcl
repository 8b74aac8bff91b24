# ----------------------------------------------------------------------------
# bad_floorplan.tcl   Placed top broken once for each floorplan check
# ----------------------------------------------------------------------------

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

# Lane 5 moved 4 um east, so that its west channel is 15.9 um wide
set lane [$block findInst u_lane5]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + 4000}] $y
$lane setPlacementStatus LOCKED

# Two stream pins swapped
set shapes {}
foreach name {job_data[3] job_data[4]} {
    set bterm [$block findBTerm $name]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lappend shapes [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $pin
}
foreach shape $shapes place [lreverse $shapes] {
    set pin [odb::dbBPin_create [lindex $shape 0]]
    odb::dbBox_create $pin {*}[lrange $place 1 end]
    $pin setPlacementStatus PLACED
}

# One cell off its supply, one register out of its region, one scan link
# cut and one barred cell
set victims {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $victims supply] && [string match NAND2x1_* $master]} {
        dict set victims supply $inst
    }
    if {![dict exists $victims region] && [$inst getRegion] ne "NULL" && [[$inst getRegion] getName] eq "central_channel"} {
        dict set victims region $inst
    }
    if {![dict exists $victims scan] && [string match SDFH* $master] && [string match *u_job_seq* [$inst getName]]} {
        dict set victims scan $inst
    }
    if {![dict exists $victims barred] && $master eq "INVx1_ASAP7_75t_R"} {
        dict set victims barred $inst
    }
}

[[dict get $victims supply] findITerm VDD] disconnect

set member [dict get $victims region]
lassign [$member getLocation] x y
$member setLocation $x 5400

[[dict get $victims scan] findITerm SI] disconnect

[dict get $victims barred] swapMaster [$db findMaster INVxp67_ASAP7_75t_R]

# The register block's spare groups removed, dont_touch cleared first
set spares 0
foreach net [$block getNets] {
    if {[string match spare_register_block_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_register_block_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr spares
    }
}

write_db $::env(BAD_ODB)
utl::info FLW 995 "broke lane 5, job_data\[3:4\], [join [lmap {kind inst} $victims {list $kind [$inst getName]}] {, }],\
    $spares spare cells of the register block"
