# ----------------------------------------------------------------------------
# pdn.tcl   Top power grid on M8 and M9 over the lanes
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Mesh
# ----------------------------------------------------------------------------

# Straps of 1.6 um alternate VDD and VSS every 2.7 um on M9, and groups of
# four narrower straps on M8 (below), so each rail repeats every 5.4 um. At 0.8 W a mesh of half this density, with the
# lane's M5 straps of 0.12 um every 5.4 um in the top's rows, dropped 55 mV in
# the south strip and 21 mV at the lanes. The M8 phase puts a strap of each
# rail over the rows of the central channel, whose short M5 straps have no
# other way up.
set mesh_pitch 5.4
set mesh_width 1.6
set mesh_space [expr {$mesh_pitch / 2 - $mesh_width}]
set m8_part_width 0.48

set channel_low [expr {[[[$block findInst u_lane0] getBBox] yMax] / double($dbu) + $::env(MACRO_ROWS_HALO_Y)}]
set core_south  [expr {[$core yMin] / double($dbu)}]
set m8_offset   [expr {fmod($channel_low + 1.0 - $core_south, $mesh_pitch)}]

define_pdn_grid -name top -voltage_domains CORE

# Rails and M5 straps of the top's own rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.5

# Each rail's M8 strap is drawn as four of 0.48 um, 0.06 um apart, 2.1 um in
# all: a stack under a strap holds no more than seven rows of cuts (see
# below), so four narrow straps give every crossing 24 rows, where one wide
# strap gave it seven. Below 0.5 um an M8 strap needs only 0.04 um of space
# to the next; from 0.5 um it needs 0.5 um along a long run.
foreach part {0.0 0.6 1.2 1.8} {
    add_pdn_stripe -grid top -layer M8 -width $m8_part_width -spacing [expr {$mesh_pitch / 2 - $m8_part_width}] \
        -pitch $mesh_pitch -offset [expr {$m8_offset + $part}]
}
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch -offset 2.0

# V6 cuts at the default pitch stand 34 nm apart against 45 nm in the deck,
# and V8 cuts need 0.114 um for the GDS, so both pitches are given. A stack
# from M5 to M8 holds at most seven rows of cuts: with one row for every
# 78 nm of a 1.6 um strap, the M6 pieces stood 1.5 um tall against the deck's
# 0.64 um for M6 across its direction, and the V7 rows outnumbered the V6
# rows, so that the end cuts of V7 lay outside the M7 piece. At most seven rows
# give M6 pieces of at most 0.52 um and the same rows on V6 and V7; five rows on one wide
# strap raised the lanes' drop from 1.9% to 2.6%.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The lanes' M5 straps are their supply pins. Each M8 strap reaches every one
# that it crosses with a stack through M6 and M7, of seven rows as above.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells mce_lane -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
