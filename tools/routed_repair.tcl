# rounds of repair, route and extraction; hold is repaired at the fast corner that the session also loads
# without -all_gains the repair leaves a setup miss of 180 ps untouched as too far for new wires to pay (RCX-0970),
# once the hold rounds have come first
repair_routed_timing -all_gains -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args $extract_args -route_args $route_args \
  -design_args [list -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin]
