# ----------------------------------------------------------------------------
# backend.mk   Lane clock tree, routing, finish and sign-off
# ----------------------------------------------------------------------------

LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mce_lane/config.mk LANE_BUILD=$(abspath $(LANE)) \
            DONT_USE_CELLS="$(FLOW_DONT_USE)"

LANE_CTS     := $(LANE_RESULTS)/4_cts.odb
LANE_GRT     := $(LANE_RESULTS)/5_1_grt.odb
LANE_ROUTE   := $(LANE_RESULTS)/5_route.odb
LANE_GDS     := $(LANE_RESULTS)/6_final.gds
LANE_PICTURE := $(LANE)/layout/mce_lane.png

OPENROAD ?= openroad
SIGNOFF  ?= signoff

.PHONY: cts-lane grt-lane route-lane finish-lane eco-lane picture-lane signoff-lane

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage starts again only when its own inputs or the stage before it
# changed. The settings of every stage share config.mk, so an edit there
# starts again from the tree.
$(LANE)/cts.key: $(LANE_PLACED) FORCE
	$(call content_key,$(LANE_PLACED) $(LANE_SDC) flow/mce_lane/config.mk flow/mce_lane/cts.tcl flow/mce_lane/cts_repair.tcl,$(FLOW_DONT_USE))

$(LANE_CTS): $(LANE)/cts.key
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mce_lane/cts.tcl RUN_LOG_NAME_STEM=4_1_cts \
	    > $(LANE)/layout/cts.log 2>&1 || (tail -30 $(LANE)/layout/cts.log; false)
	$(LANE_FLOW) do-4_cts >> $(LANE)/layout/cts.log

$(LANE)/grt.key: $(LANE_CTS) FORCE
	$(call content_key,$(LANE)/cts.key flow/mce_lane/grt_repair.tcl,)

$(LANE_GRT): $(LANE)/grt.key
	$(LANE_FLOW) do-5_1_grt > $(LANE)/layout/grt.log 2>&1 || (tail -30 $(LANE)/layout/grt.log; false)
	@grep -h "GRT-9010\|GRT-9011" $(LANE)/layout/grt.log | tail -2

$(LANE)/route.key: $(LANE_GRT) FORCE
	$(call content_key,$(LANE)/grt.key flow/decap.tcl flow/mce_lane/fill.tcl,)

$(LANE_ROUTE): $(LANE)/route.key
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    > $(LANE)/layout/route.log 2>&1 || (tail -30 $(LANE)/layout/route.log; false)
	@grep -h "Number of violations" $(LANE)/layout/route.log | tail -1

$(LANE)/finish.key: $(LANE_ROUTE) FORCE
	$(call content_key,$(LANE)/route.key flow/mce_lane/final_timing.tcl,)

$(LANE_GDS): $(LANE)/finish.key
	$(LANE_FLOW) do-finish do-gds > $(LANE)/layout/finish.log 2>&1 || (tail -30 $(LANE)/layout/finish.log; false)

# Slack, area and cell figures of a stage
$(LANE)/layout/%.figures: $(LANE_RESULTS)/%.odb flow/mce_lane/figures.tcl
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mce_lane/figures.tcl RUN_LOG_NAME_STEM=figures_$* \
	    FIGURES_STAGE=$* FIGURES_FILE=$(abspath $@) > $(LANE)/layout/figures_$*.log 2>&1 \
	    || (tail -20 $(LANE)/layout/figures_$*.log; false)
	@cat $@

$(LANE)/layout/6_final.figures: $(LANE_GDS)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The repair reads the parasitics of a sign-off run on the finished lane
# (LANE_JUDGE) and writes its result as a variant of its own (eco), so that
# the finished layout that the run judged stays as it was. The lane's final
# layout is that variant's.
LANE_JUDGE         ?= build/signoff-judge/mce_lane-base
LANE_ECO_RESULTS   := $(LANE)/flow/results/asap7/mce_lane/eco
LANE_FINAL_RESULTS := $(LANE_ECO_RESULTS)
LANE_FINAL_GDS     := $(LANE_ECO_RESULTS)/6_final.gds

