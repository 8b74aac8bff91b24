# ----------------------------------------------------------------------------
# place_timing.tcl   Setup exception for scan_en during placement
# ----------------------------------------------------------------------------

# Timing exception for placement only. scan_en is held at 0 in func and
# shifts at 10 ns, so no setup check from it ever runs at the 1.25 ns period,
# yet the flow mode of the SDC times it there and the lanes' scan_en setup
# alone takes a third of the period. Left in, placement and repair spend their
# buffers on it. The stages of this step write no SDC, so the committed
# constraints reach the clock tree unchanged, with hold from scan_en intact.
set_false_path -setup -from [get_ports scan_en]
