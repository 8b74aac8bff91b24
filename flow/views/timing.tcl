# ----------------------------------------------------------------------------
# timing.tcl   One corner's timing view of a final layout
# ----------------------------------------------------------------------------

# Only the corner named in VIEW_LIBS is loaded. With several corners in one
# session every arc takes the slow corner's clock-to-output.
set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(DESIGN_SDC)

set block [ord::get_db_block]

set_propagated_clock [all_clocks]

# The view carries the block's own clock latency only
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [$block getName] $::env(VIEW_LIB)

utl::info FLW 946 "[$block getName] timing view $::env(VIEW_LIBRARY) from [file tail $::env(VIEW_ODB)]"
