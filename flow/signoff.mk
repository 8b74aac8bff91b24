# ----------------------------------------------------------------------------
# signoff.mk   Every level from a clean checkout to its whole sign-off run
# ----------------------------------------------------------------------------

# make signoff rebuilds the lane from its RTL to GDS, repairs it on the
# parasitics of a sign-off run of its own, writes its views, builds the top
# on them through its repair rounds while the lane's whole run goes on beside
# them, signs the top off with the lane as a hardened block, and then runs
# the project's own checks on the final netlists. Every stage starts again
# only when the content of its inputs changed, and every sign-off run reads
# its variant's layout where the flow wrote it, so that no stage rewrites a
# layout under judgement.

.PHONY: signoff signoff-lane-whole signoff-top-whole signoff-own audit-final scan-final top-rounds \
        signoff-verdicts

# Whole runs compare their figures with runs/signoff.csv by default;
# SIGNOFF_RECORD=1 records them instead, after a change of the layouts, and
# SIGNOFF_RELEASE=1 judges them by the release bars
# The lane's run shares the machine with the top's rounds, the top's runs alone
LANE_WHOLE_JOBS ?= 6
TOP_WHOLE_JOBS  ?= 12
SIGNOFF_RECORD  ?=
SIGNOFF_RELEASE ?=
WHOLE_FLAGS      = $(if $(filter 1 yes,$(SIGNOFF_RECORD)),--record) $(if $(filter 1 yes,$(SIGNOFF_RELEASE)),--release)

# What a whole run reads beside the layouts. A comparing run also reads its
# level's rows of runs/signoff.csv; a recording run writes them, so they
# stay out of its key.
# Revision 2's configuration is read by its own run alone.
WHOLE_SOURCES = $(filter-out signoff/mce_top_rev2.toml,$(sort $(shell git ls-files rtl tb tests model constraints signoff designs design.json 2>/dev/null)))
whole_record  = $(if $(filter 1 yes,$(SIGNOFF_RECORD)),,$(shell grep '^$(1),' runs/signoff.csv))

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

LANE_WHOLE := build/signoff/mce_lane

$(LANE)/whole.key: $(LANE_FINAL_GDS) FORCE
	$(call content_key,$(LANE)/eco.key $(WHOLE_SOURCES),$(WHOLE_FLAGS) $(call whole_record,mce_lane))

# The stamp is written only when the run ends with PASS or OPEN
$(LANE_WHOLE).done: $(LANE)/whole.key
	@rm -f $@ && mkdir -p $(dir $@)
	$(SIGNOFF) run signoff/mce_lane.toml -j $(LANE_WHOLE_JOBS) $(WHOLE_FLAGS) > $(LANE_WHOLE).log 2>&1 \
	    || (tail -40 $(LANE_WHOLE).log; false)
	@tail -1 $(LANE_WHOLE).log | tee $@

signoff-lane-whole: $(LANE_WHOLE).done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# Each repair round of the top reads a run of timing and layout on the round
# before it (ECO_PARASITICS, ECO2_PARASITICS, ECO3_PARASITICS); the last
# round is judged by the whole run.
TOP_JUDGE_base ?= $(patsubst %/parasitics,%,$(ECO_PARASITICS))
TOP_JUDGE_eco  ?= $(patsubst %/parasitics,%,$(ECO2_PARASITICS))
TOP_JUDGE_eco2 ?= $(patsubst %/parasitics,%,$(ECO3_PARASITICS))
TOP_WHOLE      := build/signoff/mce_top

# $(call top_judge,variant)
define top_judge
$(TOP_JUDGE_$(1))/report.json: $(call ECO_RESULTS,$(1))/6_final.gds
	@mkdir -p $(dir $(TOP_JUDGE_$(1)))
	-$(SIGNOFF) run signoff/mce_top.toml -D variant=$(1) --only timing,layout -j 4 --out $(TOP_JUDGE_$(1)) \
	    > $(TOP_JUDGE_$(1)).log 2>&1
	@test -f $$@ -a -f $(TOP_JUDGE_$(1))/parasitics/SS.spef || (tail -20 $(TOP_JUDGE_$(1)).log; echo "no parasitics in $(TOP_JUDGE_$(1))"; false)
	@grep -h "^FAIL\|^PASS\|^SIGNOFF" $(TOP_JUDGE_$(1)).log
