# ----------------------------------------------------------------------------
# place_repair.tcl   Setup repair after legalisation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] place_timing.tcl]

# The flow's detailed placement loads the platform's wire values again
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# New buffers over a lane are legalised into the strip or the central
# channel, far from where the repair timed them, so it runs twice. Registers
# are never copied, so that every one keeps its partner in the RTL.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -copy_registers off
    detailed_placement
    optimize_mirroring
}
estimate_parasitics -placement
utl::info FLW 975 "setup after repair: worst [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
