# ----------------------------------------------------------------------------
# mce_top_rev2.toml   Sign-off configuration of the revision 2 top
# ----------------------------------------------------------------------------

include = "signoff/mce_top.limits.toml"
design  = "build/rev2/design.json"

# The patched RTL's synthesis, and the metal-only change on the routed
# release 1.2 top
[files]
synth = "build/rev2/synth/mce_top.v"
def   = "build/mce_top/flow/results/asap7/mce_top/rev2/6_final.def"
gds   = "build/mce_top/flow/results/asap7/mce_top/rev2/6_final.gds"

# Revision 2 is made in metal only on the release 1.2 top's final database
# (Magdalena-MCE Specification, section 8): every cell, fill and decap cell
# stays in its place, and ports, pins, pin order and outline are those of the
# release. The change's new wires lie on M2 and M3, and the wires that its
# nets keep stay where they were, so the change takes the four masks V1, M2,
# V2 and M3, and every other routing layer is held here. M1 is not listed:
# this check counts each new or removed V1 via as a change of M1, by the
# via's landing on M1, which lies inside the cell's pin. The XOR of the M1
# mask against the release (make rev2-layers) judges M1 instead and finds it
# unchanged (Magdalena-MCE Integration Notes, section 12).
[frozen]
start  = "build/mce_top/flow/results/asap7/mce_top/eco3/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "Pad",
          "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "revision 2 reconnects spare gates in metal on the release 1.2 top"

# Nothing may be added, removed, moved or resized. The change routes again
# only the 35 nets whose pins it changes: the 11 spare gates' new outputs,
# the nets whose pins they join or leave, and the spares' tie nets. Every
# other net is held while they are routed, so no neighbour may move
# (Magdalena-MCE Integration Notes, section 12).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 35

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mce_lane"
lef  = "build/lane-views/mce_lane.lef"
gds  = "build/mce_lane/flow/results/asap7/mce_lane/eco/6_final.gds"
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

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_cdc.request_q", "u_csr_cdc.acknowledge_q", "core_rst_q"]
reason = "four-phase request and acknowledge levels, and the core's reset state seen by the register side, each through mce_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_cdc.index_q", "u_csr_cdc.write_q", "u_csr_cdc.wdata_q"]
reason = "address and write data are held while the request is up; the core side loads from them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_cdc.read_hold_q"]
reason = "read data is held from before the acknowledge rises until the request falls; the register side captures it only after its synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan cells after the floorplan and the chains are stitched after the first placement, through the lanes' scan pins, which the RTL ties low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]",
          "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]",
          "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]",
          "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]",
          "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
          "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "registers are word-aligned, so the two low address bits are ignored, and no writable register is wider than 8 bits"
