include = "signoff/rlc_ul.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/rlc_ul.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# the eco starts from the routed release database and adds cells alone
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_engine*.u_engine.follower_checked*", "g_engine*.u_engine.reserve_asked*", "g_engine*.u_engine.head_reserved*",
          "g_engine*.u_engine.reserve_taken*", "g_engine*.u_engine.chain_written*", "u_follower_table.*",
          "u_reorder_manager.r3_follower_late*"]
reason = "release 1.1 is a functional eco on the routed database of release 1.0: its ports, pins and outline stay, no cell of 1.0 moves, and the clock tree keeps its buffers and places; the 195 flops of the change are new sinks of that tree, hung on leaves beside ungated registers, so they are the exceptions; the logic and netlist change by design, and the new cells take base layers, so neither logic, netlist nor base_layers can be kept"

# figures of the eco plan (the trial of the stage on the release database), with a margin for the repair
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the south edge in functional mode, which the limits leave open
[[timing.port]]
name = ["clk_core", "clk_l2", "scan_clk", "rst_core_n", "rst_l2_n", "test_mode", "scan_en", "scan_in*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# crossings between clk_l2 and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_front.write_pointer_gray*"]
reason = "Gray write pointer of the ingress FIFO, two stages in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_back.read_pointer_gray*"]
reason = "Gray read pointer of the ingress FIFO, two stages in clk_l2"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.u_core_reset_sync.stage*"]
reason = "core reset request into clk_l2, two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_ingress_reset_q*"]
reason = "core side of the ingress reset, acknowledged into clk_l2, two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.l2_busy_q*"]
reason = "clk_l2 side of the ingress reset still busy, into clk_core, two stages, so the FIFO read side leaves reset after the write side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_ready_q*"]
reason = "core ready flag (both sides out of reset and tables cleared) into clk_l2, two stages"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_l2_n"]
modes = ["func"]
stages = 3
reason = "asserted asynchronously and released through a three-stage synchroniser in each clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_l2_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so in shift the pins drive the resets directly and are timed as data on scan_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into 16 chains after global placement, and scan_out is taken from the chain ends"

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_awlen[7]", "axi_awlen[6]", "axi_awlen[5]", "axi_awlen[4]", "axi_awlen[3]", "axi_awlen[2]",
         "axi_awaddr[6]", "axi_awaddr[5]", "axi_awaddr[4]", "axi_awaddr[3]", "axi_awaddr[2]", "axi_awaddr[1]", "axi_awaddr[0]", "axi_awid[3]"]
reason = "the AXI profile fixes 32-byte INCR bursts of one to four beats at page starts, and the ID carries the engine number in three bits (IDs 0 to 5 for up to six engines), so its bit 3 is always 0"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]"]
reason = "OKAY and EXOKAY both mean done, so only bit 1 of the response is read"
