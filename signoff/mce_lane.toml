# ----------------------------------------------------------------------------
# mce_lane.toml   Sign-off configuration of the lane partition
# ----------------------------------------------------------------------------

include = "signoff/mce_lane.limits.toml"
design  = "designs/mce_lane.json"

# The repaired lane by default; the run that the repair reads judges the
# finished one before it (-D variant=base)
[vars]
variant = "eco"

[files]
synth = "build/mce_lane/synth/mce_lane.v"
def   = "build/mce_lane/flow/results/asap7/mce_lane/$variant/6_final.def"
gds   = "build/mce_lane/flow/results/asap7/mce_lane/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Derived from the top's register, wire and skew in the floorplan document:
# the top keeps 600 ps of each lane port path
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Scan shift at 100 MHz, as at the engine's own ports
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mce_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mce_lane.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan cells after the floorplan and the chains are stitched after the first placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["bcast_data[224]", "bcast_data[225]", "bcast_data[226]", "bcast_data[227]",
          "bcast_data[228]", "bcast_data[229]", "bcast_data[230]", "bcast_data[231]",
          "bcast_data[232]", "bcast_data[233]", "bcast_data[234]", "bcast_data[235]",
          "bcast_data[236]", "bcast_data[237]", "bcast_data[238]", "bcast_data[239]",
          "bcast_data[240]", "bcast_data[241]", "bcast_data[242]", "bcast_data[243]",
          "bcast_data[244]", "bcast_data[245]", "bcast_data[246]", "bcast_data[247]",
          "bcast_data[248]", "bcast_data[249]", "bcast_data[250]", "bcast_data[251]",
          "bcast_data[252]", "bcast_data[253]", "bcast_data[254]", "bcast_data[255]"]
reason = "bits 255 to 224 of every broadcast beat are the descriptor's reserved bits and beat index, which the top has already checked"
