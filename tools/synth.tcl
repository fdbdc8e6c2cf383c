set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# slow corner, lvt first since it gives the flops, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# every flop must have a scan twin, so layout can swap it for SDFH; DFFHQx4 and the falling-edge flops have none
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}

read_rtl -top $top {*}$::env(SYNTH_FILES)

# registers keep their names and stay even where constant or equal, so sign-off can pair them with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates of the kit; their SE pin is tied low here and joined to scan_en in layout
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# inner stages and the hints on gated registers guide the equivalence check
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  synthesize -stages $out_dir/hints -effort $::env(SYNTH_EFFORT)
} else {
  synthesize -stages $out_dir/hints
}
write_hints $out_dir/hints

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_check_types -violators > $out_dir/electrical.txt
