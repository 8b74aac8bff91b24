# ----------------------------------------------------------------------------
# signoff.mk   Every level from a clean checkout to its whole sign-off run
# ----------------------------------------------------------------------------

# make signoff rebuilds the lane from its RTL to GDS, repairs it on the
# parasitics of a sign-off run of its own, signs it off, writes its views,
# builds the top on them through its repair rounds, signs the top off with the
# lane as a hardened block, and then runs the project's own checks on the
# final netlists. The stages are called in turn by make, each of which
# starts again only when its inputs' content changed.

.PHONY: signoff signoff-lane-whole signoff-top-whole signoff-own audit-final scan-final

SIGNOFF_JOBS ?= 8

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

# The sign-off run whose parasitics the lane's repair reads. It judges the
# finished lane before the repair, which rewrites that layout in place, so it
# follows the finish stage's key and not the layout's date, and a repaired
# layout is finished again from the routed one first.
LANE_JUDGE ?= build/signoff-lane-3
LANE_WHOLE := build/signoff/mce_lane

$(LANE_JUDGE)/report.json: $(LANE)/finish.key
	if [ -f $(LANE)/eco.done ]; then rm -f $(LANE)/eco.done $(LANE_GDS); fi
	$(MAKE) --no-print-directory finish-lane
	-$(SIGNOFF) run signoff/mce_lane.toml --only timing,layout,logic -j 4 --out $(LANE_JUDGE) > $(LANE_JUDGE).log 2>&1
	@test -f $@ -a -f $(LANE_JUDGE)/parasitics/SS.spef || (tail -20 $(LANE_JUDGE).log; echo "no parasitics in $(LANE_JUDGE)"; false)

# The repair names the run that it read
$(LANE)/eco.done: $(LANE_JUDGE)/report.json
	$(MAKE) --no-print-directory eco-lane LANE_ECO_FROM=$(LANE_JUDGE)
	echo "$(LANE_JUDGE)" > $@

# The whole run, recorded; the top's run reads its verdict
$(LANE_WHOLE)/report.json: $(LANE)/eco.done
	$(SIGNOFF) run signoff/mce_lane.toml -j $(SIGNOFF_JOBS) --record

signoff-lane-whole: $(LANE_WHOLE)/report.json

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
	cp $(call ECO_RESULTS,$(1))/6_final.def $(TOP_DEF)
	cp $(call ECO_RESULTS,$(1))/6_final.gds $(TOP_GDS)
	-$(SIGNOFF) run signoff/mce_top.toml --only timing,layout -j 4 --out $(TOP_JUDGE_$(1)) > $(TOP_JUDGE_$(1)).log 2>&1
	@test -f $$@ -a -f $(TOP_JUDGE_$(1))/parasitics/SS.spef || (tail -20 $(TOP_JUDGE_$(1)).log; echo "no parasitics in $(TOP_JUDGE_$(1))"; false)
	@grep -h "^FAIL\|^PASS" $(TOP_JUDGE_$(1)).log
endef

$(foreach variant,base eco eco2,$(eval $(call top_judge,$(variant))))

# A round starts once the run before it has judged the layout before it
$(TOP)/eco.key:  $(TOP_JUDGE_base)/report.json
$(TOP)/eco2.key: $(TOP_JUDGE_eco)/report.json
$(TOP)/eco3.key: $(TOP_JUDGE_eco2)/report.json

# The whole run on the last round, recorded, with the lane's whole run done
$(TOP_WHOLE)/report.json: $(TOP_LAST_FINAL) $(LANE_WHOLE)/report.json $(TOP_NETLIST)
	cp $(call ECO_RESULTS,$(TOP_ECO_LAST))/6_final.def $(TOP_DEF)
	cp $(call ECO_RESULTS,$(TOP_ECO_LAST))/6_final.gds $(TOP_GDS)
	$(SIGNOFF) run signoff/mce_top.toml -j $(SIGNOFF_JOBS) --record

signoff-top-whole: $(TOP_WHOLE)/report.json

# ----------------------------------------------------------------------------
# Own checks on the final netlists
# ----------------------------------------------------------------------------

LANE_FINAL_DEF := $(LANE_RESULTS)/6_final.def
TOP_FINAL_DEF   = $(call ECO_RESULTS,$(TOP_ECO_LAST))/6_final.def

audit-final: lib
	$(PYTHON) scripts/cell_audit.py --removed $(LIB)/dont_use.txt --label mce_lane-final $(LANE_FINAL_DEF)
	$(PYTHON) scripts/cell_audit.py --removed $(LIB)/dont_use.txt --label mce_top-final $(TOP_FINAL_DEF)

scan-final:
	SCAN_LANE_DEF=$(abspath $(LANE_FINAL_DEF)) SCAN_TOP_DEF=$(abspath $(TOP_FINAL_DEF)) bash tests/scan/run_scan_check.sh lane top

signoff-own: audit-final floorplan-check scan-final flat-timing

# ----------------------------------------------------------------------------
# Whole chain
# ----------------------------------------------------------------------------

# In turn: the lane's run must be whole before its views are written, and the
# views before the top is placed.
signoff:
	$(MAKE) --no-print-directory signoff-lane-whole
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory finish-top
	$(MAKE) --no-print-directory eco3-top
	$(MAKE) --no-print-directory signoff-top-whole
	$(MAKE) --no-print-directory signoff-own picture-lane picture-top-routed
