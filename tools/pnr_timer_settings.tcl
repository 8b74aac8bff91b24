# ----------------------------------------------------------------------------
# pnr_timer_settings.tcl   Timer settings of laypnr for flat timing
# ----------------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default), which sign-off's timer does not.
# On one path of the carry chains in the FMA pipes of lane 7 that read 24 ps
# slower flat than in the lane alone, and the same path read differently in
# each of the eight identical lanes. With the inputs timed one by one, flat
# and lane-alone slack agree within 0.1 ps on every compared end, and the
# lane alone equals sign-off's slack on sign-off's parasitics.
set_joint_inputs 0
