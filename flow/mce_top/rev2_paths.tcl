# ----------------------------------------------------------------------------
# rev2_paths.tcl   Slack of the registers that revision 2 changes
# ----------------------------------------------------------------------------

# One corner a session, on sign-off's parasitics of the same layout
define_corners $::env(PATHS_CORNER)
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DESIGN_SPEF)

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-6s %-52s %10s %10s" Corner Endpoint "Setup ps" "Hold ps"]
# Slack is in the Liberty's unit, ps
foreach pattern {u_core_regs/lane_enable_q* u_csr/rdata_q*} {
    foreach pin [get_pins -hierarchical $pattern/D] {
        if {![regexp {lane_enable_q|rdata_q\[[01]\]} [get_full_name $pin]]} {
            continue
        }
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        puts $report [format "%-6s %-52s %10.1f %10.1f" $::env(PATHS_CORNER) [get_full_name $pin] \
            $setup $hold]
    }
}
close $report
