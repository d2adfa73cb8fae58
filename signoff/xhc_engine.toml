# Sign-off configuration of the flat block xhc_engine
# the locked limits, and the feed points of the supplies that the chip provides
include = ["signoff/xhc_engine.limits.toml", "signoff/xhc_engine.sources.toml"]
design = "design.json"

# lite_clk is the core PLL's clock divided by two, rising with every second core edge
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/xhc_engine/synth/xhc_engine.v"
def = "build/xhc_engine/final/xhc_engine.def"
gds = "build/xhc_engine/final/xhc_engine.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/xhc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/xhc_engine.shift.sdc"]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports in functional use carry nothing; they get the pass-through's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# bridge_rst_n comes from the bridge's own reset register on core_clk, so it has the pass-through's budget
[[timing.port]]
name = "bridge_rst_n"
modes = ["func"]
input_ns = [0.0, 4.2]

# scan shift at 25 MHz: the tester's budget is a quarter of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The layout is made with the kit's own technology, cell and SRAM LEFs
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[power]
workload = "test=workload"

# The interrupt term of release 2.0, under which ERR never raises irq
[[fault]]
patch = "tests/faults/old_irq_term.patch"
fails = "bench"

# A check run fails every port at word 0 with the core side first, so the link side's first
# failure is taken only when a link-side port fails and no core-side port does
[[coverage.exclude]]
module = "mbist_core"
text = ["fail_port <= link_results ?", "fail_addr <= link_results ?"]
reason = "the link side's first failure is reached only with a faulty link-side port and healthy core-side ports, which a healthy engine never has (the planted fault port_b_address reaches it)"

# Faults of the SRAM arrays, each in one wrapper and so in every macro of its kind, which the
# self-test at power-on of the many_endpoints run must find. Each comment gives what that run
# printed with the fault planted.

# sram_2p_512x32, bit 8 of port A's read data stuck at 1 in word 0x0C3: PASS 0x1E1F (ports 5 to 8
# failed), MBIST_FAIL 0x80C30005 (port 5, word 0x0C3)
[[fault]]
patch = "tests/faults/port_a_stuck_bit.patch"
fails = "bench:run/test=many_endpoints"

# sram_2p_512x32, port B's address 0x155 reaching word 0x154: PASS 0x01FF (ports 9 to 12 failed),
# MBIST_FAIL 0x81540009 (port 9, word 0x154)
[[fault]]
patch = "tests/faults/port_b_address.patch"
fails = "bench:run/test=many_endpoints"

# sram_sp_256x64, bit 37 of word 0x5A stuck at 0: PASS 0x1FE0 (ports 0 to 4 failed), MBIST_FAIL
# 0x805A0000 (port 0, word 0x5A)
[[fault]]
patch = "tests/faults/single_port_cell.patch"
fails = "bench:run/test=many_endpoints"

# Release 1.1: power and area recovered by gating the clocks of enabled register
# groups, at the same workload and corner as release 1.0 (134.0 mW, 1,482,514 um2
# after routing, 67,064 cells at synthesis)
[[goal]]
figure = "power_mw"
max = 112

# The specification's 3% of static IR drop is shared with the chip's grid above
# TopMetal1, whose drop adds to the block's: the block takes 1% and leaves 2%.
[[goal]]
figure = "ir_drop_pct"
max = 1

# Release 4.0: the memory self-test took the starting utilization to 52.93% on release 3.0's
# outline, so seven rows were added to the core for 52.10% (die 2,361.12 x 1,719.90 um). Release
# 2.0's outline, sized for the gated netlist with its spare cells, had 3,998,416 um2.
[[goal]]
figure = "die_area_um2"
max = 4060891

[[goal]]
figure = "cell_area_um2"
max = 1400000

[[goal]]
figure = "synth_cells"
max = 56000

# Release 3.0 held release 2.1's outline exactly, for the chip's place of the block.
# Release 4.0 keeps the width, so that the north and south pins keep their x, and
# holds the height of its seven added rows exactly.
[[goal]]
figure = "die_width_um"
min = 2361.12
max = 2361.12

[[goal]]
figure = "die_height_um"
min = 1719.9
max = 1719.9

