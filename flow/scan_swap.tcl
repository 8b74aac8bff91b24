# ----------------------------------------------------------------------------
# scan_swap.tcl   Flip-flops replaced by scan flip-flops
# ----------------------------------------------------------------------------

# The scan cell of the same drive and Vt takes each DFFHQN. The database cannot
# swap masters with other pins, so each flop is rebuilt under its own name with
# D, CLK and QN on their nets and SE on scan_en. SI stays open until the chains
# are stitched after the first placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L)$} $name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 902 "no scan cell for $name"
    }

    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Flops left without a scan twin would break the chains
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    utl::error FLW 903 "$plain flip-flops or latches have no scan cell"
}
utl::info FLW 904 "scan swap: $swapped flip-flops replaced by SDFH cells"
