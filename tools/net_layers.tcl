# routing layers of single nets with laypnr's own command, sourced by flow/top/global_route.tcl

# The nets given, as database nets, keep to the layers from bottom to top in the routers and repairs, and
# buffers added on them later take the same range.
proc route_nets_on_layers {nets bottom top} {
  if {![llength $nets]} {
    return
  }
  set_net_routing -layers $bottom-$top [get_nets [lmap net $nets {string map {\\ {} [ \\[ ] \\]} [$net getName]}]]
}
