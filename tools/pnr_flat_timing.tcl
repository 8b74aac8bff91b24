# ----------------------------------------------------------------------------
# pnr_flat_timing.tcl   Flat timing in laypnr with its timer settings
# ----------------------------------------------------------------------------

# The settings come first, so that every delay of the session is computed
# with them
source $::env(PNR_TIMER_SETTINGS)
source [file join [file dirname [info script]] .. flow flat_timing.tcl]
