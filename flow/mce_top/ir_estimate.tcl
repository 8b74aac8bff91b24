# ----------------------------------------------------------------------------
# ir_estimate.tcl   Static drop of the top grid from the bumps
# ----------------------------------------------------------------------------

foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance. Both take the value that
# sign-off uses, 0.01 kohm per um of minimum width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block  [ord::get_db_block]
set supply 0.7
set limit  [expr {$::env(IR_LIMIT_PCT) / 100.0 * $supply}]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The figures of the Magdalena-MCE Floorplan and Clocking, section 4.2, not an
# activity estimate: each lane at its logic and four SRAMs, and the top's
# logic spread over its cells by area. An estimate from default activities
# gave the seed hash several times its share, and a false hot spot.
set lane_watts [expr {$::env(LANE_MW) / 1000.0}]
set top_watts  [expr {$::env(TOP_MW) / 1000.0}]

set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "mce_lane"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $lane_watts
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells [list [$inst getName] $area]
    set cell_area [expr {$cell_area + $area}]
}
foreach cell $cells {
    lassign $cell name area
    set_pdnsim_inst_power -inst $name -power [expr {$top_watts * $area / $cell_area}]
}

# ----------------------------------------------------------------------------
# Drop from the bump pins
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-24s %s" "lane power" "$::env(LANE_MW) mW each"]
puts $report [format "%-24s %s" "top logic power" "$::env(TOP_MW) mW over [llength $cells] cells"]
puts $report [format "%-24s %10s %10s %10s" "Net" "Bumps" "Worst (mV)" "Worst (%)"]

set over {}
foreach net {VDD VSS} {
    set level [expr {$net eq "VDD" ? $supply : 0.0}]
    set sources [file rootname $::env(REPORT_FILE)]_$net.csv
    set file [open $sources w]
    set bumps 0
    foreach pin [[$block findBTerm $net] getBPins] {
        set box [$pin getBBox]
        set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        puts $file [format "%.3f, %.3f, %.3f, %.3f" \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $width $level]
        incr bumps
    }
    close $file

    set voltages [file rootname $::env(REPORT_FILE)]_${net}_voltage.csv
    set_pdnsim_net_voltage -net $net -voltage $level
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

    set worst 0.0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage - $level))}]
    }
    close $file
    puts $report [format "%-24s %10d %10.2f %10.2f" $net $bumps [expr {$worst * 1000}] [expr {100 * $worst / $supply}]]
    if {$worst > $limit} {
        lappend over $net
    }
}
close $report

if {[llength $over]} {
    utl::error FLW 997 "static drop over $::env(IR_LIMIT_PCT)% on [join $over {, }]"
}
utl::info FLW 996 "static drop within $::env(IR_LIMIT_PCT)% on VDD and VSS"