endef

$(foreach variant,base eco eco2,$(eval $(call top_judge,$(variant))))

# A round starts once the run before it has judged the layout before it
$(TOP)/eco.key:  $(TOP_JUDGE_base)/report.json
$(TOP)/eco2.key: $(TOP_JUDGE_eco)/report.json
$(TOP)/eco3.key: $(TOP_JUDGE_eco2)/report.json

top-rounds: $(TOP_LAST_FINAL) $(TOP)/layout/$(TOP_ECO_LAST)_6_final.figures

# The whole run on the last round, once the lane's whole run has passed on
# the same lane layout
$(TOP)/whole.key: $(TOP_LAST_FINAL) $(LANE_WHOLE).done FORCE
	$(call content_key,$(TOP)/$(TOP_ECO_LAST).key $(LANE)/whole.key $(LANE_VIEW_FILES) $(WHOLE_SOURCES),$(WHOLE_FLAGS) $(call whole_record,mce_top))

$(TOP_WHOLE).done: $(TOP)/whole.key
	@rm -f $@ && mkdir -p $(dir $@)
	$(SIGNOFF) run signoff/mce_top.toml -j $(TOP_WHOLE_JOBS) $(WHOLE_FLAGS) > $(TOP_WHOLE).log 2>&1 \
	    || (tail -40 $(TOP_WHOLE).log; false)
	@tail -1 $(TOP_WHOLE).log | tee $@

signoff-top-whole: $(TOP_WHOLE).done

# ----------------------------------------------------------------------------
# Own checks on the final netlists
# ----------------------------------------------------------------------------

LANE_FINAL_DEF := $(LANE_FINAL_RESULTS)/6_final.def
TOP_FINAL_DEF   = $(call ECO_RESULTS,$(TOP_ECO_LAST))/6_final.def

audit-final: $(LANE_FINAL_GDS) $(TOP_LAST_FINAL) | lib
	$(PYTHON) scripts/cell_audit.py --removed $(LIB)/dont_use.txt --label mce_lane-final $(LANE_FINAL_DEF)
	$(PYTHON) scripts/cell_audit.py --removed $(LIB)/dont_use.txt --label mce_top-final $(TOP_FINAL_DEF)

scan-final: $(LANE_FINAL_GDS) $(TOP_LAST_FINAL)
	SCAN_LANE_DEF=$(abspath $(LANE_FINAL_DEF)) SCAN_TOP_DEF=$(abspath $(TOP_FINAL_DEF)) bash tests/scan/run_scan_check.sh lane top

signoff-own: audit-final floorplan-check scan-final flat-timing

# ----------------------------------------------------------------------------
# Whole chain
# ----------------------------------------------------------------------------

# The lane first, since the top is placed on its views. Its whole run then
# goes on beside the top's rounds (two jobs; the flow's own make is called
# with one), and the top's whole run waits for its verdict.
# Revision 2 follows the last round of the top: its change and synthesis take
# minutes, and its whole run goes on beside the top's.
signoff:
	$(MAKE) --no-print-directory eco-lane
	$(MAKE) --no-print-directory -k -j 2 signoff-lane-whole top-rounds
	$(MAKE) --no-print-directory rev2-top synth-rev2
	$(MAKE) --no-print-directory -k -j 2 signoff-top-whole signoff-rev2-whole TOP_WHOLE_JOBS=8 REV2_WHOLE_JOBS=6
	$(MAKE) --no-print-directory signoff-own picture-lane picture-top-routed picture-floorplan
	$(MAKE) --no-print-directory signoff-rev2-own
	$(MAKE) --no-print-directory signoff-verdicts

# Signed off only when the three whole runs say PASS
signoff-verdicts:
	@cat $(LANE_WHOLE).done $(TOP_WHOLE).done $(REV2_WHOLE).done
	@grep -q "SIGNOFF PASS" $(LANE_WHOLE).done && grep -q "SIGNOFF PASS" $(TOP_WHOLE).done \
	    && grep -q "SIGNOFF PASS" $(REV2_WHOLE).done
