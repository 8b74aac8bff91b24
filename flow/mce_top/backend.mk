# ----------------------------------------------------------------------------
# backend.mk   Top clock tree, routing, finish and sign-off
# ----------------------------------------------------------------------------

TOP_FLOW_RUN = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mce_top/config.mk TOP_BUILD=$(abspath $(TOP)) \
               LANE_VIEWS=$(abspath $(LANE_VIEWS)) LANE_GDS=$(abspath $(LANE_FINAL_GDS)) \
               DONT_USE_CELLS="$(FLOW_DONT_USE)"

TOP_CTS     := $(TOP_RESULTS)/4_cts.odb
TOP_GRT     := $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTE   := $(TOP_RESULTS)/5_route.odb
TOP_FINAL   := $(TOP_RESULTS)/6_final.gds
TOP_IMAGE   := doc/images/mce_top.png

OPENROAD ?= openroad
SIGNOFF  ?= signoff

.PHONY: cts-top grt-top route-top finish-top eco-top eco2-top eco3-top picture-top-routed signoff-top flat-timing

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage starts again when its own scripts or the stage before it
# changed. The settings of all stages share config.mk, so an edit there
# starts again from the tree.
$(TOP)/cts.key: $(TOP_PLACED) FORCE
	$(call content_key,$(TOP)/place.key flow/mce_top/config.mk flow/mce_top/cts.tcl flow/mce_top/cts_repair.tcl tools/pnr_top_settings.tcl \
	    flow/mce_top/place_timing.tcl,$(FLOW_DONT_USE))

$(TOP_CTS): $(TOP)/cts.key
	$(TOP_FLOW_RUN) run RUN_SCRIPT=$(CURDIR)/flow/mce_top/cts.tcl RUN_LOG_NAME_STEM=4_1_cts \
	    > $(TOP)/layout/cts.log 2>&1 || (tail -30 $(TOP)/layout/cts.log; false)
	$(TOP_FLOW_RUN) do-4_cts >> $(TOP)/layout/cts.log
	@grep -h "FLW-093[23]" $(TOP)/layout/cts.log

$(TOP)/grt.key: $(TOP_CTS) FORCE
	$(call content_key,$(TOP)/cts.key flow/mce_top/grt_repair.tcl,)

$(TOP_GRT): $(TOP)/grt.key
	$(TOP_FLOW_RUN) do-5_1_grt > $(TOP)/layout/grt.log 2>&1 || (tail -30 $(TOP)/layout/grt.log; false)
	@grep -h -A11 "Final congestion report" $(TOP)/layout/grt.log | tail -1

$(TOP)/route.key: $(TOP_GRT) FORCE
	$(call content_key,$(TOP)/grt.key flow/decap.tcl flow/mce_top/fill.tcl,)

