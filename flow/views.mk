# ----------------------------------------------------------------------------
# views.mk   Hand-off views of every level from its final layout
# ----------------------------------------------------------------------------

# Three levels: the lane, the release 1.2 top and the revision 2 top. The
# revision is a level of its own (its files are named mce_top_rev2) whose
# design is still the cell mce_top, drawn on the release 1.2 base layers.

.PHONY: views views-mce_lane views-mce_top views-mce_top_rev2

LANE_FINAL_RESULTS ?= $(LANE_RESULTS)
TOP_FINAL_RESULTS  ?= $(TOP)/flow/results/asap7/mce_top/eco3

VIEWS          := build/views
VIEWS_WORK     := build/views-scratch
VIEW_THREADS   ?= 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift

# Corners by the names of the lane views and the library lists
VIEW_ROLE_SS := slow
VIEW_ROLE_TT := typical
VIEW_ROLE_FF := fast

VIEW_FINAL_mce_lane      = $(LANE_FINAL_RESULTS)
VIEW_FINAL_mce_top       = $(TOP_FINAL_RESULTS)
VIEW_FINAL_mce_top_rev2  = $(REV2_RESULTS)
VIEW_SDC_mce_lane        = $(LANE_SDC)
VIEW_SDC_mce_top         = $(TOP_SDC)
VIEW_SDC_mce_top_rev2    = $(TOP_SDC)

# The design (module, macro and top cell) that each level's views hold
VIEW_DESIGN_mce_lane     := mce_lane
VIEW_DESIGN_mce_top      := mce_top
VIEW_DESIGN_mce_top_rev2 := mce_top

# Timing views of the blocks inside a level, by corner
$(foreach level,mce_top mce_top_rev2,$(foreach role,slow typical fast,\
    $(eval VIEW_BLOCKS_$(level)_$(role) = $$(LANE_VIEWS)/mce_lane_$(role).lib)))

# The cell placed in each level's GDS, and how many times
VIEW_GDS_CHILD_mce_lane      := fakeram_256x64 4
VIEW_GDS_CHILD_mce_top       := mce_lane 8
VIEW_GDS_CHILD_mce_top_rev2  := mce_lane 8

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# $(call need_files,files)
define need_files
	@for file in $(1); do \
	    test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
endef

# $(call gds_check,GDS,top cell,placed cell and copies[,GDS that the placed cell comes from])
# With a source GDS, the placed cell must be drawn as there: same outline,
# child cells and shape count.
define gds_check
	$(KLAYOUT_PYTHON) -c 'import sys, klayout.db as db; \
	    path, top, name, copies, source = (sys.argv[1:] + [""])[:5]; \
	    layout = db.Layout(); layout.read(path); \
	    tops = [cell.name for cell in layout.top_cells()]; \
	    sys.exit(f"views: {path} has top cells {tops}, not {top}") if tops != [top] else None; \
	    placed = sum(inst.cell_inst.size() for inst in layout.top_cell().each_inst() if inst.cell.name == name); \
	    sys.exit(f"views: {path} places {name} {placed} times, not {copies}") if placed != int(copies) else None; \
	    drawn = lambda where: (lambda cell: (cell.bbox().to_s(), cell.child_cells(), \
	        sum(cell.shapes(index).size() for index in where.layer_indexes())))(where.cell(name)); \
	    own = db.Layout(); \
	    own.read(source) if source else None; \
	    sys.exit(f"views: {name} in {path} is not drawn as in {source}") if source and drawn(layout) != drawn(own) else None; \
	    print(f"{path}: {top} places {name} {placed} times, outline, child cells and shapes {drawn(layout)}")' \
	    $(1) $(2) $(3) $(4) $(5)
endef

# $(call sdc_check,SDC)
# A hand-off SDC stands alone, so a source line of any kind stops the rule
define sdc_check
	@test -s $(1) || (echo "views: $(1) is empty"; false)
	@grep -q "^create_clock" $(1) || (echo "views: $(1) creates no clock"; false)
	@! grep -n "^[[:space:]]*source\b" $(1) || (echo "views: $(1) sources another file"; false)
endef

# ----------------------------------------------------------------------------
# Lane timing views
# ----------------------------------------------------------------------------

