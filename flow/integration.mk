# ----------------------------------------------------------------------------
# integration.mk   Measured figures for the integration notes
# ----------------------------------------------------------------------------

.PHONY: clock-insertion

INTEGRATION        := build/integration
TOP_FINAL_RESULTS  ?= $(TOP)/flow/results/asap7/mce_top/eco3
LANE_FINAL_RESULTS ?= $(LANE_RESULTS)

# Parasitics of the sign-off runs that judged the final layouts
TOP_PARASITICS  ?= build/signoff/mce_top/parasitics
LANE_PARASITICS ?= build/signoff/mce_lane/parasitics

INSERTION_CORNERS = SS FF
INSERTION_LIBS_SS = $(VIEW_LIBS_slow)
INSERTION_LIBS_FF = $(VIEW_LIBS_fast)

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# $(call parasitics_source,parasitics,final DEF)
# Stops unless the sign-off run behind the parasitics read a DEF equal to the
# final one, so that a rebuilt layout is never measured on the old wires.
define parasitics_source
	@$(PYTHON) -c 'import hashlib, json, sys; \
	    inputs = json.load(open(sys.argv[1]))["inputs"]; \
	    own = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	    read = [name for name, digest in inputs.items() if name.endswith(".def") and digest == own]; \
	    sys.exit(0 if read else "clock-insertion: " + sys.argv[1] + " did not judge " + sys.argv[2])' \
	    $(dir $(1))report.json $(2)
endef

# $(call insertion_run,corner)
define insertion_run
	INSERTION_CORNER=$(1) INSERTION_LIBS="$(INSERTION_LIBS_$(1))" DESIGN_SDC=$(TOP_SDC) \
	    TOP_NETLIST=$(TOP_FINAL_RESULTS)/6_final.v TOP_SPEF=$(TOP_PARASITICS)/$(1).spef \
	    LANE_NETLIST=$(LANE_FINAL_RESULTS)/6_final.v LANE_SPEF=$(LANE_PARASITICS)/$(1).spef \
	    REPORT_FILE=$(INTEGRATION)/clock_insertion_$(1).txt \
	    $(call pnr_script,flow/clock_insertion.tcl,$(INTEGRATION)/clock_insertion_$(1).log)

endef

# Reads the final layouts only, so it has no prerequisites that could start
# a layout step
clock-insertion:
	@mkdir -p $(INTEGRATION)
	@rm -f $(INTEGRATION)/clock_insertion*.txt
	$(call parasitics_source,$(TOP_PARASITICS),$(TOP_FINAL_RESULTS)/6_final.def)
	$(call parasitics_source,$(LANE_PARASITICS),$(LANE_FINAL_RESULTS)/6_final.def)
	$(foreach corner,$(INSERTION_CORNERS),$(call insertion_run,$(corner)))
	cat $(foreach corner,$(INSERTION_CORNERS),$(INTEGRATION)/clock_insertion_$(corner).txt) > $(INTEGRATION)/clock_insertion.txt
	@cat $(INTEGRATION)/clock_insertion.txt
