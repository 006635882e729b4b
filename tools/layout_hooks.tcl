# per-net layer ranges, kept by global and detailed routing and by repair
proc keep_bus_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
