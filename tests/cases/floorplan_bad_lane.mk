# ----------------------------------------------------------------------------
# floorplan_bad_lane.mk   Lane settings with the wrong top layer
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
