# ----------------------------------------------------------------------------
# write_netlist.tcl   Logic netlist of a stage, for the proof
# ----------------------------------------------------------------------------

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# Ports that the comparison leaves out, such as the scan outputs
foreach pattern $::env(DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

# Taps and fill carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(DESIGN_NETLIST)
