source flow/settings.tcl
read_db $build_dir/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed from the soc grid over the m7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between v6 cuts, and the default array leaves 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# upright macros: rails run east-west, under the m5 straps
define_pdn_grid -name upright_macros -voltage_domains CORE -macro \
  -cells {fakeram7_2048x39 fakeram_256x128 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid upright_macros -layers {M4 M5}

pdngen

write_db $build_dir/2_2_pdn.odb
write_def $build_dir/2_2_pdn.def
