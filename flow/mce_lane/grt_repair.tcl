# ----------------------------------------------------------------------------
# grt_repair.tcl   Repair on global-route wires, hold cells allowed
# ----------------------------------------------------------------------------

# The flow's own repair in this stage is skipped (SKIP_INCREMENTAL_REPAIR),
# because it would re-apply the flow's cell bars before the hold repair. The
# same steps run here, with the hold cells freed for the hold repair alone.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup

set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $hold_cells

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_metrics 5 "global route"
