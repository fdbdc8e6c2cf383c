include = "signoff/rlc_ul_fast.limits.toml"
design = "rules/design.json"
patience = 4

# the mended rtl of the grade, synthesized and laid out again with spare cells
[files]
synth = "build/rules/synth/rlc_ul.v"
def = "build/rules/flow/final.def"
gds = "build/rules/flow/final.gds"

# release 2.2 drops into the place of release 2.1
[frozen]
start = "build/spare/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is a new layout of the grade with the mended rtl and spare cells, in the outline, pins and pin order of release 2.1 (the start), which are those of releases 1.0, 1.1 and 2.0, so that the SoC floorplan takes it unchanged; cells, wires and the clock tree are new"

[[mode]]
name = "func"
sdc = ["fast/constraints/func.sdc"]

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
