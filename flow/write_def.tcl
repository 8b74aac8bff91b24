# ----------------------------------------------------------------------------
# write_def.tcl   Database of a stage written as DEF
# ----------------------------------------------------------------------------

read_db $::env(DESIGN_ODB)
write_def $::env(DESIGN_DEF)
