source flow/settings.tcl
read_db $build_dir/5_route.odb

# parasitics of the routed database for the eco session
# extraction drops the router's patches, so this session writes nothing but the spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
