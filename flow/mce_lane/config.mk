# ----------------------------------------------------------------------------
# config.mk   Layout settings of the lane partition
# ----------------------------------------------------------------------------

MCE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MCE_LIB    := $(MCE_ROOT)/build/lib
KIT        := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = mce_lane
export DESIGN_NICKNAME = mce_lane
export PLATFORM        = asap7
export FLOW_VARIANT    = base
LANE_BUILD            ?= $(MCE_ROOT)/build/mce_lane
export WORK_HOME       = $(LANE_BUILD)/flow

export VERILOG_FILES   = $(LANE_BUILD)/synth/mce_lane.v
export SDC_FILE        = $(MCE_ROOT)/constraints/mce_lane.sdc

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

# LVT is the primary flavour (taps, fill, ties); RVT and SLVT come as extra
# views. Every Liberty file is the restricted set built into build/lib.
export ASAP7_USE_VT       = LVT
export CORNER             = WC
export WC_NLDM_LIB_FILES  = $(sort $(wildcard $(MCE_LIB)/SS/*.lib))
export TC_NLDM_LIB_FILES  = $(sort $(wildcard $(MCE_LIB)/TT/*.lib))
export BC_NLDM_LIB_FILES  = $(sort $(wildcard $(MCE_LIB)/FF/*.lib))
export WC_NLDM_DFF_LIB_FILE = $(MCE_LIB)/SS/asap7sc7p5t_SEQ_LVT_SS.lib
export TC_NLDM_DFF_LIB_FILE = $(MCE_LIB)/TT/asap7sc7p5t_SEQ_LVT_TT.lib
export BC_NLDM_DFF_LIB_FILE = $(MCE_LIB)/FF/asap7sc7p5t_SEQ_LVT_FF.lib

export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x64.lef \
                         $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS  = $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
                         $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 1834 sites by 726 rows at 52%, derived in the floorplan document
export DIE_AREA        = 0 0 100.116 197.10
export CORE_AREA       = 0.54 0.54 99.576 196.56

export FOOTPRINT_TCL       = $(MCE_ROOT)/flow/mce_lane/pins.tcl
export POST_FLOORPLAN_TCL  = $(MCE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MCE_ROOT)/flow/mce_lane/macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(MCE_ROOT)/flow/mce_lane/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# Wire and via values fitted to the sign-off extraction, for every estimate
export LAYER_PARASITICS_FILE = $(MCE_ROOT)/flow/mce_lane/rc.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export SCAN_CHAINS                   = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MCE_ROOT)/flow/scan_stitch.tcl

# Spare groups join after the stitch, so they are on no chain
export POST_GLOBAL_PLACE_TCL = $(MCE_ROOT)/flow/mce_lane/spares.tcl

export PLACE_DENSITY      = 0.62
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SDC is sourced again after the tree, when SDC_FILE is no longer set
export LANE_SDC               = $(MCE_ROOT)/constraints/mce_lane.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(MCE_ROOT)/flow/mce_lane/cts_repair.tcl

# A BUFx12-class tree in LVT. Options that only the place-and-route tool in
# use takes are set in tools/: PNR_CTS_ARGS bounds the skew, so that the
# registers on port paths stay within sign-off's 30 ps of the mean arrival,
# and PNR_HOLD_ARGS keeps the hold repairs from padding ends that already
# meet the margin (560 buffers and 26 ps of setup slack).
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  $(PNR_CTS_ARGS)
export HOLD_REPAIR_ARGS = $(PNR_HOLD_ARGS)

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(MCE_ROOT)/flow/mce_lane/grt_repair.tcl

# Decap cells go in ahead of the router, never after it
export PRE_DETAIL_ROUTE_TCL = $(MCE_ROOT)/flow/decap.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler cells only: the decap cells are in before the router, since placed
# after routing they can break spacing to the wires. Each gap takes the
# flavour of its neighbours' implant.
export FILL_CELLS        = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
export POST_FILLCELL_TCL = $(MCE_ROOT)/flow/mce_lane/fill.tcl

# ----------------------------------------------------------------------------
# Finish and ECO
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(MCE_ROOT)/flow/mce_lane/final_timing.tcl

# Hold slack that the ECO keeps on sign-off parasitics. Inside the top the
# lane's hold is 4 to 6 ps worse than alone.
export ECO_HOLD_MARGIN = 12
