# ----------------------------------------------------------------------------
# final_timing.tcl   Final report with the SPEF read for each corner
# ----------------------------------------------------------------------------

# The flow reads its SPEF once for every corner. Read for each corner on its
# own, the fast-corner hold agrees with sign-off, so the report is written
# again after it.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_metrics 6 "finish"
