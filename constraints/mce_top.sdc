# ----------------------------------------------------------------------------
# mce_top.sdc   Engine constraints for func, shift and the flow
# ----------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

source /opt/signoff/sdc.tcl

# The sign-off runs set SIGNOFF_MODE to func or shift. The flow leaves it unset
# and times the functional clocks with scan_en free, so that the shift paths
# get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1250
}
set reg_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

set_clock_uncertainty -setup 35  [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk reg_clk}]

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

set stream_inputs  [get_ports {job_valid job_data* result_ready}]
set stream_outputs [get_ports {job_ready result_valid result_last result_data*}]
set csr_inputs     [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set csr_outputs    [get_ports {csr_ack csr_rdata*}]
set scan_inputs    [get_ports {scan_en scan_in*}]
set scan_outputs   [get_ports {scan_out*}]
set reset_inputs   [get_ports {core_rst_n reg_rst_n}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk reg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $csr_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs
set_load 10 $stream_outputs
set_load 10 $csr_outputs
set_load 10 $scan_outputs

# ----------------------------------------------------------------------------
# Budgets by mode
# ----------------------------------------------------------------------------

# Shift gives the tester side 4 ns at every port
if {$mode eq "shift"} {
    set stream_in  4000
    set stream_out 4000
    set csr_in     4000
    set csr_out    4000
} else {
    set stream_in  560
    set stream_out 500
    set csr_in     5000
    set csr_out    5000
}

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival of
# the top's own registers. Sign-off reads the lanes as blocks and leaves them
# out of that mean. The flat timing of the top with the lanes' netlists sees
# the lanes' registers as leaf cells of the top and would count them too, so
# that run defines flat_port_reference, which gives the same reference.
proc port_reference {clock} {
    if {[info commands ::flat_port_reference] ne ""} {
        return [::flat_port_reference $clock]
    }
    return [at_mean_arrival $clock]
}

# ----------------------------------------------------------------------------
# Streams on core_clk
# ----------------------------------------------------------------------------

set core_outside [port_reference core_clk]

set_input_delay  {*}$core_outside -max $stream_in  $stream_inputs
set_input_delay  {*}$core_outside -min 0           $stream_inputs
set_output_delay {*}$core_outside -max $stream_out $stream_outputs
set_output_delay {*}$core_outside -min 0           $stream_outputs

# ----------------------------------------------------------------------------
# Register port on reg_clk
# ----------------------------------------------------------------------------

set reg_outside [port_reference reg_clk]

set_input_delay  {*}$reg_outside -max $csr_in  $csr_inputs
set_input_delay  {*}$reg_outside -min 0        $csr_inputs
set_output_delay {*}$reg_outside -max $csr_out $csr_outputs
set_output_delay {*}$reg_outside -min 0        $csr_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 15 run on core_clk and chain 16 on reg_clk. In func the scan
# ports take the stream figures.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set reg_scan_in  [get_ports {scan_in[16]}]
set reg_scan_out [get_ports {scan_out[16]}]

set_input_delay  {*}$core_outside -max $stream_in  [concat [get_ports scan_en] $core_scan_in]
set_input_delay  {*}$core_outside -min 0           [concat [get_ports scan_en] $core_scan_in]
set_input_delay  {*}$reg_outside  -max $stream_in  -add_delay [get_ports scan_en]
set_input_delay  {*}$reg_outside  -min 0           -add_delay [get_ports scan_en]
set_input_delay  {*}$reg_outside  -max $stream_in  $reg_scan_in
set_input_delay  {*}$reg_outside  -min 0           $reg_scan_in
set_output_delay {*}$core_outside -max $stream_out $core_scan_out
set_output_delay {*}$core_outside -min 0           $core_scan_out
set_output_delay {*}$reg_outside  -max $stream_out $reg_scan_out
set_output_delay {*}$reg_outside  -min 0           $reg_scan_out

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# The clocks are asynchronous and every crossing passes a synchronizer or a
# handshake. Each direction keeps a setup bound of one core period so that the
# held data settles before the synchronized request is seen. Hold does not
# apply between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk]  -to [get_clocks core_clk]

# Both resets are asynchronous at the port and enter mce_sync. The bound keeps
# the wire to the first stage short, and hold is meaningless for a pin with
# no clock.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
