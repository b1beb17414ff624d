# release 1.3: the reset-pulse fix on the release 1.2 layout (eco/reset_pulse.patch)
# Nets as the 1.2 routed build names them: net4881 is rst_n behind its input buffer, and net5363, net5410,
# net5670 and net5944 are the valid registers' outputs in front of the output buffers of axi_arvalid,
# axi_awvalid, axi_wvalid and sh_ret_valid. Each port group gets its own pair of port reset flops from the
# spare group beside it, since one pair for both would be about 150 um from one of them.
layers M2-M5

# rst_n to both port groups through spare buffers, since the input buffer alone gives the far flops a
# slew of 0.40 ns at SS (limit 0.32)
gate buf4@spare_g28 A=net4881 Y=eco_rst_n_trunk
gate buf4@spare_g36 A=eco_rst_n_trunk Y=eco_axi_rst_n
gate buf4@spare_g13 A=eco_rst_n_trunk Y=eco_ret_rst_n

# AXI port, bottom edge: flops, their inverter and the open term in spare_g43
gate flop@spare_g43 CLK=@leaf:clk D=eco_axi_rst_n QN=eco_axi_rst_seen
gate inv@spare_g43 A=eco_axi_rst_seen Y=eco_axi_rst_stage1
gate flop@spare_g43 CLK=@leaf:clk D=eco_axi_rst_stage1 QN=eco_axi_rst_late
gate nor2@spare_g43 A=eco_axi_rst_seen B=eco_axi_rst_late Y=eco_axi_ports_open

# the three AXI valids, each ANDed with the open term in front of its output buffer
gate ao22 A1=net5363 A2=eco_axi_ports_open B1=net5363 B2=eco_axi_ports_open Y=eco_axi_arvalid
pin output5363/A eco_axi_arvalid
gate nand2 A=net5410 B=eco_axi_ports_open Y=eco_axi_awvalid_n
gate inv A=eco_axi_awvalid_n Y=eco_axi_awvalid
pin output5410/A eco_axi_awvalid
gate nand2 A=net5670 B=eco_axi_ports_open Y=eco_axi_wvalid_n
gate nor2 A=eco_axi_wvalid_n B=eco_axi_wvalid_n Y=eco_axi_wvalid
pin output5670/A eco_axi_wvalid

# shader return port, top edge: the same in spare_g03
gate flop@spare_g03 CLK=@leaf:clk D=eco_ret_rst_n QN=eco_ret_rst_seen
gate inv@spare_g03 A=eco_ret_rst_seen Y=eco_ret_rst_stage1
gate flop@spare_g03 CLK=@leaf:clk D=eco_ret_rst_stage1 QN=eco_ret_rst_late
gate nor2@spare_g03 A=eco_ret_rst_seen B=eco_ret_rst_late Y=eco_ret_port_open
gate ao22@spare_g03 A1=net5944 A2=eco_ret_port_open B1=net5944 B2=eco_ret_port_open Y=eco_sh_ret_valid
pin output5944/A eco_sh_ret_valid
