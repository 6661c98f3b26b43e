# Router commands that the ECO stage needs beyond OpenROAD's own: taking a
# new netlist into a routed database, and placing, routing and extracting
# the edits alone.

# Opens the incremental session before the edits.
proc open_edits {} {
  follow_edits
}

# Registers, clock gates and ports take the signals of the new netlist. Logic
# that still serves stays, and new gates get a place near their loads, not yet
# a legal one. Returns the number of nets whose pins changed.
proc take_netlist {netlist} {
  return [update_netlist $netlist]
}

# Places the changed cells, routes the changed nets to the end and extracts
# them. Returns a dict of overflow, edges, violations, setup, hold and tns.
proc route_edits {route_args} {
  return [follow_edits -detailed -route_args $route_args]
}