# The lane's Liberty is the set from lane-views that the top was built and
# signed off with. Each file must name the final lane database as its
# source, and the abstract written with them must match the final lane's.
LANE_VIEW_LIBS := $(foreach role,slow typical fast,$(LANE_VIEWS)/mce_lane_$(role).lib)

$(VIEWS_WORK)/mce_lane/lane-views.key: $(VIEWS)/mce_lane/mce_lane.lef FORCE
	$(call need_files,$(LANE_VIEW_LIBS) $(addsuffix .source,$(LANE_VIEW_LIBS)) $(LANE_VIEWS)/mce_lane.lef)
	@for lib in $(LANE_VIEW_LIBS); do \
	    grep -qx "database  $(LANE_FINAL_RESULTS)/6_final.odb" $$lib.source && grep -qx "stage     6_final" $$lib.source \
	        || { echo "views: $$lib was not written from $(LANE_FINAL_RESULTS)/6_final.odb; run make lane-views"; exit 1; }; \
	done
	@cmp -s <(grep -v "^#" $(LANE_VIEWS)/mce_lane.lef) <(grep -v "^#" $<) \
	    || (echo "views: $(LANE_VIEWS)/mce_lane.lef differs from the final lane's abstract; run make lane-views"; false)
	$(call content_key,$(LANE_VIEW_LIBS),)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mce_lane/mce_lane_$(corner).lib) &: $(VIEWS_WORK)/mce_lane/lane-views.key
	@mkdir -p $(VIEWS)/mce_lane
	cp $(LANE_VIEWS)/mce_lane_slow.lib    $(VIEWS)/mce_lane/mce_lane_SS.lib
	cp $(LANE_VIEWS)/mce_lane_typical.lib $(VIEWS)/mce_lane/mce_lane_TT.lib
	cp $(LANE_VIEWS)/mce_lane_fast.lib    $(VIEWS)/mce_lane/mce_lane_FF.lib

# ----------------------------------------------------------------------------
# Top timing views
# ----------------------------------------------------------------------------

# $(call top_timing,level,corner)
define top_timing
	PLATFORM_DIR=$(KIT) VIEW_THREADS=$(VIEW_THREADS) VIEW_ODB=$(VIEW_FINAL_$(1))/6_final.odb \
	    VIEW_SPEF=$(VIEWS)/$(1)/$(1)_SS.spef DESIGN_SDC=$(VIEWS_WORK)/$(1)/$(1)_views.sdc \
	    VIEW_LIBS="$(VIEW_LIBS_$(VIEW_ROLE_$(2))) $(VIEW_BLOCKS_$(1)_$(VIEW_ROLE_$(2)))" \
	    VIEW_LIBRARY=$(1)_$(2) VIEW_LIB=$(VIEWS)/$(1)/$(1)_$(2).lib \
	    $(call pnr_script,flow/views/timing.tcl,$(VIEWS_WORK)/$(1)/timing_$(2).log)
	@grep -q "cell *( *\"\?$(VIEW_DESIGN_$(1))\"\? *)" $(VIEWS)/$(1)/$(1)_$(2).lib \
	    || (echo "views: $(1)_$(2).lib holds no $(VIEW_DESIGN_$(1)) cell"; false)

endef

# $(call top_timing_views,level)
# One session for each corner, from an SDC without driving cells: the model
# would count the clock port's driver into every arc. The corners share the
# one RC set, so every session reads the SS parasitics.
define top_timing_views
$(VIEWS_WORK)/$(1)/timing.key: $(VIEWS)/$(1)/$(1)_SS.spef $(VIEWS_WORK)/mce_lane/lane-views.key FORCE
	$$(call content_key,$$(VIEW_FINAL_$(1))/6_final.odb $$< $$(VIEW_SDC_$(1)) flow/views/timing.tcl $$(LIB)/manifest.txt \
	    $$(KIT)/lib/NLDM/fakeram_256x64.lib $$(foreach role,slow typical fast,$$(VIEW_BLOCKS_$(1)_$$(role))),$$(VIEW_FINAL_$(1)))

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib) &: $(VIEWS_WORK)/$(1)/timing.key
	$$(call need_files,$$(VIEW_FINAL_$(1))/6_final.odb $$(VIEW_BLOCKS_$(1)_slow) $$(VIEW_BLOCKS_$(1)_typical) \
	    $$(VIEW_BLOCKS_$(1)_fast))
	grep -v '^[[:space:]]*set_driving_cell' $$(VIEW_SDC_$(1)) > $(VIEWS_WORK)/$(1)/$(1)_views.sdc
	! grep -q set_driving_cell $(VIEWS_WORK)/$(1)/$(1)_views.sdc
	$$(foreach corner,$$(VIEW_CORNERS),$$(call top_timing,$(1),$$(corner)))
	@grep -h "FLW-0946" $(VIEWS_WORK)/$(1)/timing_*.log

