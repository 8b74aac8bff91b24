# ----------------------------------------------------------------------------
# fill.tcl   Check that filler cells close every row
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {[$box dx] * [$box dy]}]
}

set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}

# Every site of the rows must hold a cell, or the well and implant layers
# break at the gaps
set open_area [expr {$row_area - $cell_area}]
if {$open_area != 0} {
    utl::error FLW 951 "rows are not filled: [expr {$open_area / 1e6}] um2 open"
}
utl::info FLW 952 "every row site holds a cell"
