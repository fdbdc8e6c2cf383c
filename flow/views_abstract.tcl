set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)

read_db $::env(FLOW_BUILD)/final.odb

# every layer the block uses is blocked over the whole die, so a top routes over it above M7 only
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

# netlists with and without fillers and taps
write_verilog -include_pwr_gnd $views_dir/${top}_physical.v

set physical_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_masters [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $views_dir/$top.v
