# ----------------------------------------------------------------------------
# Makefile   Magdalena-MCE library, synthesis, layout and checks
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
KIT       := $(FLOW_HOME)/platforms/asap7
PYTHON    ?= python3

include tools/tools.mk

.PHONY: all lib synth-lane place-lane equiv-lane synth-top place-top audit audit-cases \
        floorplan-check floorplan-cases floorplan-spare-case early-lane early-top FORCE
all: place-lane

# Content keys: a key file is rewritten only when the hash of its inputs
# changes, so that an edit that leaves the content as it was redoes nothing.
# The date line of an extracted SPEF is left out, since it differs at every
# extraction of the same layout. A missing input fails the key, so each key
# names its inputs as prerequisites too.
define content_key
	@mkdir -p $(dir $@)
	@{ sed '/^\*DATE /d' $(1) /dev/null && echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# ----------------------------------------------------------------------------
# Restricted library
# ----------------------------------------------------------------------------

LIB := build/lib

# Built on every run from the installed kit; files are rewritten only when
# their content changes.
lib:
	$(PYTHON) scripts/restrict_lib.py --kit $(KIT)/lib/NLDM --out $(LIB)

SYNTH_LIBS = $(sort $(wildcard $(LIB)/SS/*.lib)) $(KIT)/lib/NLDM/fakeram_256x64.lib

# Cells that the flow must not pick, beyond those the restricted set lacks:
# small drives that crowd pin access, flops without a scan twin or with a
# falling clock or asynchronous pins, plain latches, scan cells (placed by the
# swap only) and clock gates (instantiated only through mce_clock_gate).
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

LANE         := build/mce_lane
LANE_RTL      = $(call design_files,designs/mce_lane.json)
LANE_SDC     := constraints/mce_lane.sdc
LANE_NETLIST := $(LANE)/synth/mce_lane.v
LANE_UNITS   := mce_rng mce_icdf mce_fma mce_func mce_seq mce_state mce_payoff mce_lane_ctrl
LANE_RESULTS := $(LANE)/flow/results/asap7/mce_lane/base
LANE_LOGS    := $(LANE)/flow/logs/asap7/mce_lane/base
LANE_PLACED  := $(LANE)/layout/mce_lane_placed.def

$(LANE)/synth.key: FORCE | lib
	$(call content_key,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl $(LIB)/manifest.txt,$(FLOW_DONT_USE) $(LANE_UNITS))

$(LANE_NETLIST): $(LANE)/synth.key
	$(call synthesize,mce_lane,$(LANE_RTL),$(LANE_SDC),$@,$(LANE_UNITS),$(LANE)/synth/synth.log)

synth-lane: $(LANE_NETLIST)

$(LANE)/place.key: $(LANE_NETLIST) FORCE | lib
	$(call content_key,$(LANE_NETLIST) $(LANE_SDC) $(filter-out flow/decap.tcl,$(wildcard flow/*.tcl flow/mce_lane/*)) $(LIB)/manifest.txt,$(FLOW_DONT_USE))

# The flow's own stages are called by their do- targets, which skip its
# dependency check: that check would synthesize again from the RTL.
$(LANE_PLACED): $(LANE)/place.key $(LANE_NETLIST)
	@mkdir -p $(LANE_RESULTS) $(LANE)/layout
	cp $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mce_lane/config.mk LANE_BUILD=$(abspath $(LANE)) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    do-1_synth do-floorplan do-place > $(LANE)/layout/place.log 2>&1 || (tail -30 $(LANE)/layout/place.log; false)
	DESIGN_ODB=$(LANE_RESULTS)/3_place.odb DESIGN_DEF=$@ \
	    $(call pnr_script,flow/write_def.tcl,$(LANE)/layout/write_def.log)

place-lane: $(LANE_PLACED)

equiv-lane: $(LANE_PLACED)
	$(call prove_layout,mce_lane,$(LANE_RTL),$(LANE_RESULTS)/3_place.odb,core_clk,$(LANE)/synth/stages,$(LANE)/equiv)

early-lane: $(LANE_PLACED)
	signoff run signoff/mce_lane.toml --early $(LANE_PLACED)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP          := build/mce_top
TOP_RTL       = $(call design_files,design.json)
TOP_SDC      := constraints/mce_top.sdc
TOP_NETLIST  := $(TOP)/synth/mce_top.v
TOP_UNITS    := mce_job_seq mce_bcast mce_seed mce_reduce mce_result mce_csr mce_csr_cdc mce_core_regs

$(TOP)/synth.key: FORCE | lib
	$(call content_key,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(LIB)/manifest.txt,$(FLOW_DONT_USE) $(TOP_UNITS))

# The lanes stay black boxes here; the top is laid out around their views.
$(TOP_NETLIST): $(TOP)/synth.key
	$(call synthesize,mce_top,$(TOP_RTL),$(TOP_SDC),$@,$(TOP_UNITS),$(TOP)/synth/synth.log,mce_lane)

synth-top: $(TOP_NETLIST)

early-top: $(TOP_NETLIST)
	signoff run signoff/mce_top.toml --early $(TOP_NETLIST)

include flow/mce_lane/backend.mk
include flow/mce_top/top.mk
include flow/mce_top/backend.mk
include flow/signoff.mk
include flow/views.mk
include flow/integration.mk
include flow/picture.mk
include flow/correlation.mk
include flow/rev2.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

audit: lib
	$(PYTHON) scripts/cell_audit.py --removed $(LIB)/dont_use.txt --label mce_lane-synth $(LANE_NETLIST)
	$(PYTHON) scripts/cell_audit.py --removed $(LIB)/dont_use.txt --label mce_lane-placed $(LANE_PLACED)

# The bad netlist must fail the audit and the clean one pass it
audit-cases: lib
	! $(PYTHON) scripts/cell_audit.py --removed $(LIB)/dont_use.txt tests/cases/audit_removed_cells.v
	$(PYTHON) scripts/cell_audit.py --removed $(LIB)/dont_use.txt tests/cases/audit_clean.v

floorplan-check: $(LANE_PLACED)
	$(PYTHON) scripts/floorplan_check.py --level mce_lane --def $(LANE_PLACED) \
	    --config flow/mce_lane/config.mk --netlist $(LANE_NETLIST)

# A lane that breaks every target must fail the check
floorplan-cases:
	! $(PYTHON) scripts/floorplan_check.py --def tests/cases/floorplan_bad_lane.def \
	    --config tests/cases/floorplan_bad_lane.mk

# The placed lane without the spare groups of the bank channel's two top grid
# rows must fail the spare count of that region alone
floorplan-spare-case: $(LANE_PLACED)
	@mkdir -p $(LANE)/cases
	sed '/^ *- spare_grid_r1[01]_/,/;/d' $(LANE_PLACED) > $(LANE)/cases/spares_missing.def
	! $(PYTHON) scripts/floorplan_check.py --def $(LANE)/cases/spares_missing.def \
	    --config flow/mce_lane/config.mk > $(LANE)/cases/spares_missing.txt
	grep -q "FAIL spares bank channel" $(LANE)/cases/spares_missing.txt
	! grep -q "FAIL spares datapath" $(LANE)/cases/spares_missing.txt
	@grep "spares" $(LANE)/cases/spares_missing.txt

FORCE:

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

.PHONY: test
test:
	$(PYTHON) scripts/ci_run.py
