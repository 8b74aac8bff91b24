# ----------------------------------------------------------------------------
# fill.tcl   Check that filler cells close every top row
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {[$box dx] * [$box dy]}]
}

# Lanes stand outside the rows, so only standard cells count
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}

# An open site breaks the well and implant layers
set open_area [expr {$row_area - $cell_area}]
if {$open_area != 0} {
    utl::error FLW 921 "top rows are not filled: [expr {$open_area / 1e6}] um2 open"
}
utl::info FLW 922 "every site of the top rows holds a cell"
