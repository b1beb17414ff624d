# simulator command lines of the project's own checks: $(1) is the testbench top, $(2) its argument file
run_rtl_simulation = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --top $(1) -f $(2)

# The cell models' timing checks are left out, since the netlist carries no delays yet.
run_netlist_simulation = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
	--top $(1) -f $(2)
