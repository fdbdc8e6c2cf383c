rtl/rlc_pkg.sv
rtl/parse_engine.sv
tb/engine_tb.sv
