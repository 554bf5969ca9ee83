# SETUP REPAIR ON THE ROUTED LAYOUT
# The layout tool's own repair of a routed database: sizing and buffering with
# incremental routing and extraction, setup only.
repair_routed_timing -setup_margin 5 -skip_hold -skip_design -skip_layers \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
