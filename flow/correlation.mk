# ----------------------------------------------------------------------------
# correlation.mk   Flow parasitics against sign-off extraction
# ----------------------------------------------------------------------------

.PHONY: rc-correlation

CORRELATION         := build/rc-correlation
CORRELATION_LEVELS  := mce_lane mce_top
CORRELATION_COUNT   := 50
CORRELATION_THREADS ?= 2

# Layouts and the sign-off runs that judged them
CORRELATION_RESULTS_mce_lane ?= $(LANE_RESULTS)
CORRELATION_RESULTS_mce_top  ?= $(TOP_RESULTS)
CORRELATION_SIGNOFF_mce_lane ?= build/signoff/mce_lane
CORRELATION_SIGNOFF_mce_top  ?= build/signoff-top-3

# SS libraries, with the lane's slow view inside the top
CORRELATION_LIBS_mce_lane ?= $(VIEW_LIBS_slow)
CORRELATION_LIBS_mce_top  ?= $(VIEW_LIBS_slow) $(LANE_VIEWS)/mce_lane_slow.lib

CORRELATION_PLATFORM_RC := $(KIT)/setRC.tcl
CORRELATION_RULES       := $(KIT)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Extraction with cut resistance
# ----------------------------------------------------------------------------

# Ohms a cut as sign-off sets them, and the fitted metal R of each level's
# rc.tcl in ohm/um. Only the layers that carry the level's signal routes are
# set, because the others do not change the extraction.
CORRELATION_CUTS           := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
CORRELATION_METAL_mce_lane := M2 31.22 M3 32.05 M4 18.33 M5 19.16
CORRELATION_METAL_mce_top  := M2 30.10 M3 31.56 M4 18.37 M5 19.04 M6 12.16 M7 12.54

# Settings left in the caller's environment would reach every session, so
# make passes none of them on and each session is given its own.
unexport CORR_LIBS CORR_DB CORR_SDC CORR_SOURCE CORR_ENDS CORR_OUT CORR_THREADS CORR_COUNT \
         CORR_SPEF CORR_RC CORR_CUTS CORR_METAL CORR_RULES CORR_PINS

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# $(call correlation_inputs,level)
define correlation_inputs
	@test -n "$(wildcard $(LIB)/SS/*.lib)" || { echo "rc-correlation: no SS libraries in $(LIB)/SS"; exit 1; }
	@for file in $(foreach stage,5_1_grt 6_final,$(CORRELATION_RESULTS_$(1))/$(stage).odb $(CORRELATION_RESULTS_$(1))/$(stage).sdc) \
	             $(CORRELATION_SIGNOFF_$(1))/timing/func/SS/sta.tsv $(CORRELATION_SIGNOFF_$(1))/parasitics/SS.spef \
	             $(CORRELATION_LIBS_$(1)) flow/$(1)/rc.tcl $(CORRELATION_PLATFORM_RC) $(CORRELATION_RULES); do \
	    test -s $$file || { echo "rc-correlation: $$file is missing or empty"; exit 1; }; \
	done

endef

# $(call correlation_session,level,name,source,stage,settings)
define correlation_session
	CORR_THREADS=$(CORRELATION_THREADS) CORR_COUNT=$(CORRELATION_COUNT) CORR_LIBS="$(CORRELATION_LIBS_$(1))" \
	    CORR_DB=$(CORRELATION_RESULTS_$(1))/$(4).odb CORR_SDC=$(CORRELATION_RESULTS_$(1))/$(4).sdc \
	    CORR_ENDS=$(CORRELATION)/$(1)/ends.txt CORR_OUT=$(CORRELATION)/$(1)/$(2).tsv CORR_SOURCE=$(3) $(5) \
	    nice -n 10 $(call pnr_script,flow/rc_correlation.tcl,$(CORRELATION)/$(1)/$(2).log)
endef

# The session on sign-off's SPEF writes the list of worst slew pins that
# every later session reads, so it runs first.
define correlation_level
	@rm -rf $(CORRELATION)/$(1) && mkdir -p $(CORRELATION)/$(1)
	$(PYTHON) scripts/rc_correlation.py ends --signoff $(CORRELATION_SIGNOFF_$(1)) \
	    --count $(CORRELATION_COUNT) --out $(CORRELATION)/$(1)/ends.txt
	$(call correlation_session,$(1),signoff,spef,6_final,CORR_SPEF=$(CORRELATION_SIGNOFF_$(1))/parasitics/SS.spef)
	$(call correlation_session,$(1),platform,estimate,5_1_grt,CORR_RC=$(CORRELATION_PLATFORM_RC) CORR_PINS=$(CORRELATION)/$(1)/signoff.tsv)
	$(call correlation_session,$(1),fitted,estimate,5_1_grt,CORR_RC=flow/$(1)/rc.tcl CORR_PINS=$(CORRELATION)/$(1)/signoff.tsv)
	$(call correlation_session,$(1),rcx,extract,6_final,CORR_RULES=$(CORRELATION_RULES) CORR_PINS=$(CORRELATION)/$(1)/signoff.tsv)
	$(call correlation_session,$(1),rcx_cuts,extract,6_final,CORR_RULES=$(CORRELATION_RULES) CORR_PINS=$(CORRELATION)/$(1)/signoff.tsv \
	    CORR_CUTS="$(CORRELATION_CUTS)" CORR_METAL="$(CORRELATION_METAL_$(1))")
	$(PYTHON) scripts/rc_correlation.py table --level $(1) --signoff $(CORRELATION_SIGNOFF_$(1)) \
	    --dir $(CORRELATION)/$(1) --count $(CORRELATION_COUNT) > $(CORRELATION)/$(1)/table.txt.new
	@mv $(CORRELATION)/$(1)/table.txt.new $(CORRELATION)/$(1)/table.txt
	@cat $(CORRELATION)/$(1)/table.txt

endef

# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

# Reads finished layouts and sign-off runs only. It has no prerequisites,
# so that it can never start a layout step, and checks the inputs of both
# levels before any output is removed.
rc-correlation:
	$(foreach level,$(CORRELATION_LEVELS),$(call correlation_inputs,$(level)))
	$(foreach level,$(CORRELATION_LEVELS),$(call correlation_level,$(level)))
