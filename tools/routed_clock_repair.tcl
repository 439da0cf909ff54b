# the tree is evened out on the extracted wires first, judged by skew alone, and each kept round is routed again
repair_clock_tree -max_skew $routed_max_skew -no_timing -rounds 6 -more_rounds -route_args $route_args \
  -extract_args $extract_args
