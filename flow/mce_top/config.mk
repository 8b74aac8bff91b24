# ----------------------------------------------------------------------------
# config.mk   Layout settings of the engine top level
# ----------------------------------------------------------------------------

MCE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MCE_LIB    := $(MCE_ROOT)/build/lib
KIT        := $(FLOW_HOME)/platforms/asap7
TOP_FLOW   := $(MCE_ROOT)/flow/mce_top

export DESIGN_NAME     = mce_top
export DESIGN_NICKNAME = mce_top
export PLATFORM        = asap7
export FLOW_VARIANT    = base
TOP_BUILD             ?= $(MCE_ROOT)/build/mce_top
LANE_VIEWS            ?= $(MCE_ROOT)/build/lane-views
export WORK_HOME       = $(TOP_BUILD)/flow

export VERILOG_FILES   = $(TOP_BUILD)/synth/mce_top.v
export SDC_FILE        = $(MCE_ROOT)/constraints/mce_top.sdc

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

# The restricted set of build/lib, LVT first, as in the lane. The lane enters
# as its abstract and one timing view per corner.
export ASAP7_USE_VT       = LVT
export CORNER             = WC
export WC_NLDM_LIB_FILES  = $(sort $(wildcard $(MCE_LIB)/SS/*.lib))
export TC_NLDM_LIB_FILES  = $(sort $(wildcard $(MCE_LIB)/TT/*.lib))
export BC_NLDM_LIB_FILES  = $(sort $(wildcard $(MCE_LIB)/FF/*.lib))
export WC_NLDM_DFF_LIB_FILE = $(MCE_LIB)/SS/asap7sc7p5t_SEQ_LVT_SS.lib
export TC_NLDM_DFF_LIB_FILE = $(MCE_LIB)/TT/asap7sc7p5t_SEQ_LVT_TT.lib
export BC_NLDM_DFF_LIB_FILE = $(MCE_LIB)/FF/asap7sc7p5t_SEQ_LVT_FF.lib

export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x64.lib \
                         $(LANE_VIEWS)/mce_lane_slow.lib
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x64.lef \
                         $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                         $(LANE_VIEWS)/mce_lane.lef
export ADDITIONAL_GDS  = $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
                         $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(KIT)/lib/NLDM/fakeram_256x64.lib $(LANE_VIEWS)/mce_lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(KIT)/lib/NLDM/fakeram_256x64.lib $(LANE_VIEWS)/mce_lane_fast.lib

# Wire and via values fitted to the sign-off extraction, for every estimate
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 8079 sites by 1606 rows, as derived in the Magdalena-MCE Floorplan and
# Clocking, section 5.1
export DIE_AREA  = 0 0 437.346 434.70
export CORE_AREA = 0.54 0.54 436.806 434.16

export PRE_FLOORPLAN_TCL    = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL        = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL   = $(MCE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/lanes.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export POST_TAPCELL_TCL     = $(TOP_FLOW)/channels.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW)/bumps.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export SCAN_CHAINS                   = 17
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/place_timing.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree balances the top's registers against each lane's clock pin plus
# the insertion delay in its view. The SDC is sourced again after the tree,
# when SDC_FILE is no longer set, so its path comes as TOP_CONSTRAINTS.
export TOP_CONSTRAINTS        = $(MCE_ROOT)/constraints/mce_top.sdc
export LANE_VIEW_LIB          = $(LANE_VIEWS)/mce_lane_slow.lib
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(MCE_ROOT)/tools/pnr_top_settings.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl

# Wide spacing is kept to the upper half of each tree. On every level it
# took double tracks on M4 and M6 in the strip and the central channel, where
# the lane pins and the reduction already crowd them, and raised the global
# route overflow by a fifth. The skew bound is set in tools/, as for the lane.
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  $(PNR_CTS_ARGS) -apply_ndr half

# Hold repair mends only the ends under its margin. Without PNR_HOLD_ARGS it
# also pads ends that already meet it, which took about 2,000 of the hold
# buffers on global routes and 929 of the 932 of the first routed round.
export HOLD_REPAIR_ARGS = $(PNR_HOLD_ARGS)

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/grt_repair.tcl

# Decap cells go in ahead of the router, never after it
export PRE_DETAIL_ROUTE_TCL = $(MCE_ROOT)/flow/decap.tcl
export GRT_SLEW_MARGIN         = 40

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -droute_time_limit 1800 \
                             -verbose 1 -drc_report_iter_step 5

export FILL_CELLS        = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
export POST_FILLCELL_TCL = $(TOP_FLOW)/fill.tcl

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# The repair on the routed top works on sign-off's extracted wires. Its hold
# margin leaves about 10 ps at sign-off, its slew margin keeps the long nets
# off the 320 ps limit after they are routed again, and setup is repaired to
# the same 10 ps when it falls below.
export ECO_SLEW_MARGIN = 10
export ECO_HOLD_MARGIN = 10
export ECO_SETUP_MARGIN = 10

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The lanes' layout comes from the lane's own GDS and is merged into the top's
LANE_GDS              ?= $(MCE_ROOT)/build/mce_lane/flow/results/asap7/mce_lane/eco/6_final.gds
export ADDITIONAL_GDS += $(LANE_GDS)

export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_timing.tcl
