# ----------------------------------------------------------------------------
# mce_top.toml   Sign-off configuration of the engine top level
# ----------------------------------------------------------------------------

include = "signoff/mce_top.limits.toml"
design  = "design.json"

[files]
synth = "build/mce_top/synth/mce_top.v"
def   = "build/mce_top/layout/mce_top.def"
gds   = "build/mce_top/layout/mce_top.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mce_lane"
lef  = "build/lane-views/mce_lane.lef"
gds  = "build/mce_lane/flow/results/asap7/mce_lane/base/6_final.gds"
lib  = { slow = "build/lane-views/mce_lane_slow.lib", typical = "build/lane-views/mce_lane_typical.lib", fast = "build/lane-views/mce_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mce_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mce_top.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous at the port and enter mce_sync in their own domain"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan cells after the floorplan and the chains are stitched after the first placement"