endef

$(foreach level,mce_top mce_top_rev2,$(eval $(call top_timing_views,$(level))))

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------

# $(call level_sdc,level,mode)
# The constraints are read with the mode selected as in the sign-off runs
define level_sdc
	SIGNOFF_MODE=$(2) PLATFORM_DIR=$(KIT) VIEW_THREADS=$(VIEW_THREADS) VIEW_ODB=$(VIEW_FINAL_$(1))/6_final.odb \
	    VIEW_SPEF=$(VIEWS)/$(1)/$(1)_SS.spef VIEW_LIBS="$(VIEW_LIBS_slow) $(VIEW_BLOCKS_$(1)_slow)" \
	    DESIGN_SDC=$(VIEW_SDC_$(1)) VIEW_SDC=$(VIEWS)/$(1)/$(1)_$(2).sdc \
	    $(call pnr_script,flow/views/constraints.tcl,$(VIEWS_WORK)/$(1)/constraints_$(2).log)
	$(call sdc_check,$(VIEWS)/$(1)/$(1)_$(2).sdc)

endef

# $(call level_views,level)
define level_views
$(1)_FILES := $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc) \
              $(VIEWS)/$(1)/$(1)_cells.txt $(VIEWS)/$(1)/library_manifest.txt $(VIEWS)/$(1)/library_removed.txt

# GDS
$(VIEWS_WORK)/$(1)/gds.key: FORCE
	$$(call need_files,$$(sort $$(VIEW_FINAL_$(1))/6_final.gds $$(LANE_FINAL_RESULTS)/6_final.gds))
	$$(call content_key,$$(sort $$(VIEW_FINAL_$(1))/6_final.gds $$(LANE_FINAL_RESULTS)/6_final.gds),$$(VIEW_FINAL_$(1)))

$(VIEWS)/$(1)/$(1).gds: $(VIEWS_WORK)/$(1)/gds.key
	@mkdir -p $$(dir $$@)
	cp $$(VIEW_FINAL_$(1))/6_final.gds $$@.new
	$$(call gds_check,$$@.new,$(VIEW_DESIGN_$(1)),$$(VIEW_GDS_CHILD_$(1)),$$(if $$(filter mce_top%,$(1)),$$(LANE_FINAL_RESULTS)/6_final.gds))
	mv $$@.new $$@

# Abstract and parasitics
$(VIEWS_WORK)/$(1)/abstract.key: FORCE
	$$(call need_files,$$(VIEW_FINAL_$(1))/6_final.odb)
	$$(call content_key,$$(VIEW_FINAL_$(1))/6_final.odb flow/views/abstract.tcl $$(KIT)/rcx_patterns.rules,$$(VIEW_FINAL_$(1)))

$(VIEWS)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) &: $(VIEWS_WORK)/$(1)/abstract.key
	@mkdir -p $(VIEWS)/$(1)
	PLATFORM_DIR=$$(KIT) VIEW_THREADS=$$(VIEW_THREADS) VIEW_ODB=$$(VIEW_FINAL_$(1))/6_final.odb \
	    VIEW_LEF=$(VIEWS)/$(1)/$(1).lef VIEW_SPEF=$(VIEWS)/$(1)/$(1)_SS.spef \
	    $$(call pnr_script,flow/views/abstract.tcl,$(VIEWS_WORK)/$(1)/abstract.log)
	@grep -h "FLW-0945" $(VIEWS_WORK)/$(1)/abstract.log
	@grep -q "^MACRO $(VIEW_DESIGN_$(1))$$$$" $(VIEWS)/$(1)/$(1).lef || (echo "views: $(1).lef holds no macro $(VIEW_DESIGN_$(1))"; false)
	@grep -q "USE POWER" $(VIEWS)/$(1)/$(1).lef && grep -q "USE GROUND" $(VIEWS)/$(1)/$(1).lef \
	    || (echo "views: $(1).lef has no supply pins"; false)
	@grep -q "^\*D_NET" $(VIEWS)/$(1)/$(1)_SS.spef || (echo "views: $(1)_SS.spef holds no nets"; false)
	cp $(VIEWS)/$(1)/$(1)_SS.spef $(VIEWS)/$(1)/$(1)_TT.spef
	cp $(VIEWS)/$(1)/$(1)_SS.spef $(VIEWS)/$(1)/$(1)_FF.spef

