# ----------------------------------------------------------------------------
# place_repair.tcl   Setup repair before legalisation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] place_timing.tcl]

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
utl::info FLW 975 "setup after repair: worst [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
