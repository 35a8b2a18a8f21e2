# Layout-tool commands beyond OpenROAD's, under the names that the layout scripts call

# Keeps the routes of the given nets within a range of layers, for the global and detailed router
proc route_nets_within {layers nets} {
  set_net_routing -layers $layers $nets
}

# Opens, dead ends and loops of the routed wiring, counted
proc wiring_faults {} {
  return [check_wiring]
}