# Netlist, with its scan flops counted
$(VIEWS_WORK)/$(1)/netlist.key: FORCE
	$$(call need_files,$$(VIEW_FINAL_$(1))/6_final.v)
	$$(call content_key,$$(VIEW_FINAL_$(1))/6_final.v,$$(VIEW_FINAL_$(1)))

$(VIEWS)/$(1)/$(1).v: $(VIEWS_WORK)/$(1)/netlist.key
	@mkdir -p $$(dir $$@)
	@grep -q "^module $(VIEW_DESIGN_$(1))\b" $$(VIEW_FINAL_$(1))/6_final.v \
	    || (echo "views: no module $(VIEW_DESIGN_$(1)) in the final netlist of $(1)"; false)
	@count=$$$$(grep -c "^ *SDFH" $$(VIEW_FINAL_$(1))/6_final.v); \
	    test $$$$count -gt 0 || { echo "views: the final netlist of $(1) has no scan flops"; exit 1; }; \
	    echo "$(1).v: $$$$count scan flops"
	cp $$(VIEW_FINAL_$(1))/6_final.v $$@

# Constraints of each mode, written at SS from the final database
$(VIEWS_WORK)/$(1)/constraints.key: $(VIEWS)/$(1)/$(1)_SS.spef $(VIEWS_WORK)/mce_lane/lane-views.key FORCE
	$$(call content_key,$$(VIEW_FINAL_$(1))/6_final.odb $$< $$(VIEW_SDC_$(1)) flow/views/constraints.tcl \
	    $$(LIB)/manifest.txt $$(KIT)/lib/NLDM/fakeram_256x64.lib $$(VIEW_BLOCKS_$(1)_slow),$$(VIEW_FINAL_$(1)))

$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc) &: $(VIEWS_WORK)/$(1)/constraints.key
	$$(foreach mode,$$(VIEW_MODES),$$(call level_sdc,$(1),$$(mode)))

# Cell audit and the restricted library
$(VIEWS_WORK)/$(1)/audit.key: FORCE
	$$(call need_files,$$(VIEW_FINAL_$(1))/6_final.def $$(LIB)/dont_use.txt $$(LIB)/removed_cells.txt $$(LIB)/manifest.txt)
	$$(call content_key,$$(VIEW_FINAL_$(1))/6_final.def scripts/cell_audit.py $$(LIB)/dont_use.txt \
	    $$(LIB)/removed_cells.txt $$(LIB)/manifest.txt,$$(VIEW_FINAL_$(1)))

$(VIEWS)/$(1)/$(1)_cells.txt $(VIEWS)/$(1)/library_manifest.txt $(VIEWS)/$(1)/library_removed.txt &: $(VIEWS_WORK)/$(1)/audit.key
	@mkdir -p $(VIEWS)/$(1)
	$$(PYTHON) scripts/cell_audit.py --removed $$(LIB)/dont_use.txt --label $(1)-final $$(VIEW_FINAL_$(1))/6_final.def \
	    > $(VIEWS)/$(1)/$(1)_cells.txt.new || (cat $(VIEWS)/$(1)/$(1)_cells.txt.new; false)
	mv $(VIEWS)/$(1)/$(1)_cells.txt.new $(VIEWS)/$(1)/$(1)_cells.txt
	cp $$(LIB)/manifest.txt $(VIEWS)/$(1)/library_manifest.txt
	cp $$(LIB)/removed_cells.txt $(VIEWS)/$(1)/library_removed.txt

views-$(1): $$($(1)_FILES)
	@cd $(VIEWS)/$(1) && ls -l $$(notdir $$($(1)_FILES))

endef

$(foreach level,mce_lane mce_top mce_top_rev2,$(eval $(call level_views,$(level))))

views: views-mce_lane views-mce_top views-mce_top_rev2
