# ----------------------------------------------------------------------------
# synth.tcl   gatesyn synthesis of one level, restricted library
# ----------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set stages  $::env(SYNTH_STAGES)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

# Slow corner of the restricted set first, so its units (ps, fF) hold
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that equivalence and the
# sign-off comparison with the RTL pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay apart for per-unit counts and unit-by-unit proofs
if {[info exists ::env(SYNTH_KEEP)] && [string trim $::env(SYNTH_KEEP)] ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# Hardened blocks below this level stay boxes with the ports of their RTL
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) {
        lappend boxes -blackbox $module
    }
}

read_rtl -top $top -ignore_assertions {*}$boxes {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and report
# ----------------------------------------------------------------------------

file delete -force $stages
synthesize -stages $stages

report_results
report_cell_usage
report_estimate -path_count 10

write_netlist $netlist