$(TOP_ROUTE): $(TOP)/route.key
	$(TOP_FLOW_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    > $(TOP)/layout/route.log 2>&1 || (tail -30 $(TOP)/layout/route.log; false)
	@grep -h "Number of violations" $(TOP)/layout/route.log | tail -1

$(TOP)/finish.key: $(TOP_ROUTE) $(LANE_FINAL_GDS) FORCE
	$(call content_key,$(TOP)/route.key flow/mce_top/final_rc.tcl flow/mce_top/final_timing.tcl $(LANE_FINAL_GDS),)

# The lanes' own GDS is merged in the last step
$(TOP_FINAL): $(TOP)/finish.key
	@test -f $(LANE_FINAL_GDS) || (echo "finish-top: no lane GDS at $(LANE_FINAL_GDS)"; false)
	$(TOP_FLOW_RUN) do-finish do-gds > $(TOP)/layout/finish.log 2>&1 || (tail -30 $(TOP)/layout/finish.log; false)

# The repair on the routed database runs in rounds, each a variant of its own
# (eco, eco2, eco3) whose final report and GDS the flow writes as for the
# base. A round reads the parasitics of a sign-off run on the layout before
# it, and stops unless that run read the same DEF.
ECO_PARASITICS  ?= build/signoff-judge/mce_top-base/parasitics
ECO2_PARASITICS ?= build/signoff-judge/mce_top-eco/parasitics
ECO3_PARASITICS ?= build/signoff-judge/mce_top-eco2/parasitics

ECO_RESULTS = $(TOP)/flow/results/asap7/mce_top/$(1)

TOP_ECO_LAST      := eco3
TOP_FINAL_RESULTS := $(call ECO_RESULTS,$(TOP_ECO_LAST))
TOP_LAST_FINAL    := $(TOP_FINAL_RESULTS)/6_final.gds

# $(call eco_source_check,parasitics,DEF of the layout before the round)
define eco_source_check
	@$(PYTHON) -c 'import hashlib, json, sys; \
	    seen = json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]); \
	    own = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	    sys.exit(0 if seen == own else "eco: " + sys.argv[1] + " was not run on " + sys.argv[2])' \
	    $(dir $(1))report.json $(2)
endef

# $(call eco_round,variant,source variant,key before,parasitics)
define eco_round
$(TOP)/$(1).key: $(call ECO_RESULTS,$(2))/6_final.gds FORCE
	$$(call eco_source_check,$(4),$(call ECO_RESULTS,$(2))/6_final.def)
	$$(call content_key,$(3) flow/mce_top/eco.tcl $(4)/SS.spef,)

$(call ECO_RESULTS,$(1))/6_1_fill.odb: $(TOP)/$(1).key
	$$(TOP_FLOW_RUN) FLOW_VARIANT=$(1) ECO_SOURCE=$(2) ECO_PARASITICS=$$(abspath $(4)) run \
	    RUN_SCRIPT=$$(CURDIR)/flow/mce_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    > $(TOP)/layout/$(1).log 2>&1 || (tail -30 $(TOP)/layout/$(1).log; rm -f $$@; false)
	@grep -h "FLW-091[123]\|DRT-0199" $(TOP)/layout/$(1).log | tail -6

$(call ECO_RESULTS,$(1))/6_final.gds: $(call ECO_RESULTS,$(1))/6_1_fill.odb
	$$(TOP_FLOW_RUN) FLOW_VARIANT=$(1) do-6_report do-gds > $(TOP)/layout/$(1)_finish.log 2>&1 \
	    || (tail -30 $(TOP)/layout/$(1)_finish.log; false)

$(TOP)/layout/$(1)_6_final.figures: $(call ECO_RESULTS,$(1))/6_final.gds flow/mce_top/figures.tcl
	$$(TOP_FLOW_RUN) FLOW_VARIANT=$(1) run RUN_SCRIPT=$$(CURDIR)/flow/mce_top/figures.tcl RUN_LOG_NAME_STEM=figures_6_final \
	    FIGURES_STAGE=6_final FIGURES_FILE=$$(abspath $$@) > $(TOP)/layout/figures_$(1)_6_final.log 2>&1 \
	    || (tail -20 $(TOP)/layout/figures_$(1)_6_final.log; false)
	@cat $$@

$(1)-top: $(call ECO_RESULTS,$(1))/6_final.gds $(TOP)/layout/$(1)_6_final.figures
endef

$(eval $(call eco_round,eco,base,$(TOP)/finish.key,$(ECO_PARASITICS)))
$(eval $(call eco_round,eco2,eco,$(TOP)/eco.key,$(ECO2_PARASITICS)))
$(eval $(call eco_round,eco3,eco2,$(TOP)/eco2.key,$(ECO3_PARASITICS)))

# Slack, area and cell figures of a stage
$(TOP)/layout/%.figures: $(TOP_RESULTS)/%.odb flow/mce_top/figures.tcl
	$(TOP_FLOW_RUN) run RUN_SCRIPT=$(CURDIR)/flow/mce_top/figures.tcl RUN_LOG_NAME_STEM=figures_$* \
	    FIGURES_STAGE=$* FIGURES_FILE=$(abspath $@) > $(TOP)/layout/figures_$*.log 2>&1 \
	    || (tail -20 $(TOP)/layout/figures_$*.log; false)
	@cat $@

$(TOP)/layout/6_final.figures: $(TOP_FINAL)

cts-top: $(TOP_CTS) $(TOP)/layout/4_cts.figures
grt-top: $(TOP_GRT) $(TOP)/layout/5_1_grt.figures
route-top: $(TOP_ROUTE)

# Sign-off reads a variant's layout where the flow wrote it (-D variant=base,
# eco, eco2 or eco3), so that no stage copies over a layout under judgement
finish-top: $(TOP_FINAL) $(foreach stage,4_cts 5_1_grt 6_final,$(TOP)/layout/$(stage).figures)

# ----------------------------------------------------------------------------
# Picture and sign-off
# ----------------------------------------------------------------------------

$(TOP_IMAGE): $(TOP_LAST_FINAL) flow/mce_top/picture_routed.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(call ECO_RESULTS,$(TOP_ECO_LAST))/6_final.def PICTURE_PNG=$(abspath $@) \
	    $(OPENROAD) -exit -no_splash flow/mce_top/picture_routed.tcl > $(TOP)/layout/picture_routed.log 2>&1 \
	    || (tail -20 $(TOP)/layout/picture_routed.log; false)

picture-top-routed: $(TOP_IMAGE)

# Timing and layout on a variant of the routed top (TOP_VARIANT). Each run
# keeps its own folder (TOP_SIGNOFF), and the decks are left to the whole run.
TOP_SIGNOFF ?= build/signoff-top
TOP_VARIANT ?= $(TOP_ECO_LAST)

signoff-top:
	$(SIGNOFF) run signoff/mce_top.toml -D variant=$(TOP_VARIANT) --only timing,layout -j 4 --out $(TOP_SIGNOFF)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The last repair round by default; revision 2 names its own variant
FLAT_VARIANT  ?= $(TOP_ECO_LAST)
FLAT_TIMING   ?= $(TOP)/flat
FLAT_TOP_SPEF ?= $(call ECO_RESULTS,$(FLAT_VARIANT))/6_final.spef

FLAT_LIBS_slow = $(VIEW_LIBS_slow)
FLAT_LIBS_fast = $(VIEW_LIBS_fast)

# $(call flat_run,mode,corner)
define flat_run
	SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" DESIGN_SDC=$(TOP_SDC) \
	    TOP_NETLIST=$(call ECO_RESULTS,$(FLAT_VARIANT))/6_final.v TOP_SPEF=$(FLAT_TOP_SPEF) \
	    LANE_NETLIST=$(LANE_FINAL_RESULTS)/6_final.v LANE_SPEF=$(LANE_FINAL_RESULTS)/6_final.spef \
	    REPORT_FILE=$(FLAT_TIMING)/$(1)_$(2).txt PATHS_FILE=$(FLAT_TIMING)/$(1)_$(2)_paths.txt \
	    REFERENCE_FILE=$(FLAT_TIMING)/$(1)_$(2)_reference.txt \
	    $(call pnr_script,$(PNR_FLAT_TIMING),$(FLAT_TIMING)/$(1)_$(2).log)
	@test "$$(grep -c -w -e core_clk -e reg_clk $(FLAT_TIMING)/$(1)_$(2)_reference.txt)" = 2 \
	    || (echo "flat-timing: the SDC did not take the port reference of both clocks in $(1) $(2)"; false)

endef

flat-timing: $(call ECO_RESULTS,$(FLAT_VARIANT))/6_final.gds $(LANE)/layout/eco_6_final.figures
	@mkdir -p $(FLAT_TIMING)
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_run,$(mode),$(corner))))
	@printf "%-8s %-6s %10s %12s %10s %12s  %s\n" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Worst ends" \
	    > $(FLAT_TIMING)/flat_timing.txt
	@cat $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_TIMING)/$(mode)_$(corner).txt)) >> $(FLAT_TIMING)/flat_timing.txt
	@cat $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_TIMING)/$(mode)_$(corner)_reference.txt)) \
	    > $(FLAT_TIMING)/flat_reference.txt
	@cat $(FLAT_TIMING)/flat_timing.txt $(FLAT_TIMING)/flat_reference.txt
	@awk 'NR > 1 && ($$3 < 0 || $$5 < 0) { bad = 1 } END { if (NR < 5) exit 2; exit bad }' $(FLAT_TIMING)/flat_timing.txt \
	    || (echo "flat-timing: a negative slack or a missing row"; false)
