# ----------------------------------------------------------------------------
# cts_repair.tcl   Constraints again and repair after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the SDC measures only once the tree is built
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)

# The placement's setup exception on scan_en is kept, because neither mode of
# use times scan_en at the functional period. It goes into this stage's SDC
# and so reaches routing, while sign-off reads the committed SDC alone.
source [file join [file dirname [info script]] place_timing.tcl]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper -setup

# The flow bars every xp drive, the hold cells among them. Hold repair alone
# may use the RVT and LVT hold cells.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
