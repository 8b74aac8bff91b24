# ----------------------------------------------------------------------------
# cts_repair.tcl   Constraints again and repair after the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the SDC measures only once the tree is built. SDC_FILE is unset in this
# stage, so the path comes as LANE_SDC.
set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper -setup

# The flow bars every xp drive, the hold cells among them. Hold repair alone
# may use the RVT and LVT hold cells (HB1xp67 to HB4xp67), which took a
# quarter fewer buffers than BUFx2 alone.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
