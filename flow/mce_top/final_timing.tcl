# ----------------------------------------------------------------------------
# final_timing.tcl   Final report with the SPEF read for each corner
# ----------------------------------------------------------------------------

# The flow reads its SPEF once for all corners, which leaves fast-corner
# hold a few ps off sign-off's. The report is written again after a read for
# each corner.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_metrics 6 "finish"
