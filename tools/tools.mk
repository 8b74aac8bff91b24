# ----------------------------------------------------------------------------
# tools.mk   Invocation of synthesis, layout, simulation and proofs
# ----------------------------------------------------------------------------

SYNTH_EXE  ?= gatesyn
PNR_EXE    ?= $(shell command -v laypnr)
SIM_EXE    ?= poppy
EQUIV_EXE  ?= eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS   ?= 8

# Tree skew bound, and hold repair of missed ends only: without them the
# tree spends skew on timing and the repair pads ends that already meet
# its margin
export PNR_CTS_ARGS  = -max_skew 40
export PNR_HOLD_ARGS = -hold_missed_only

# Flat timing runs flow/flat_timing.tcl behind the timer settings, so that
# it times gates as sign-off does. The flow's script stays free of them.
export PNR_TIMER_SETTINGS = $(CURDIR)/tools/pnr_timer_settings.tcl
PNR_FLAT_TIMING = tools/pnr_flat_timing.tcl

# Routing layers of single nets (net_layers), for the revision's change
export PNR_NET_LAYERS = $(CURDIR)/tools/pnr_net_layers.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,top,sources,sdc,netlist,kept modules,log[,boxes])
# The netlist is written beside its target and moved over it only when its
# content changed, so that the layout steps behind it are not redone.
define synthesize
	@mkdir -p $(dir $(4))
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_NETLIST=$(4).new \
	SYNTH_KEEP="$(5)" SYNTH_BLACKBOX="$(7)" SYNTH_STAGES=$(dir $(4))stages SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
	$(SYNTH_EXE) tools/synth.tcl > $(6) 2>&1 || (tail -20 $(6); false)
	@if cmp -s $(4).new $(4); then rm $(4).new; else mv $(4).new $(4); fi
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The flow's make, run with the place-and-route tool in place of OpenROAD.
# Its goals run in turn even under a parallel make of the project.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
       OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)

# $(call pnr_script,script,log): a script of OpenROAD commands in one session
pnr_script = $(PNR_EXE) -exit -no_splash $(1) > $(2) 2>&1 || (tail -20 $(2); false)

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIMULATE = $(SIM_EXE) sim

# $(call prove_layout,top,sources,database,clocks,stages,work folder)
# Proves the logic of a placed database equal to the RTL, with scan_en held
# at 0 and the scan outputs left out on both sides. The checker refuses
# inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one folder below.
define prove_layout
	@rm -rf $(6) && mkdir -p $(6)/in
	DESIGN_ODB=$(3) DESIGN_NETLIST=$(abspath $(6))/in/net.v DROP_PORTS='scan_out*' \
	    $(PNR_EXE) -exit -no_splash flow/write_netlist.tcl > $(6)/netlist.log 2>&1 || (tail -20 $(6)/netlist.log; false)
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(abspath $(SYNTH_LIBS))) --remove-port scan_out \
	    --findings $(6)/in/ref.found -o $(6)/in/ref.v $(2) > $(6)/ref.log 2>&1 || (tail -20 $(6)/ref.log; false)
	@( echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(realpath $(lib))'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(4),'$(clock)'))]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['$$(realpath $(5))']"; \
	   echo "budget_wall_s: 900" ) > $(6)/job.yaml
	cd "$$(realpath $(6))" && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1 || (tail -20 equiv.log; false)
	@grep -h "Verdict" $(6)/equiv.log
endef

comma := ,
