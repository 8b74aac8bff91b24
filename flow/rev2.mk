# ----------------------------------------------------------------------------
# rev2.mk   Revision 2: patched source, synthesis and metal-only change
# ----------------------------------------------------------------------------

# Revision 2 is made on the routed release 1.2 top. Its RTL and test changes
# are patches under eco/rev2, applied in name order to a copy of the released
# source in build/rev2/src; the released files stay as they are, so that the
# release 1.2 databases are rebuilt from them unchanged.

.PHONY: rev2-source synth-rev2 rev2-top signoff-rev2-whole signoff-rev2-own audit-rev2 scan-rev2 xcheck-rev2 \
        flat-timing-rev2 rev2-layers rev2-paths

REV2         := build/rev2
REV2_SRC     := $(REV2)/src
REV2_DESIGN  := $(REV2)/design.json
REV2_PATCHES  = $(sort $(wildcard eco/rev2/*.patch))
# The project's own checks run from the copy too, so that they read the
# patched RTL and benches; they need the tool set and design descriptions
REV2_COPIED   = $(sort $(shell git ls-files rtl tb tests model tools designs design.json 2>/dev/null))

$(REV2)/source.key: FORCE
	$(call content_key,$(REV2_PATCHES) $(REV2_COPIED) scripts/rev2_design.py,)

$(REV2_DESIGN): $(REV2)/source.key
	@rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	cp -r --parents $(REV2_COPIED) $(REV2_SRC)
	@for patch in $(REV2_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -d $(REV2_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	$(PYTHON) scripts/rev2_design.py --design design.json --source $(REV2_SRC) --out $@
	@mkdir -p $(REV2_SRC)/build && ln -sfn $(abspath $(LIB)) $(REV2_SRC)/build/lib

rev2-source: $(REV2_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

REV2_RTL      = $(addprefix $(REV2_SRC)/,$(call design_files,design.json))
REV2_NETLIST := $(REV2)/synth/mce_top.v

$(REV2)/synth.key: $(REV2_DESIGN) FORCE | lib
	$(call content_key,$(REV2_RTL) $(TOP_SDC) tools/synth.tcl $(LIB)/manifest.txt,$(FLOW_DONT_USE) $(TOP_UNITS))

$(REV2_NETLIST): $(REV2)/synth.key
	$(call synthesize,mce_top,$(REV2_RTL),$(TOP_SDC),$@,$(TOP_UNITS),$(REV2)/synth/synth.log,mce_lane)

synth-rev2: $(REV2_NETLIST)

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# The change is a variant of its own on the last repair round's database.
# Its report lists the spare gates used and the nets routed again.
REV2_VARIANT := rev2
REV2_RESULTS  = $(call ECO_RESULTS,$(REV2_VARIANT))
REV2_FINAL    = $(REV2_RESULTS)/6_final.gds
REV2_CHANGES := $(TOP)/layout/rev2_changes.txt

# The change in three sessions: the edit on the release database, the route
# of the changed nets with every other net held as special wiring, and the
# splice of their wires into the edited database. The changed nets are routed
# on REV2_SIGNAL_LAYERS alone, which sets the masks that the change takes.
REV2_SIGNAL_LAYERS := M2-M3
REV2_SCRIPTS := flow/mce_top/rev2.tcl flow/mce_top/rev2_route.tcl flow/mce_top/rev2_splice.tcl \
                $(PNR_NET_LAYERS)

$(TOP)/rev2.key: $(TOP_LAST_FINAL) FORCE
	$(call content_key,$(TOP)/$(TOP_ECO_LAST).key $(REV2_SCRIPTS),$(TOP_ECO_LAST) $(REV2_SIGNAL_LAYERS))

REV2_RUN = $(TOP_FLOW_RUN) FLOW_VARIANT=$(REV2_VARIANT) REV2_SOURCE=$(TOP_ECO_LAST) \
           REV2_REPORT=$(abspath $(REV2_CHANGES)) REV2_SIGNAL_LAYERS=$(REV2_SIGNAL_LAYERS) run

$(REV2_RESULTS)/6_1_fill.odb: $(TOP)/rev2.key
	@rm -f $@
	$(REV2_RUN) RUN_SCRIPT=$(CURDIR)/flow/mce_top/rev2.tcl RUN_LOG_NAME_STEM=6_0_rev2 \
	    > $(TOP)/layout/rev2.log 2>&1 || (tail -30 $(TOP)/layout/rev2.log; false)
	$(REV2_RUN) RUN_SCRIPT=$(CURDIR)/flow/mce_top/rev2_route.tcl RUN_LOG_NAME_STEM=6_0_rev2_route \
	    > $(TOP)/layout/rev2_route.log 2>&1 || (tail -30 $(TOP)/layout/rev2_route.log; false)
	$(REV2_RUN) RUN_SCRIPT=$(CURDIR)/flow/mce_top/rev2_splice.tcl RUN_LOG_NAME_STEM=6_0_rev2_splice \
	    > $(TOP)/layout/rev2_splice.log 2>&1 || (tail -30 $(TOP)/layout/rev2_splice.log; rm -f $@; false)
	@grep -h "FLW-09[789][0-9]\|DRT-0199" $(TOP)/layout/rev2.log $(TOP)/layout/rev2_route.log $(TOP)/layout/rev2_splice.log | tail -30

$(REV2_FINAL): $(REV2_RESULTS)/6_1_fill.odb
	$(TOP_FLOW_RUN) FLOW_VARIANT=$(REV2_VARIANT) do-6_report do-gds > $(TOP)/layout/rev2_finish.log 2>&1 \
	    || (tail -30 $(TOP)/layout/rev2_finish.log; false)

rev2-top: $(REV2_FINAL)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The revision's whole run reads the change, the patched RTL's synthesis and
# the lane's views, once the lane's whole run has passed. Its record rows are
# those of mce_top_rev2 in runs/signoff.csv.
REV2_WHOLE      := build/signoff/mce_top_rev2
REV2_WHOLE_JOBS ?= 12
REV2_SOURCES     = $(filter-out signoff/mce_top.toml,$(WHOLE_SOURCES)) signoff/mce_top_rev2.toml $(REV2_PATCHES)

$(REV2)/whole.key: $(REV2_FINAL) $(REV2_NETLIST) $(LANE_WHOLE).done FORCE
	$(call content_key,$(TOP)/rev2.key $(REV2)/synth.key $(REV2)/source.key $(LANE)/whole.key $(LANE_VIEW_FILES) $(REV2_SOURCES),$(WHOLE_FLAGS) $(call whole_record,mce_top_rev2))

$(REV2_WHOLE).done: $(REV2)/whole.key
	@rm -f $@ && mkdir -p $(dir $@)
	$(SIGNOFF) run signoff/mce_top_rev2.toml -j $(REV2_WHOLE_JOBS) $(WHOLE_FLAGS) > $(REV2_WHOLE).log 2>&1 \
	    || (tail -40 $(REV2_WHOLE).log; false)
	@tail -1 $(REV2_WHOLE).log | tee $@

signoff-rev2-whole: $(REV2_WHOLE).done

# ----------------------------------------------------------------------------
# Own checks on the revision's final netlist
# ----------------------------------------------------------------------------

REV2_DEF = $(REV2_RESULTS)/6_final.def

# The cell audit also gives the spare gates used and left in each place
audit-rev2: $(REV2_FINAL) | lib
	$(PYTHON) scripts/cell_audit.py --removed $(LIB)/dont_use.txt --label mce_top_rev2-final $(REV2_DEF)

# Scan shift and the four-state reset check run from the patched copy, each
# in its own folder there, on the restricted library of the build
scan-rev2: $(REV2_FINAL) $(REV2_DESIGN) | lib
	SCAN_LANE_DEF=$(abspath $(LANE_FINAL_DEF)) SCAN_TOP_DEF=$(abspath $(REV2_DEF)) \
	    bash $(REV2_SRC)/tests/scan/run_scan_check.sh top

xcheck-rev2: $(REV2_FINAL) $(REV2_DESIGN) | lib
	XCHECK_LANE_NETLIST=$(abspath $(LANE_FINAL_RESULTS)/6_final.v) XCHECK_TOP_NETLIST=$(abspath $(REV2_RESULTS)/6_final.v) \
	    bash $(REV2_SRC)/tests/xcheck/run_xcheck.sh top-rtl top-netlist

flat-timing-rev2: $(REV2_FINAL)
	$(MAKE) --no-print-directory flat-timing FLAT_VARIANT=$(REV2_VARIANT) FLAT_TIMING=$(TOP)/flat-$(REV2_VARIANT)

# Mask layers that differ from the release 1.2 top, by an XOR of each layer;
# it fails if any but the change's masks differs. Sign-off's frozen check
# counts a V1 via's landing on M1 as a change of M1, where the landing lies
# inside the pin; this check judges the M1 mask itself.
REV2_LAYERS := $(TOP)/layout/rev2_layers.txt
REV2_MASKS  := V1 M2 V2 M3

$(REV2_LAYERS): $(REV2_FINAL) $(TOP_LAST_FINAL) scripts/gds_layer_diff.py
	@rm -f $@
	$(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --before $(TOP_LAST_FINAL) --after $(REV2_FINAL) \
	    --names $(KIT)/KLayout/asap7.lyp --threads 4 --allow $(REV2_MASKS) --out $@.new && mv $@.new $@

rev2-layers: $(REV2_LAYERS)

signoff-rev2-own: audit-rev2 scan-rev2 xcheck-rev2 flat-timing-rev2 rev2-layers

# Slack of the changed registers before and after, one corner a session, on
# the parasitics of each layout's whole sign-off run
REV2_PATHS := $(TOP)/layout/rev2_paths.txt

# $(call rev2_paths,database,parasitics folder,corner,Liberty corner,report)
define rev2_paths
	PATHS_CORNER=$(3) PATHS_LIBS="$(VIEW_LIBS_$(4)) $(LANE_VIEWS)/mce_lane_$(4).lib" DESIGN_ODB=$(1) DESIGN_SDC=$(TOP_SDC) \
	    DESIGN_SPEF=$(2)/$(3).spef REPORT_FILE=$(5) \
	    $(call pnr_script,flow/mce_top/rev2_paths.tcl,$(basename $(5)).log)

endef

rev2-paths: $(REV2_FINAL) | lib
	@mkdir -p $(TOP)/layout/rev2-paths
	$(foreach corner,SS:slow FF:fast,\
	    $(call rev2_paths,$(TOP_FINAL_RESULTS)/6_final.odb,$(TOP_WHOLE)/parasitics,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(TOP)/layout/rev2-paths/release_$(word 1,$(subst :, ,$(corner))).txt)\
	    $(call rev2_paths,$(REV2_RESULTS)/6_final.odb,$(REV2_WHOLE)/parasitics,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(TOP)/layout/rev2-paths/rev2_$(word 1,$(subst :, ,$(corner))).txt))
	@for name in release_SS rev2_SS release_FF rev2_FF; do echo "# $$name"; cat $(TOP)/layout/rev2-paths/$$name.txt; done | tee $(REV2_PATHS)
