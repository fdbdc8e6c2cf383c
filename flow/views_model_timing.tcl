source flow/views_corner.tcl

# the block as one instance of its timing model, with the stand-alone constraints
read_liberty $::env(VIEW_LIBERTY)
read_verilog $work_dir/${top}_wrapper.v
link_design ${top}_wrapper
read_sdc $views_dir/${top}_func.sdc

write_port_slacks $::env(VIEW_PORTS)
report_worst_slack -max
report_worst_slack -min
