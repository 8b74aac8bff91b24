# ----------------------------------------------------------------------------
# pdn.tcl   Lane power grid, M5 straps as its pins
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name lane -voltage_domains CORE -pins M5

# Rails
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Ring on M4 and M5 in the margin between core and die
add_pdn_ring   -grid lane -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072} -core_offset {0.084}

# M4 straps of minimum width, each midway between two rails and on a track.
# A wider strap, or one laid on a rail, blocks the M2 to M5 via stacks of the
# rails beside it and leaves them cut off (PDN-0178, PDN-0179). These tie the
# M5 straps together across the rows and halved the worst static drop.
add_pdn_stripe -grid lane -layer M4 -width 0.024 -spacing 0.246 -pitch 5.4 -offset 0.123 \
    -starts_with POWER -snap_to_grid -extend_to_core_ring

# The vertical M5 straps every 5.4 um run the full height, over the banks too,
# and are the lane's supply pins for the top's via stacks.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -extend_to_core_ring

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M4 M5}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# The banks' supply pins are M4 bars across their full width; the lane's M5
# straps cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
