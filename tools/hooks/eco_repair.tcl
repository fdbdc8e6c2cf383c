# routed repair in rounds: extraction, repair, detailed route and extraction again, a round kept only if it gains
# extraction here prices the critical nets exactly, so the margins are smaller than on estimated wires
add_macro_hold_margin 10
repair_routed_timing -hold_margin 3 \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -design_args {-slew_margin 10 -cap_margin 10} \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
                 -output_drc $build_dir/reports/5_1_eco_drc.rpt]
