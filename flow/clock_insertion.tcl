# ----------------------------------------------------------------------------
# clock_insertion.tcl   Clock insertion at the engine's port registers
# ----------------------------------------------------------------------------

# One corner a session, as in the flat timing
set corner $::env(INSERTION_CORNER)
set_thread_count 4

foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF DESIGN_SDC} {
    if {![file readable $::env($name)]} {
        error "clock insertion: no file $::env($name) ($name)"
    }
}
foreach lib $::env(INSERTION_LIBS) {
    if {![file readable $lib]} {
        error "clock insertion: no library $lib"
    }
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mce_top

read_spef $::env(TOP_SPEF)
set lanes 0
foreach inst [get_cells -filter "ref_name == mce_lane" *] {
    read_spef -path [get_full_name $inst] $::env(LANE_SPEF)
    incr lanes
}
if {$lanes != 8} {
    error "clock insertion: expected 8 lanes in the top netlist, found $lanes"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# scan_en reaches the SE pin of every scan flop and the resets end at their
# synchronizers, so neither marks a port register.
set port_inputs  [get_ports {job_valid job_data* result_ready csr_req csr_write csr_addr* csr_wdata*}]
set port_outputs [get_ports {job_ready result_valid result_last result_data* csr_ack csr_rdata*}]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Instances whose data pins the inputs reach, and clock pins that start a
# path to the outputs
proc port_registers {inputs outputs} {
    set cells {}
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
        dict set cells [regsub {/[^/]+$} [get_full_name $pin] ""] 1
    }
    set clock_pins {}
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        dict set clock_pins [get_full_name $pin] 1
    }
    return [list $cells $clock_pins]
}

lassign [port_registers $port_inputs $port_outputs] port_cells port_pins
lassign [port_registers $scan_inputs $scan_outputs] scan_cells scan_pins

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# A register's insertion is taken midway between the early and late arrival
# of the rising edge, as the port budgets count from it.
proc insertion_figures {pins} {
    set early {}
    set late {}
    set middle {}
    foreach pin $pins {
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        lappend early $min
        lappend late $max
        lappend middle [expr {($min + $max) / 2.0}]
    }
    set count [llength $middle]
    set mean [expr {[tcl::mathop::+ {*}$middle] / $count}]
    set least [tcl::mathfunc::min {*}$middle]
    set most [tcl::mathfunc::max {*}$middle]
    return [list $count $least $mean $most [expr {$most - $least}] \
        [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}]]
}

set report [open $::env(REPORT_FILE) w]
puts $report "Corner $corner, func, propagated clocks, times in ps"
puts $report "  top:  $::env(TOP_NETLIST)"
puts $report "        $::env(TOP_SPEF)"
puts $report "  lane: $::env(LANE_NETLIST)"
puts $report "        $::env(LANE_SPEF)"
puts $report [format "%-9s %-15s %7s %8s %8s %8s %8s %8s %8s" \
    Clock Registers Count Min Mean Max Spread Early Late]

foreach clock {core_clk reg_clk} {
    set groups [dict create ports {} scan {} top {} all {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [regsub {/[^/]+$} $name ""]
        dict lappend groups all $pin
        if {![string match u_lane* $name]} {
            dict lappend groups top $pin
        }
        if {[dict exists $port_cells $cell] || [dict exists $port_pins $name]} {
            dict lappend groups ports $pin
        }
        if {[dict exists $scan_cells $cell] || [dict exists $scan_pins $name]} {
            dict lappend groups scan $pin
        }
    }

    foreach {group label} {ports "port registers" scan "scan ports" top "top registers" all "all registers"} {
        set pins [dict get $groups $group]
        if {![llength $pins]} {
            close $report
            error "clock insertion: no $label on $clock at $corner"
        }
        puts $report [format "%-9s %-15s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
            $clock $label {*}[insertion_figures $pins]]
    }
}
close $report

puts "clock insertion $corner written to $::env(REPORT_FILE)"
