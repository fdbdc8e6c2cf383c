set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# the same cells as the block, so that every flop has a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

read_rtl -top $top {*}$::env(SYNTH_FILES)

# registers keep their rtl names, which the patched block's registers share
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc $::env(SYNTH_SDC)

synthesize
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 5 -digits 1 > $out_dir/paths.txt
