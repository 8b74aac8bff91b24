# ----------------------------------------------------------------------------
# abstract.tcl   Abstract and parasitics of a final layout
# ----------------------------------------------------------------------------

set_thread_count $::env(VIEW_THREADS)
read_db $::env(VIEW_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Supply pins must be on the block before the abstract can carry them
foreach rail {VDD VSS} {
    set bterm [$block findBTerm $rail]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        utl::error FLW 944 "[$block getName] has no $rail pins"
    }
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    utl::info FLW 945 "[$block getName] $rail pins by layer: $layers"
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Cut resistances in ohms, set on the technology as the sign-off extraction
# sets them: the kit's via values, with V9 taking V8's.
set cut_ohms {
    V0   0.0
    V1  17.2
    V2  17.2
    V3  17.2
    V4  11.8
    V5  11.8
    V6   8.2
    V7   8.2
    V8   6.3
    V9   6.3
}
dict for {layer ohms} $cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
