# ----------------------------------------------------------------------------
# cts.tcl   Top clock trees balanced against the lanes
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source_step_tcl PRE CTS
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# The platform prices clock wires at about 51 ohm/um, and the trunks are
# routed on M4 and M5, where M5 has 19
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree builder takes each lane's insertion delay from the
# max_clock_tree_path arc of its view and balances the lane pins against the
# top's registers with it, so the lanes stay on core_clk.
repair_clock_inverters
log_cmd clock_tree_synthesis {*}$::env(CTS_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# ----------------------------------------------------------------------------
# Balance of lanes and top registers
# ----------------------------------------------------------------------------

# Insertion delay of the lane at a given clock slew, interpolated in the
# max_clock_tree_path rise table of the slow view
proc lane_insertion {view slew} {
    set file [open $view]
    set text [read $file]
    close $file
    regexp {lu_table_template\(template_3\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index
    set start [string first {timing_type : max_clock_tree_path;} $text]
    regexp -start $start {cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $text -> values
    set index [split $index ,]
    set values [split $values ,]
    if {$slew <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set point 1} {$point < [llength $index]} {incr point} {
        set x1 [lindex $index $point]
        if {$slew <= $x1} {
            set x0 [lindex $index [expr {$point - 1}]]
            set y0 [lindex $values [expr {$point - 1}]]
            set y1 [lindex $values $point]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

set total 0.0
set count 0
set earliest ""
set latest ""
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "mce_lane"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    incr count
    if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
    }
}
if {$count == 0} {
    utl::error FLW 931 "no top registers found on core_clk"
}
set mean [expr {$total / $count}]
utl::info FLW 932 [format "core_clk at %d top registers: %.1f to %.1f ps, mean %.1f ps" \
    $count $earliest $latest $mean]

# The budget of the Magdalena-MCE Floorplan and Clocking, section 6.3, allows
# 50 ps between top and lane registers
set limit 50.0
set over {}
for {set index 0} {$index < 8} {incr index} {
    set pin [get_pins u_lane$index/core_clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    set inside [lane_insertion $::env(LANE_VIEW_LIB) $slew]
    set offset [expr {$arrival + $inside - $mean}]
    utl::info FLW 933 [format "u_lane%d: pin %.1f ps, slew %.1f ps, inside %.1f ps, %+.1f ps from the top's mean" \
        $index $arrival $slew $inside $offset]
    if {abs($offset) > $limit} {
        lappend over u_lane$index
    }
}
if {[llength $over]} {
    utl::error FLW 934 "lanes clocked over $limit ps from the top registers: [join $over {, }]"
}

# ----------------------------------------------------------------------------
# Repair and results
# ----------------------------------------------------------------------------

source_step_tcl POST CTS

report_metrics 4 "cts final"

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
