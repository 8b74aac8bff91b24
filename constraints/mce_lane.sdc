# ----------------------------------------------------------------------------
# mce_lane.sdc   Lane constraints for func, shift and the flow
# ----------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

source /opt/signoff/sdc.tcl

# The sign-off runs set SIGNOFF_MODE to func or shift. The flow leaves it unset
# and times the functional clock with scan_en free, so that the shift paths get
# hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1250
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable held per mode
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [get_ports {core_rst_n lane_index* bcast_* scan_en scan_in*}]
set data_outputs [get_ports {reduce_* lane_busy lane_error scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 $data_outputs

# ----------------------------------------------------------------------------
# Ports on core_clk
# ----------------------------------------------------------------------------

# Budgets are counted from the mean clock arrival at the lane's registers. In
# func the top keeps 600 ps of each lane port path for its own register, wire
# and skew, as derived in the floorplan document. Shift gives the tester side
# 4 ns at every port.
set outside [at_mean_arrival core_clk]

if {$mode eq "shift"} {
    set input_budget  4000
    set output_budget 4000
} else {
    set input_budget  600
    set output_budget 600
}

set_input_delay  {*}$outside -max $input_budget  $data_inputs
set_input_delay  {*}$outside -min 0              $data_inputs
set_output_delay {*}$outside -max $output_budget $data_outputs
set_output_delay {*}$outside -min 0              $data_outputs
