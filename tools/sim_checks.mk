# ----------------------------------------------------------------------------
# sim_checks.mk   Simulator options of the reset and scan checks
# ----------------------------------------------------------------------------

SIM_TIMESCALE = --timescale 1ns/1ps
SIM_TOP       = --top
SIM_DEFINE    = +define+
