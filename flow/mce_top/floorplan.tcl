# ----------------------------------------------------------------------------
# floorplan.tcl   Cell limits before the floorplan's timing repair
# ----------------------------------------------------------------------------

# The floorplan stage resizes for setup before any other step has set the
# cells not to use, and then picks xp67 drives and hold buffers.
set_dont_use $::env(DONT_USE_CELLS)
