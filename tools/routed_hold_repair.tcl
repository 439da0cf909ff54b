# hold alone, in a session of the fast corner: setup and limits were repaired with both corners loaded
repair_routed_timing -skip_design -hold_margin $routed_hold_margin -extract_args $extract_args -route_args $route_args
