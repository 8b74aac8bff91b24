# ----------------------------------------------------------------------------
# grt_repair.tcl   Repair on global-route wires, hold cells allowed
# ----------------------------------------------------------------------------

# The flow's own repair in this stage is skipped (SKIP_INCREMENTAL_REPAIR),
# since it would bar the hold cells again before the hold repair
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental

# Sign-off extracts a long straight wire as one resistor with its coupling
# behind it, and read slew up to 190 ps above this estimate on 300 um nets,
# so slew is repaired here with a margin of its own
repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN)
repair_timing_helper -setup

set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $hold_cells

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_metrics 5 "global route"