$(LANE_JUDGE)/report.json: $(LANE_GDS)
	@mkdir -p $(dir $(LANE_JUDGE))
	-$(SIGNOFF) run signoff/mce_lane.toml -D variant=base --only timing,layout,logic -j 4 --out $(LANE_JUDGE) \
	    > $(LANE_JUDGE).log 2>&1
	@test -f $@ -a -f $(LANE_JUDGE)/parasitics/SS.spef || (tail -20 $(LANE_JUDGE).log; echo "no parasitics in $(LANE_JUDGE)"; false)
	@grep -h "^FAIL\|^PASS\|^SIGNOFF" $(LANE_JUDGE).log

# The run must have judged the finished layout as it stands
$(LANE)/eco.key: $(LANE_GDS) $(LANE_JUDGE)/report.json FORCE
	@judged=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]))' \
	    $(LANE_JUDGE)/report.json $(LANE_RESULTS)/6_final.def); \
	test "$$judged" = "$$(sha256sum < $(LANE_RESULTS)/6_final.def | cut -d' ' -f1)" \
	    || (echo "eco-lane: $(LANE_JUDGE) judged another layout"; false)
	$(call content_key,$(LANE)/finish.key flow/mce_lane/eco.tcl $(LANE_JUDGE)/parasitics/SS.spef $(LANE_JUDGE)/parasitics/FF.spef,)

$(LANE_ECO_RESULTS)/6_final.odb: $(LANE)/eco.key
	@mkdir -p $(LANE_ECO_RESULTS)
	$(LANE_FLOW) FLOW_VARIANT=eco ECO_SOURCE=base run RUN_SCRIPT=$(CURDIR)/flow/mce_lane/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_SIGNOFF=$(abspath $(LANE_JUDGE)) > $(LANE)/layout/eco.log 2>&1 || (tail -30 $(LANE)/layout/eco.log; rm -f $@; false)
	@grep -h "^before\|^after\|FLW-0961" $(LANE)/layout/eco.log

$(LANE_FINAL_GDS): $(LANE_ECO_RESULTS)/6_final.odb
	$(LANE_FLOW) FLOW_VARIANT=eco do-gds > $(LANE)/layout/eco_gds.log 2>&1 || (tail -30 $(LANE)/layout/eco_gds.log; false)

# The figures extract the repaired lane, whose SPEF flat timing reads
$(LANE)/layout/eco_6_final.figures: $(LANE_FINAL_GDS) flow/mce_lane/figures.tcl
	$(LANE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/mce_lane/figures.tcl RUN_LOG_NAME_STEM=figures_6_final \
	    FIGURES_STAGE=6_final FIGURES_FILE=$(abspath $@) > $(LANE)/layout/figures_eco_6_final.log 2>&1 \
	    || (tail -20 $(LANE)/layout/figures_eco_6_final.log; false)
	@cat $@

eco-lane: $(LANE_FINAL_GDS) $(LANE)/layout/eco_6_final.figures

cts-lane: $(LANE_CTS) $(LANE)/layout/4_cts.figures
grt-lane: $(LANE_GRT) $(LANE)/layout/5_1_grt.figures
route-lane: $(LANE_ROUTE)
finish-lane: $(LANE_GDS) $(foreach stage,4_cts 5_1_grt 6_final,$(LANE)/layout/$(stage).figures)

# ----------------------------------------------------------------------------
# Picture and sign-off
# ----------------------------------------------------------------------------

$(LANE_PICTURE): $(LANE_FINAL_GDS) flow/mce_lane/picture.tcl
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(LANE_FINAL_RESULTS)/6_final.def LAYOUT_PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/mce_lane/picture.tcl > $(LANE)/layout/picture.log 2>&1 \
	    || (tail -20 $(LANE)/layout/picture.log; false)

picture-lane: $(LANE_PICTURE)

# Timing, layout and logic on the repaired lane. Each run keeps its own
# folder (LANE_SIGNOFF), and the decks are left to the whole run.
LANE_SIGNOFF ?= build/signoff-lane

signoff-lane: $(LANE_FINAL_GDS)
	$(SIGNOFF) run signoff/mce_lane.toml --only timing,layout,logic -j 4 --out $(LANE_SIGNOFF)
