# steps that the router has as commands of its own, called from the flow's scripts

# pdngen adds landing straps where a rail runs on past its last one
proc router_feed_rail_ends {} {
  pdngen -feed_rail_ends
}

# mends the markers left on a routed design, returns the count that remains
proc router_mend {} {
  return [finish_route]
}

# writes the violations of the routed design to a report, routing nothing
proc router_check { report } {
  detailed_route -check_only -output_drc $report -verbose 0
}

# keeps nets on a range of routing layers in global and detailed routing; ways into pins may leave it
proc router_net_layers { nets layers } {
  set_net_routing -layers $layers $nets
}

# writes the global routes in memory, segment by segment, so that a later session times the stage on the
# routes the router left and not on the guides that the database keeps
proc router_save_routes { file } {
  write_global_route_segments $file
}

# reads the global routes that router_save_routes wrote
proc router_load_routes { file } {
  read_global_route_segments $file
}
