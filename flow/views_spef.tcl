set views_dir $::env(VIEWS_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

read_db $::env(FLOW_BUILD)/final.odb

# the platform's rules hold one model (DensityModel 0) and no separate max and min rc, so the
# slow and fast files are the same extraction written twice, without scaling
set handle [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $handle]]
close $handle
if {$models != 1} {
  error "$rules holds $models extraction models, so each corner needs its own index here"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $views_dir/$::env(TOP)_max.spef
write_spef $views_dir/$::env(TOP)_min.spef
