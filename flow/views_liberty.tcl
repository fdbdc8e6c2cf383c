source flow/views_corner.tcl
set corner_name [dict get {slow ss fast ff} $corner]

read_db $::env(FLOW_BUILD)/final.odb
read_spef $spef_file
report_parasitic_annotation

# constraints without set_driving_cell: the model would count the driver of the clock port into
# every arc, and the top adds its own
read_sdc $work_dir/${top}_func_model.sdc

write_timing_model -library_name ${top}_${corner_name} -cell_name $top $views_dir/${top}_${corner_name}.lib
