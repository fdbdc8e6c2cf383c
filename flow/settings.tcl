set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set top $::env(TOP)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# routing and wire estimates
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