# hold positive at every corner, and a clean layout
[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "drc_violations"
max = 0

[[goal]]
figure = "router_violations"
max = 0

# Crossings between core_clk and link_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_in_buffer.u_reader.data_read_gray", "g_port[*].u_in_buffer.u_reader.desc_read_gray", "g_port[*].u_in_buffer.u_writer.desc_write_gray", "g_port[*].u_out_buffer.u_reader.data_read_gray", "g_port[*].u_out_buffer.u_reader.desc_read_gray", "g_port[*].u_out_buffer.u_writer.desc_write_gray"]
reason = "Gray-coded pointers of the packet buffers' data and descriptor FIFOs, through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_in_buffer.g_link_writes.word_gray"]
reason = "Gray-coded count of the words the link writes to an IN buffer, through a two-stage synchronizer, for the parking count's link activity"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_out_buffer.g_core_writes.link_cleared"]
reason = "level from an OUT buffer's link side that it has cleared after a reset, through a two-stage synchronizer into the core side's reset"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_out_buffer.u_writer.desc_entries", "g_port[*].u_in_buffer.u_writer.desc_entries"]
reason = "descriptor FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.hold_request", "u_mbist.run_request"]
reason = "memory self-test requests of the core side, levels through a two-stage synchronizer on link_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_link.answer", "u_mbist_link.done"]
reason = "memory self-test answer and done flag of the link side, levels through a two-stage synchronizer on core_clk that core_rst_n does not reset, so that it follows the link side through a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_link.failed", "u_mbist_link.fail_valid", "u_mbist_link.fail_port", "u_mbist_link.fail_addr"]
reason = "link side's self-test results, registers without reset that change only while a link-side March runs, taken by the core side once its done flag has crossed and stood with the answer for three cycles"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.check"]
reason = "CHECK, GROUP and READ of the self-test, held from the start to the end of a test and taken by the link side as the synchronized run request starts its March"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_buffer_core_reset.stage1", "u_buffer_core_reset.stage2", "u_buffer_link_reset.stage1", "u_buffer_link_reset.stage2", "u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset, released through its own synchronizer and, joined with the link reset, through the buffers' synchronizers in both domains"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_buffer_core_reset.stage1", "u_buffer_core_reset.stage2", "u_buffer_link_reset.stage1", "u_buffer_link_reset.stage2", "u_link_status_reset.stage1", "u_link_status_reset.stage2", "u_link_reset.stage1", "u_link_reset.stage2"]
reason = "link reset, released through the buffers' synchronizers in both domains, the status bit's synchronizer on core_clk and the link domain's own synchronizer"

[[crossing]]
scheme = "reset"
from = ["lite_rst_n"]
to = ["u_lite_reset.stage1", "u_lite_reset.stage2"]
reason = "AXI4-Lite reset, released through its synchronizer on lite_clk"

# Fixed fields of the interfaces
[[allow]]
what = "constant_output"
names = ["usb*_out_desc[18]", "usb*_out_desc[19]", "usb*_out_desc[20]", "usb*_out_desc[21]", "usb*_out_desc[22]", "usb*_out_desc[23]", "usb*_out_desc[24]", "usb*_out_desc[25]", "usb*_out_desc[26]", "usb*_out_desc[27]", "usb*_out_desc[28]", "usb*_out_desc[29]", "usb*_out_desc[30]", "usb*_out_desc[31]"]
reason = "descriptor bits 31:18 are zero by the interface specification"

[[allow]]
what = "latch"
names = ["*.u_bist_latch.u_cell", "*.u_a_bist_latch.u_cell", "*.u_b_bist_latch.u_cell"]
reason = "each SRAM port's BIST_EN comes from a latch open in the clock's low phase, so that the macro's clock multiplexer switches only while its clock is low"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "usb*_in_desc[11]", "usb*_in_desc[18]", "usb*_in_desc[19]", "usb*_in_desc[20]", "usb*_in_desc[21]", "usb*_in_desc[22]", "usb*_in_desc[23]", "usb*_in_desc[24]", "usb*_in_desc[25]", "usb*_in_desc[26]", "usb*_in_desc[27]", "usb*_in_desc[28]", "usb*_in_desc[29]", "usb*_in_desc[30]", "usb*_in_desc[31]"]
reason = "registers are 32-bit aligned, so address bits 1:0 are ignored; an IN packet's descriptor has no request flag and bits 31:18 are zero"
