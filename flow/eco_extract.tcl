source flow/settings.tcl
set stage $::env(ECO_STAGE)
read_db $build_dir/$stage.odb

# parasitics of the routed database for the next eco session
# extraction drops the router's patches, so this session writes nothing but the spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
