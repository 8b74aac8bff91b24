# ----------------------------------------------------------------------------
# top.mk   Lane views and the top's floorplan and placement
# ----------------------------------------------------------------------------

.PHONY: lane-views place-top picture-top ir-top place-top-cases

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

LANE_VIEWS      := build/lane-views
LANE_VIEW_SDC   := $(LANE_VIEWS)/mce_lane_views.sdc
LANE_VIEW_FILES := $(LANE_VIEWS)/mce_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/mce_lane_$(corner).lib)

# The repaired lane. An earlier stage can be named for an early start of the
# top (LANE_VIEW_ODB=$(LANE_RESULTS)/4_cts.odb), whose views then rest on
# estimated wires.
LANE_VIEW_ODB ?= $(LANE_FINAL_RESULTS)/6_final.odb

VIEW_LIBS_slow    = $(sort $(wildcard $(LIB)/SS/*.lib)) $(KIT)/lib/NLDM/fakeram_256x64.lib
VIEW_LIBS_typical = $(sort $(wildcard $(LIB)/TT/*.lib)) $(KIT)/lib/NLDM/fakeram_256x64.lib
VIEW_LIBS_fast    = $(sort $(wildcard $(LIB)/FF/*.lib)) $(KIT)/lib/NLDM/fakeram_256x64.lib

# $(call lane_view,corner,LEF or nothing)
define lane_view
	PLATFORM_DIR=$(KIT) LANE_ODB=$(LANE_VIEW_ODB) VIEW_SDC=$(LANE_VIEW_SDC) VIEW_CORNER=$(1) \
	    VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_LIB=$(LANE_VIEWS)/mce_lane_$(1).lib VIEW_LEF=$(2) \
	    $(call pnr_script,flow/mce_top/lane_views.tcl,$(LANE_VIEWS)/$(1).log)
endef

# The views of the final lane read the SPEF that the lane's figures step
# extracts (flat timing reads the same one), so they wait for it: without it
# they would take wires extracted in their own session and give another top.
LANE_VIEW_SPEF    = $(if $(filter $(LANE_FINAL_RESULTS)/6_final.odb,$(LANE_VIEW_ODB)),$(LANE_FINAL_RESULTS)/6_final.spef)
LANE_VIEW_FIGURES = $(if $(LANE_VIEW_SPEF),$(LANE)/layout/eco_6_final.figures)

$(LANE_VIEWS)/views.key: $(LANE_VIEW_ODB) $(LANE_VIEW_FIGURES) FORCE | lib
	@test -z "$(LANE_VIEW_SPEF)" -o -f "$(LANE_VIEW_SPEF)" || (echo "lane-views: no $(LANE_VIEW_SPEF)"; false)
	$(call content_key,$(LANE_VIEW_ODB) $(LANE_VIEW_SPEF) $(LANE_SDC) flow/mce_top/lane_views.tcl flow/mce_lane/rc.tcl $(LIB)/manifest.txt,$(LANE_VIEW_ODB))

# One session for each corner: with several loaded, every view would take the
# slow corner's clock-to-output. The driving cells are left out of the SDC,
# since the model would count the clock port's driver into every arc.
$(LANE_VIEW_FILES) &: $(LANE_VIEWS)/views.key
	@test -n "$(LANE_VIEW_ODB)" || (echo "lane-views: no lane database in $(LANE_RESULTS)"; false)
	grep -v '^[[:space:]]*set_driving_cell' $(LANE_SDC) > $(LANE_VIEW_SDC)
	! grep -q set_driving_cell $(LANE_VIEW_SDC)
	$(call lane_view,slow,$(LANE_VIEWS)/mce_lane.lef)
	$(call lane_view,typical,)
	$(call lane_view,fast,)
	@grep -h "FLW-0941" $(LANE_VIEWS)/*.log

lane-views: $(LANE_VIEW_FILES)

# ----------------------------------------------------------------------------
# Top floorplan and placement
# ----------------------------------------------------------------------------

TOP_RESULTS := $(TOP)/flow/results/asap7/mce_top/base
TOP_PLACED  := $(TOP)/layout/mce_top_placed.def
TOP_REPORT  := $(TOP)/layout/place_report.txt
TOP_PICTURE := $(TOP)/layout/mce_top_placed.png

# Scripts that only read the placed top stay out of the key
TOP_FLOW_FILES = $(filter-out %/decap.tcl %/top.mk %/lane_views.tcl %/picture.tcl %/ir_estimate.tcl %/bad_floorplan.tcl \
                   %/backend.mk %/cts.tcl %/cts_repair.tcl %/grt_repair.tcl %/fill.tcl %/final_rc.tcl \
                   %/final_timing.tcl %/eco.tcl %/rev2.tcl %/rev2_route.tcl %/rev2_splice.tcl %/figures.tcl \
                   %/picture_routed.tcl,\
                   $(wildcard flow/*.tcl flow/mce_top/*))

$(TOP)/place.key: $(TOP_NETLIST) $(LANE_VIEW_FILES) FORCE | lib
	$(call content_key,$(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW_FILES) $(LIB)/manifest.txt $(LANE_VIEW_FILES),$(FLOW_DONT_USE))

# $(call report_top,mode or nothing for the flow's,database,report,paths)
define report_top
	SIGNOFF_MODE=$(1) DESIGN_ODB=$(2) DESIGN_SDC=$(TOP_SDC) PLATFORM_DIR=$(KIT) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    SLOW_LIBS="$(VIEW_LIBS_slow) $(LANE_VIEWS)/mce_lane_slow.lib" \
	    FAST_LIBS="$(VIEW_LIBS_fast) $(LANE_VIEWS)/mce_lane_fast.lib" \
	    VIEW_SOURCE=$(LANE_VIEWS)/mce_lane_slow.lib.source \
	    REPORT_FILE=$(3) PATHS_FILE=$(4) \
	    $(call pnr_script,flow/mce_top/report_place.tcl,$(basename $(3)).log)
endef

# The flow's stages are called by their do- targets, as for the lane
$(TOP_PLACED): $(TOP)/place.key $(TOP_NETLIST) $(LANE_VIEW_FILES)
	@mkdir -p $(TOP_RESULTS) $(TOP)/layout
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mce_top/config.mk TOP_BUILD=$(abspath $(TOP)) \
	    LANE_VIEWS=$(abspath $(LANE_VIEWS)) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    do-1_synth do-floorplan do-place > $(TOP)/layout/place.log 2>&1 || (tail -30 $(TOP)/layout/place.log; false)
	$(call report_top,func,$(TOP_RESULTS)/3_place.odb,$(TOP_REPORT),$(TOP)/layout/place_paths.txt)
	$(call report_top,,$(TOP_RESULTS)/3_place.odb,$(TOP)/layout/place_report_flow.txt,$(TOP)/layout/place_paths_flow.txt)
	DESIGN_ODB=$(TOP_RESULTS)/3_place.odb DESIGN_DEF=$@ \
	    $(call pnr_script,flow/write_def.tcl,$(TOP)/layout/write_def.log)
	@cat $(TOP_REPORT)

place-top: $(TOP_PLACED)

# A placed top broken once for each check must fail them all
place-top-cases: $(TOP_PLACED)
	@mkdir -p $(TOP)/cases
	DESIGN_ODB=$(TOP_RESULTS)/3_place.odb BAD_ODB=$(TOP)/cases/bad_place.odb \
	    $(call pnr_script,flow/mce_top/bad_floorplan.tcl,$(TOP)/cases/bad_floorplan.log)
	! $(call report_top,func,$(TOP)/cases/bad_place.odb,$(TOP)/cases/report.txt,$(TOP)/cases/paths.txt)
	@for fault in "u_lane4-u_lane5 is" "out of the frozen order" "supply pins on no net" \
	              "central_channel: 1 of" "chain .* stops" "cells not to use" \
	              "spares register_block: 0 of 3"; do \
	    grep -q "FAULT.*$$fault" $(TOP)/cases/report.txt || { echo "place-top-cases: no fault '$$fault'"; exit 1; }; \
	done
	@grep FAULT $(TOP)/cases/report.txt

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# Power as in the Magdalena-MCE Floorplan and Clocking, section 4.2: the top
# takes what is left of 0.8 W after eight lanes of 92 mW
IR_LANE_MW  ?= 92
IR_TOP_MW   ?= 64
IR_REPORT   := $(TOP)/layout/ir_report.txt

ir-top: $(TOP_PLACED)
	DESIGN_ODB=$(TOP_RESULTS)/3_place.odb DESIGN_SDC=$(TOP_SDC) PLATFORM_DIR=$(KIT) \
	    TYPICAL_LIBS="$(VIEW_LIBS_typical) $(LANE_VIEWS)/mce_lane_typical.lib" \
	    LANE_MW=$(IR_LANE_MW) TOP_MW=$(IR_TOP_MW) IR_LIMIT_PCT=2.0 REPORT_FILE=$(IR_REPORT) \
	    $(call pnr_script,flow/mce_top/ir_estimate.tcl,$(TOP)/layout/ir.log)
	@cat $(IR_REPORT)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

PICTURE_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(KIT)/lef/fakeram_256x64.lef $(LANE_VIEWS)/mce_lane.lef

$(TOP_PICTURE): $(TOP_PLACED)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	    openroad -exit -no_splash flow/mce_top/picture.tcl > $(TOP)/layout/picture.log 2>&1 || (tail -20 $(TOP)/layout/picture.log; false)

picture-top: $(TOP_PICTURE)
