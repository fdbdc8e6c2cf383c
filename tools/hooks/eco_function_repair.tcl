# routed repair of the functional eco: the release's cells and nets are held, so only the new logic and
# its buffers change; it aims above zero because sign-off extracts and times on its own
add_macro_hold_margin 10
repair_routed_timing -setup_margin 25 -hold_margin 3 \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -design_args {-slew_margin 10 -cap_margin 10} \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
                 -output_drc $build_dir/reports/5_1_eco_drc.rpt]
