# ----------------------------------------------------------------------------
# pnr_net_layers.tcl   Routing layers of single nets, in laypnr
# ----------------------------------------------------------------------------

# net_layers LAYERS NETS: asks the routers to keep the wires of the nets
# given (dbNet objects) on the range of layers LAYERS (M2-M3), as far as
# they can; ways into pins may leave it. laypnr's set_net_routing does this.
proc net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
