# faults that the metal eco stage must report, one a line

gate nand3 A=ahb_hsel B=ahb_hwrite Y=eco_nand3
gate ao22 A1=ahb_hsel A2=ahb_hwrite B1 Y=eco_short
pin no_such_cell/A ahb_hsel
gate inv A=ahb_hwrite Y=ahb_hsel
swap spare_g00_inv_0 spare_g00_inv_1
gate inv A=eco_floating Y=eco_twice
gate buf2 A=ahb_hwrite Y=eco_twice
gate nor2 A=ahb_hsel B=ahb_hwrite
