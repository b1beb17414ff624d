# simulator command lines of the project's own checks: $(1) is the testbench top, $(2) its argument file
run_rtl_simulation = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --top $(1) -f $(2)

# The cell models' timing checks are left out, since the netlist carries no delays yet.
run_netlist_simulation = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
	--top $(1) -f $(2)

# bench runs from one build: $(1) top, $(2) timescale, $(3) argument file, $(4) one run's plusargs a line,
# $(5) output folder, $(6) runs at once, $(7) seconds a run
run_rtl_runs = poppy batch --plain --lanes $(4) --out $(5) -j $(6) --timeout $(7) --compile-timeout $(7) \
	--threads 1 --build-threads $(6) --seed 1 --timescale $(2) --top $(1) -f $(3)

# the same for a netlist, without the cell models' timing checks
run_netlist_runs = poppy batch --plain -nospecify --lanes $(4) --out $(5) -j $(6) --timeout $(7) --compile-timeout $(7) \
	--threads 1 --build-threads $(6) --seed 1 --timescale $(2) --top $(1) -f $(3)

# the batch folder $(1) as one log, one exit status and one line of plusargs a run in $(2)
collect_rtl_runs = python3 tools/collect_runs.py $(1) $(2)
