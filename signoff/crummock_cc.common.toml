# the parts of the sign-off configuration that both speed grades share: the margins, the scan ports' share
# of the period, the memories, the kit's layers, scan, the ports left constant or unread, the crossings,
# power and the planted faults; crummock_cc.toml (900 MHz) and crummock_cc_1g.toml (1.0 GHz) include it

# timing margins of the release, beyond the locked zero: the hold pass leaves output ports and setup-limited
# endpoints short on purpose, so the margins are judged here
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.05

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.007

# scan pins carry no data in the functional mode, but the stitched chains reach them, so they keep
# half a period outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# memories, timed by the kit's typical views without their power tables, since [power] macro_mw gives each
# macro's whole draw
[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/kit/fakeram_256x64.lib", typical = "build/kit/fakeram_256x64.lib", fast = "build/kit/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/kit/fakeregfile_64x64.lib", typical = "build/kit/fakeregfile_64x64.lib", fast = "build/kit/fakeregfile_64x64.lib" }
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }
model = ["views/fakeregfile_128x64.v"]

# seven-layer kit
[platform]
lef = [
    "build/kit/tech.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# ports that the interface fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp", "axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "AHB transfers take no wait state and always end OKAY, and every AXI4 burst is four full 32-byte beats"

[[allow]]
what = "unread_input"
names = [
    "ahb_htrans[0]",
    "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
    "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
    "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
    "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
    "axi_bid[4]", "axi_bid[5]", "axi_bresp[0]", "axi_rresp[0]",
    "sh_rd_addr[0]", "sh_rd_addr[1]", "sh_rd_addr[2]", "sh_rd_addr[3]", "sh_rd_addr[4]", "sh_rd_bpp64",
    "sh_wr_addr[0]", "sh_wr_addr[1]", "sh_wr_addr[2]", "sh_wr_addr[3]", "sh_wr_addr[4]",
]
reason = "htrans bit 1 alone starts a transfer, registers use write data bits 2:0, write IDs are the 16 buffer slots, response bit 1 alone marks an error, and reads and writes move whole 32-byte rows"

# the first flop of each port reset pair also gates its port outputs, so its crossing is not a plain
# synchronizer. A late resolution reaches a port only at an edge at which rst_n is still low, so that the L2
# slice and the shader engine are in reset, or at which the second flop holds the ports closed, as the
# specification's Resets section sets out. It comes before the reset entry, which would take every crossing
# from rst_n.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["axi_port_rst_stage1", "ret_port_rst_stage1"]
modes = ["func"]
reason = "first port reset flops: a late resolution reaches a port only where rst_n is still low or the second flop holds the ports closed"

# resets, in the functional mode only, since scan_mode takes the synchronizers out in test
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop reset synchronizer of its own domain"

# fabric to core
[[crossing]]
scheme = "qualified"
from = ["u_regs.command_invalidate"]
reason = "held from the CMD write until the core has taken it, and captured when the synchronized command phase changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.fabric_up", "u_regs.fabric_enable", "u_regs.command_phase", "u_regs.event_ack_phase"]
reason = "levels and toggle phases, each through a two-flop synchronizer"

# core to fabric
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.event_kind", "u_ctrl.event_addr"]
reason = "held from the event toggle until its acknowledge returns, and captured when the synchronized event phase changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sweep.core_ready", "u_ctrl.accept_phase", "u_ctrl.done_phase", "u_ctrl.event_phase"]
reason = "levels and toggle phases, each through a two-flop synchronizer"

# power
[power]
workload = "test=workload"

# deliberate bugs that the bench must catch
[[fault]]
patch = "tests/faults/helper_quad_data.patch"
fails = "bench:run/test=order"

[[fault]]
patch = "tests/faults/axi_id_reuse.patch"
fails = "bench:run/test=order"

[[fault]]
patch = "tests/faults/second_fill.patch"
fails = "bench:run/test=order"

[[fault]]
patch = "tests/faults/aw_payload_stability.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/fill_before_b.patch"
fails = "bench:run/test=order"
