# ----------------------------------------------------------------------------
# constraints.tcl   One mode's constraints written from a final layout
# ----------------------------------------------------------------------------

if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
    utl::error FLW 947 "SIGNOFF_MODE must be func or shift"
}

set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Port budgets are counted from the built tree's mean arrival, as in the
# sign-off runs, so they come out against a reference pin
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

write_sdc -no_timestamp $::env(VIEW_SDC)
