# ----------------------------------------------------------------------------
# picture.mk   Floorplan picture of the top for the README
# ----------------------------------------------------------------------------

.PHONY: picture-floorplan

TOP_FINAL_RESULTS  ?= $(TOP)/flow/results/asap7/mce_top/eco3
LANE_FINAL_RESULTS ?= $(LANE)/flow/results/asap7/mce_lane/base
KLAYOUT_PYTHON     ?= $(or $(PYTHON_EXE),$(PYTHON))

PICTURE_WORK      := build/picture-scratch
FLOORPLAN_PICTURE := doc/images/mce_floorplan.png
FLOORPLAN_SIZE    ?= 600

FLOORPLAN_DEFS := $(TOP_FINAL_RESULTS)/6_final.def $(LANE_FINAL_RESULTS)/6_final.def
FLOORPLAN_LEFS := $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(KIT)/lef/fakeram_256x64.lef $(LANE_VIEWS)/mce_lane.lef

# The picture reads the final layouts only. The DEFs are named in the key
# and never as prerequisites, so that no rule of the layout is started.
$(PICTURE_WORK)/floorplan.key: FORCE
	@for file in $(FLOORPLAN_DEFS) $(FLOORPLAN_LEFS); do \
	    test -s $$file || { echo "picture-floorplan: $$file is missing or empty"; exit 1; }; \
	done
	$(call content_key,$(FLOORPLAN_DEFS) $(FLOORPLAN_LEFS) scripts/floorplan_picture.py,$(FLOORPLAN_SIZE))

$(FLOORPLAN_PICTURE): $(PICTURE_WORK)/floorplan.key
	$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --top-def $(TOP_FINAL_RESULTS)/6_final.def \
	    --lane-def $(LANE_FINAL_RESULTS)/6_final.def --lef $(FLOORPLAN_LEFS) --out $@ --size $(FLOORPLAN_SIZE)

picture-floorplan: $(FLOORPLAN_PICTURE)
