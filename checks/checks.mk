DESIGN ?= crummock_cc
THREADS ?= 3
BUILD ?= build
KIT ?= $(BUILD)/kit
FLOW ?= flow
RESULTS ?= $(BUILD)/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS ?= fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
PYTHON_EXE ?= python3

# speed grades and their core periods, as the Makefile gives them, for this file run on its own
GRADES ?= crummock_cc crummock_cc_1g
GRADE_PERIOD_PS_crummock_cc ?= 1111
GRADE_PERIOD_PS_crummock_cc_1g ?= 1000
GRADE_DESIGN_crummock_cc ?= design.json
GRADE_DESIGN_crummock_cc_1g ?= designs/crummock_cc_1g.json
FLOW_GRADE ?= crummock_cc_1g

ifndef run_layout
include tools/flow.mk
endif
include tools/simulation.mk

CHECKS := $(BUILD)/checks
MODELS := $(CHECKS)/models
CHECK_TIMEOUT ?= 1800

# the routed layout once it exists, else the placed one
CHECK_DESIGN ?= design.json
CHECK_NETLIST ?= $(firstword $(wildcard $(RESULTS)/final.v) $(RESULTS)/detail.v)
CHECK_CHAINS ?= $(RESULTS)/reports/scan_chains.rpt
CHECK_DEF ?= $(firstword $(wildcard $(RESULTS)/final.def) $(RESULTS)/detail.def)
CHECK_GRID_DEF ?= $(firstword $(wildcard $(RESULTS)/final.def) $(RESULTS)/grid.def)
CHECK_GDS ?= $(RESULTS)/final.gds
CHECK_MACRO_VIEWS ?= $(KIT)
KIT_LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

OWN_CHECKS := check-scan check-fourstate check-slvt check-grid-share check-gds-layers check-macro-views reset-window \
	reset-pulse-netlist status-reset-netlist sdc-grade-check

.PHONY: check-own $(OWN_CHECKS)

# $(1) check name, $(2) command, $(3) log: only an exit status of 0 with the check's own PASS line passes
define run_check
	@mkdir -p $(dir $(3))
	@status=0; timeout $(CHECK_TIMEOUT) $(2) > $(3) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $(3) || true; \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): no end after $(CHECK_TIMEOUT) s, see $(3)"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -q '^FAIL' $(3) || echo "FAIL $(1): exit status $$status, see $(3)"; exit 1; fi; \
	if grep -q '^FAIL' $(3) || ! grep -q '^PASS $(1):' $(3); then echo "FAIL $(1): no PASS line, see $(3)"; exit 1; fi
endef

$(MODELS)/asap7_cells.v: checks/cell_models.py
	python3 checks/cell_models.py --platform $(PLATFORM_DIR) --out $(MODELS)

# scan shift through every chain

check-scan: $(MODELS)/asap7_cells.v
	python3 checks/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --models $(MODELS) \
		--out $(CHECKS)/scan/shift.f
	$(call run_check,scan_shift,$(call run_netlist_simulation,scan_shift_tb,$(CHECKS)/scan/shift.f),$(CHECKS)/scan/shift.log)

# a spare flop put to use off the chains, clocked from a leaf net and driving a spare inverter, which the
# check must name

SCAN_BAD := $(CHECKS)/scan_bad

.PHONY: check-scan-bad

check-scan-bad: $(MODELS)/asap7_cells.v
	@mkdir -p $(SCAN_BAD)
	python3 tests/used_spare_flop.py $(CHECK_NETLIST) $(SCAN_BAD)/used_spare.v > $(SCAN_BAD)/flop.txt
	@flop=$$(cat $(SCAN_BAD)/flop.txt); status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan CHECK_NETLIST=$(SCAN_BAD)/used_spare.v \
		> $(SCAN_BAD)/make.log 2>&1 || status=$$?; \
	grep '^FAIL' $(SCAN_BAD)/make.log | cut -c1-300 || true; \
	if [ $$status -eq 0 ]; then \
		echo "FAIL check-scan-bad: the check passed with $$flop in use, see $(SCAN_BAD)/make.log"; exit 1; fi; \
	if ! grep -qE "^FAIL scan_shift: [0-9]+ functional flops are on no scan chain: (.*, )?$$flop " $(SCAN_BAD)/make.log; then \
		echo "FAIL check-scan-bad: the check did not name $$flop as on no scan chain, see $(SCAN_BAD)/make.log"; exit 1; fi; \
	echo "PASS check-scan-bad: the check named $$flop, put to use, as a functional flop on no scan chain"

# four-state run through both resets, on the rtl and on the netlist

check-fourstate: $(MODELS)/asap7_cells.v
	python3 checks/fourstate.py --design $(CHECK_DESIGN) --models $(MODELS) --out $(CHECKS)/fourstate/rtl.f
	$(call run_check,fourstate,$(call run_rtl_simulation,fourstate_tb,$(CHECKS)/fourstate/rtl.f),$(CHECKS)/fourstate/rtl.log)
	python3 checks/fourstate.py --design $(CHECK_DESIGN) --netlist $(CHECK_NETLIST) --models $(MODELS) \
		--out $(CHECKS)/fourstate/netlist.f
	$(call run_check,fourstate,$(call run_netlist_simulation,fourstate_tb,$(CHECKS)/fourstate/netlist.f),$(CHECKS)/fourstate/netlist.log)

# cell and layer targets

check-slvt:
	$(call run_check,slvt,python3 checks/slvt_share.py $(CHECK_DEF) --limit 25 --macros $(MACROS),$(CHECKS)/slvt.log)

check-grid-share:
	@mkdir -p $(CHECKS)/grid
	$(call run_check,grid_share,env RESULTS_DIR=$(CHECKS)/grid GRID_DEF=$(CHECK_GRID_DEF) KIT_DIR=$(KIT) \
		PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" FLOW_DIR=$(FLOW) $(call run_layout,checks/grid_share.tcl),$(CHECKS)/grid/share.log)

check-gds-layers:
	$(call run_check,gds_layers,$(PYTHON_EXE) checks/gds_layers.py $(CHECK_GDS) --layer-map $(KIT_LAYER_MAP),$(CHECKS)/gds_layers.log)

# the macros' timing views that sign-off reads, against the kit's

check-macro-views:
	$(call run_check,macro_views,python3 flow/derive_macro_views.py --check --platform $(PLATFORM_DIR) \
		--out $(CHECK_MACRO_VIEWS) --macros $(MACROS),$(CHECKS)/macro_views.log)

# rst_n sampling window of the final layout on the sign-off extraction, at SS and FF, against the
# interface's bound of 389 ps (1.5 ns less the 900 MHz period), which holds for both grades, over the core
# synchronizer's first stage and the first port reset flops
# The window is the setup and hold slacks of rst_n timed against one edge, so the period cancels out of it.
# It is timed at the period of the faster grade.

RESET_WINDOW_NETLIST ?= $(RESULTS)/final.v
RESET_WINDOW_SPEF ?= $(RESULTS)/final_signoff.spef
RESET_WINDOW_FLOPS ?= 3
RESET_WINDOW_OUT ?= $(CHECKS)/reset_window
RESET_WINDOW_GRADE ?= $(FLOW_GRADE)

.PHONY: reset-window reset-window-bad

reset-window: $(RESET_WINDOW_NETLIST) $(RESET_WINDOW_SPEF)
	@mkdir -p $(RESET_WINDOW_OUT)
	$(call run_check,reset_window,env PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" python3 checks/reset_window.py \
		--netlist $(RESET_WINDOW_NETLIST) --spef $(RESET_WINDOW_SPEF) --design $(DESIGN) --flow $(FLOW) \
		--timer "sta -no_splash -exit -threads $(THREADS)" --period $(GRADE_PERIOD_PS_$(RESET_WINDOW_GRADE)) --limit 389 \
		--flops $(RESET_WINDOW_FLOPS) --log $(RESET_WINDOW_OUT)/timer,$(RESET_WINDOW_OUT)/reset_window.log)

# A copy of the netlist without the port reset flops, where the synchronizer alone samples the pin, must be
# refused on the count. A netlist that has no such flops already, such as that of release 1.2, is copied
# as it is and must be refused the same way.
RESET_WINDOW_BAD_NETLIST ?= $(RESET_WINDOW_NETLIST)
RESET_WINDOW_BAD_PATTERN ?= *port_rst_stage*
RESET_WINDOW_BAD := $(CHECKS)/reset_window_bad

reset-window-bad: $(RESET_WINDOW_BAD_NETLIST) $(RESET_WINDOW_SPEF)
	@rm -rf $(RESET_WINDOW_BAD) && mkdir -p $(RESET_WINDOW_BAD)
	python3 tests/remove_port_reset_flops.py $(RESET_WINDOW_BAD_NETLIST) --top $(DESIGN) \
		--pattern '$(RESET_WINDOW_BAD_PATTERN)' --out $(RESET_WINDOW_BAD)/netlist.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-window \
		RESET_WINDOW_NETLIST=$(RESET_WINDOW_BAD)/netlist.v RESET_WINDOW_OUT=$(RESET_WINDOW_BAD)/check \
		> $(RESET_WINDOW_BAD)/make.log 2>&1; then \
		echo "FAIL reset-window-bad: the check passed without the port reset flops, see $(RESET_WINDOW_BAD)/make.log"; exit 1; fi
	@grep -q '^FAIL reset_window: 1 flops sample rst_n' $(RESET_WINDOW_BAD)/make.log \
		|| { echo "FAIL reset-window-bad: the check failed for another reason, see $(RESET_WINDOW_BAD)/make.log"; exit 1; }
	@echo "PASS reset-window-bad: $$(grep -m1 '^FAIL reset_window' $(RESET_WINDOW_BAD)/make.log | cut -c6-)"

# hold cells of a routed layout, by the endpoints that they pad
# The layout is read as it is and never rebuilt. POWER_INSTANCES may name the sign-off command's power by
# instance. The functional constraints take the period of HOLD_GRADE, by default the grade that the flow
# closes at.

HOLD_DB ?= $(RESULTS)/final.odb
HOLD_SPEF ?= $(RESULTS)/final.spef
HOLD_SDC ?= constraints/$(DESIGN).func.sdc
HOLD_GRADE ?= $(FLOW_GRADE)
HOLD_OUT ?= $(RESULTS)/reports
POWER_INSTANCES ?=

.PHONY: hold-report hold-report-bad

hold-report:
	@mkdir -p $(HOLD_OUT)
	$(call run_check,hold_report,env HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_POWER=$(POWER_INSTANCES) \
		HOLD_OUT=$(HOLD_OUT) SDC_FILE=$(HOLD_SDC) CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(HOLD_GRADE)) KIT_DIR=$(KIT) \
		PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" FLOW_DIR=$(FLOW) \
		$(call run_layout,checks/hold_cells.tcl),$(HOLD_OUT)/hold_cells.log)

hold-report-bad:
	THREADS=$(THREADS) RESULTS_DIR=$(RESULTS) KIT_DIR=$(KIT) $(if $(POWER_INSTANCES),POWER_INSTANCES=$(POWER_INSTANCES)) \
		bash tests/hold_report_bad.sh

# spare cells of the routed layout: count, area, leakage from the sign-off command's power by instance,
# and the share of each unit's region that they take

SPARE_POWER ?= $(BUILD)/signoff/$(DESIGN)/power/instances.tsv

.PHONY: spare-report spare-report-bad

spare-report:
	python3 checks/spare_report.py --def $(RESULTS)/final.def --power $(SPARE_POWER) \
		$(addprefix --lef ,$(CELL_LEFS) $(GDS_LEFS))

# power of a layout without the spare cells, which the report must refuse
spare-report-bad:
	@mkdir -p $(CHECKS)
	grep -v '^spare_' $(SPARE_POWER) > $(CHECKS)/power_without_spares.tsv
	@if $(MAKE) --no-print-directory spare-report SPARE_POWER=$(CHECKS)/power_without_spares.tsv; then \
		echo "FAIL spare-report-bad: the report took power without the spare cells"; exit 1; fi
	@echo "PASS spare-report-bad: the report refused power without the spare cells"

# a metal-only change against the layout that it started from: base layers, placed cells, components, pins,
# supply wiring, rows, tracks and blockages, with a table of the routing masks that changed
# Both layouts are read as they are. The after pair is the metal-only ECO's output, which that stage passes in.

BASE_BEFORE_GDS ?= $(RESULTS)/final.gds
BASE_BEFORE_DEF ?= $(RESULTS)/final.def
BASE_AFTER_GDS ?= $(RESULTS)/metal_eco/eco.gds
BASE_AFTER_DEF ?= $(RESULTS)/metal_eco/eco.def
BASE_LAYER_PROPERTIES ?= $(KIT)/asap7.lyp
BASE_LAYER_MAP ?= $(KIT)/asap7.lyt
BASE_LOG ?= $(CHECKS)/base_layers.log

.PHONY: base-layers base-layers-bad

base-layers:
	$(call run_check,base_layers,$(PYTHON_EXE) checks/base_layers.py --before-gds $(BASE_BEFORE_GDS) \
		--after-gds $(BASE_AFTER_GDS) --before-def $(BASE_BEFORE_DEF) --after-def $(BASE_AFTER_DEF) \
		--layer-properties $(BASE_LAYER_PROPERTIES) --layer-map $(BASE_LAYER_MAP) --threads $(THREADS),$(BASE_LOG))

base-layers-bad:
	THREADS=$(THREADS) RESULTS_DIR=$(RESULTS) KIT_DIR=$(KIT) PYTHON_EXE=$(PYTHON_EXE) bash tests/base_layers_bad.sh

# the flow's extraction against the sign-off command's on one layout, by class of net and by layer
# The report goes to EXTRACTION_OUT/compare.txt. Nets without wires may be missing from either file.

EXTRACTION_DEF ?= $(RESULTS)/final.def
EXTRACTION_FIRST ?= $(RESULTS)/final.spef
EXTRACTION_SECOND ?= $(RESULTS)/final_signoff.spef
EXTRACTION_NAMES ?= flow signoff
EXTRACTION_LEF ?= $(KIT)/tech.lef
EXTRACTION_RULES ?= $(KIT)/rcx_patterns.rules
EXTRACTION_ALLOW_MISSING ?= 0
EXTRACTION_OUT ?= $(CHECKS)/extraction

.PHONY: extraction-compare extraction-compare-bad

extraction-compare:
	@mkdir -p $(EXTRACTION_OUT)
	$(call run_check,extraction_compare,env OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) \
		python3 checks/extraction_compare.py --def $(EXTRACTION_DEF) --lef $(EXTRACTION_LEF) --rules $(EXTRACTION_RULES) \
		--spef $(EXTRACTION_FIRST) $(EXTRACTION_SECOND) --names $(EXTRACTION_NAMES) --macros $(MACROS) \
		--allow-missing $(EXTRACTION_ALLOW_MISSING) --nets-out $(EXTRACTION_OUT)/nets.tsv,$(EXTRACTION_OUT)/compare.txt)
	@echo "extraction-compare: report in $(EXTRACTION_OUT)/compare.txt"

extraction-compare-bad:
	THREADS=$(THREADS) RESULTS_DIR=$(RESULTS) KIT_DIR=$(KIT) EXTRACTION_SECOND=$(EXTRACTION_SECOND) \
		bash tests/extraction_compare_bad.sh

# all of them, each run even when one before it fails

check-own:
	@passed=; failed=; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
			passed="$$passed $$check"; \
		else \
			failed="$$failed $$check"; \
		fi; \
	done; \
	echo "check-own: passed:$${passed:- none}; failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# the bench with the rtl's assertions on, and the table-index assertions bound into the core, every run of
# design.json from one build

ASSERTIONS ?= $(CHECKS)/assertions
ASSERTION_RTL ?= rtl
ASSERTION_BINDS ?= tests/crummock_cc_table_index.sv
ASSERTION_ONLY ?=
ASSERTION_JOBS ?= 4
ASSERTION_TIMEOUT ?= 600
ASSERTION_RUN_TIMEOUT ?= 120

.PHONY: assertions assertions-bad table-index-bad

assertions: $(MODELS)/asap7_cells.v
	python3 checks/bench_assertions.py prepare --design $(CHECK_DESIGN) --rtl $(ASSERTION_RTL) --models $(MODELS) \
		$(addprefix --bind ,$(ASSERTION_BINDS)) $(if $(ASSERTION_ONLY),--only '$(ASSERTION_ONLY)') --out $(ASSERTIONS)
	. $(ASSERTIONS)/bench.sh; status=0; started=$$(date +%s); \
	timeout $(ASSERTION_TIMEOUT) $(call run_rtl_runs,$$top,$$timescale,$(ASSERTIONS)/files.f,$(ASSERTIONS)/runs.txt,$(ASSERTIONS)/simulator,$(ASSERTION_JOBS),$(ASSERTION_RUN_TIMEOUT)) \
		> $(ASSERTIONS)/simulator.log 2>&1 || status=$$?; \
	echo $$status > $(ASSERTIONS)/simulator.exit; \
	echo "assertions: the runs ended after $$(( $$(date +%s) - started )) s with exit status $$status"; \
	$(call collect_rtl_runs,$(ASSERTIONS)/simulator,$(ASSERTIONS)/runs) >> $(ASSERTIONS)/simulator.log 2>&1 || true
	$(call run_check,assertions,python3 checks/bench_assertions.py judge --out $(ASSERTIONS) \
		--limit $(ASSERTION_TIMEOUT) --run-limit $(ASSERTION_RUN_TIMEOUT),$(ASSERTIONS)/judge.log)

# the runs on a patched copy of the rtl, which must fail on one named assertion: $(1) patch, $(2) assertion,
# $(3) folder, $(4) one line of plusargs to run alone, or empty for every run
define bad_assertion_runs
	rm -rf $(3) && mkdir -p $(3)
	cp -r rtl $(3)/rtl
	patch --forward --silent -p1 -d $(3) < $(1) \
		|| { echo "FAIL $@: $(1) does not apply to rtl/"; exit 1; }
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) assertions ASSERTION_RTL=$(3)/rtl \
		ASSERTIONS=$(3)/results ASSERTION_ONLY='$(4)' > $(3)/make.log 2>&1 || status=$$?; \
	caught=$$(grep -c '^FAIL assertions: +.*$(2)' $(3)/make.log || true); \
	grep '^FAIL assertions: +' $(3)/make.log | head -1 | cut -c1-240 || true; \
	if [ $$status -eq 0 ]; then \
		echo "FAIL $@: the runs passed with $(1) applied, see $(3)/make.log"; exit 1; fi; \
	if [ "$${caught:-0}" -eq 0 ]; then \
		echo "FAIL $@: no run failed on $(2), see $(3)/make.log"; exit 1; fi; \
	echo "PASS $@: $$caught runs failed on $(2)"
endef

# one invariant of the miss table inverted

ASSERTIONS_BAD := $(CHECKS)/assertions_bad
BAD_ASSERTION ?= new_entry_was_free
BAD_ASSERTION_PATCH ?= tests/inverted_assertion.patch

assertions-bad: assertions
	$(call bad_assertion_runs,$(BAD_ASSERTION_PATCH),$(BAD_ASSERTION),$(ASSERTIONS_BAD))

# an AR pick that gives MISS_ENTRIES while no fill waits, so the empty candidate register loads from past the
# end of its tables
# One short run is enough, because the index passes the end in the first cycles of every run.

table-index-bad: assertions
	$(call bad_assertion_runs,tests/table_index_past_end.patch,ar_candidate_index,$(CHECKS)/table_index_bad,+test=hits)

# rst_n low at one to four rising edges of clk, each falling at three phases of the cycle, and for 0.3 ns
# between two edges, with traffic in flight at every port, and FLUSH or INVALIDATE around a pulse of the
# shortest length. It runs on RESET_PULSE_RTL, or on RESET_PULSE_NETLIST when that is set, once for each
# grade at the clk period of the grade's design description, and passes only when every run passes.

RESET_PULSE ?= $(CHECKS)/reset_pulse
RESET_PULSE_RTL ?= rtl
RESET_PULSE_NETLIST ?=
RESET_PULSE_DESIGN ?= $(CHECK_DESIGN)
RESET_PULSE_JOBS ?= 3
RESET_PULSE_TIMEOUT ?= $(if $(RESET_PULSE_NETLIST),1800,300)
RESET_PULSE_RUN_TIMEOUT ?= $(if $(RESET_PULSE_NETLIST),600,120)

.PHONY: reset-pulse reset-pulse-run reset-pulse-netlist reset-pulse-bad

reset-pulse: $(MODELS)/asap7_cells.v
	@failed=; \
	for pair in $(foreach grade,$(GRADES),$(grade):$(GRADE_DESIGN_$(grade))); do \
		grade=$${pair%%:*}; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-pulse-run RESET_PULSE=$(RESET_PULSE)/$$grade \
			RESET_PULSE_DESIGN=$${pair#*:} || failed="$$failed $$grade"; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL reset_pulse: the runs failed for$$failed"; exit 1; }

# one grade, by its design description
reset-pulse-run: $(MODELS)/asap7_cells.v
	python3 tests/reset_pulse.py prepare --design $(RESET_PULSE_DESIGN) --models $(MODELS) --out $(RESET_PULSE) \
		$(if $(RESET_PULSE_NETLIST),--netlist $(RESET_PULSE_NETLIST),--rtl $(RESET_PULSE_RTL))
	@status=0; started=$$(date +%s); \
	timeout $(RESET_PULSE_TIMEOUT) $(call $(if $(RESET_PULSE_NETLIST),run_netlist_runs,run_rtl_runs),crummock_cc_reset_pulse_tb,1ns/1ps,$(RESET_PULSE)/files.f,$(RESET_PULSE)/runs.txt,$(RESET_PULSE)/simulator,$(RESET_PULSE_JOBS),$(RESET_PULSE_RUN_TIMEOUT)) \
		> $(RESET_PULSE)/simulator.log 2>&1 || status=$$?; \
	echo $$status > $(RESET_PULSE)/simulator.exit; \
	echo "reset-pulse: the runs ended after $$(( $$(date +%s) - started )) s with exit status $$status"; \
	$(call collect_rtl_runs,$(RESET_PULSE)/simulator,$(RESET_PULSE)/runs) >> $(RESET_PULSE)/simulator.log 2>&1 || true
	@status=0; timeout 60 python3 tests/reset_pulse.py judge --out $(RESET_PULSE) --design $(RESET_PULSE_DESIGN) \
		$(if $(RESET_PULSE_NETLIST),,--rtl $(RESET_PULSE_RTL)) > $(RESET_PULSE)/judge.log 2>&1 || status=$$?; \
	cut -c1-600 $(RESET_PULSE)/judge.log; \
	if [ $$status -ne 0 ]; then grep -q '^FAIL reset_pulse:' $(RESET_PULSE)/judge.log \
		|| echo "FAIL reset_pulse: the judge ended with exit status $$status, see $(RESET_PULSE)/judge.log"; exit 1; fi; \
	grep -q '^PASS reset_pulse:' $(RESET_PULSE)/judge.log || { echo "FAIL reset_pulse: no PASS line"; exit 1; }

# the routed netlist, with the project's own checks
reset-pulse-netlist:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-pulse RESET_PULSE=$(CHECKS)/reset_pulse_netlist \
		RESET_PULSE_NETLIST=$(CHECK_NETLIST)

# a copy of the sources with axi_arvalid left unmasked at the edges where rst_n is low, which the test must
# refuse on the valid rule

RESET_PULSE_BAD := $(CHECKS)/reset_pulse_bad
RESET_PULSE_PATCH ?= tests/reset_pulse_valid_held.patch

reset-pulse-bad: $(MODELS)/asap7_cells.v
	rm -rf $(RESET_PULSE_BAD) && mkdir -p $(RESET_PULSE_BAD)
	cp -r rtl $(RESET_PULSE_BAD)/rtl
	patch --forward --silent -p1 -d $(RESET_PULSE_BAD) < $(RESET_PULSE_PATCH) \
		|| { echo "FAIL reset-pulse-bad: $(RESET_PULSE_PATCH) does not apply to the sources"; exit 1; }
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-pulse-run RESET_PULSE_NETLIST= \
		RESET_PULSE_RTL=$(RESET_PULSE_BAD)/rtl RESET_PULSE_DESIGN=design.json RESET_PULSE=$(RESET_PULSE_BAD)/results \
		> $(RESET_PULSE_BAD)/make.log 2>&1 || status=$$?; \
	grep -E '^run .*: FAIL' $(RESET_PULSE_BAD)/make.log | head -4 | cut -c1-300 || true; \
	grep -E '^(reset-pulse:|FAIL reset_pulse:|PASS reset_pulse:)' $(RESET_PULSE_BAD)/make.log || true; \
	caught=$$(grep -scE '^run .*: FAIL \[[^]]*valid[^]]*\]: .*axi_arvalid=1' $(RESET_PULSE_BAD)/results/judge.log || true); \
	unjudged=$$(grep -scE '^run .*: FAIL \[[^]]*(unjudged|setup)' $(RESET_PULSE_BAD)/results/judge.log || true); \
	if [ $$status -eq 0 ]; then \
		echo "FAIL reset-pulse-bad: the test passed with $(RESET_PULSE_PATCH) applied, see $(RESET_PULSE_BAD)/make.log"; exit 1; fi; \
	if [ "$${unjudged:-0}" -ne 0 ]; then \
		echo "FAIL reset-pulse-bad: $$unjudged runs could not be judged, see $(RESET_PULSE_BAD)/make.log"; exit 1; fi; \
	if [ "$${caught:-0}" -eq 0 ]; then \
		echo "FAIL reset-pulse-bad: no run failed on the valid rule for axi_arvalid, see $(RESET_PULSE_BAD)/make.log"; exit 1; fi; \
	echo "PASS reset-pulse-bad: $$caught runs failed on the valid rule for axi_arvalid"

# STATUS read on every hclk cycle from a FLUSH write until the core is up after a core reset that ends the
# FLUSH, with rst_n falling at sixteen phases of hclk. The input of u_regs.u_core_ready_sync is held one
# hclk period late, so that the done phase of the ended command crosses before core_ready. It runs on
# STATUS_RESET_RTL, or on STATUS_RESET_NETLIST when that is set, once for each grade.

STATUS_RESET ?= $(CHECKS)/status_reset
STATUS_RESET_RTL ?= rtl
STATUS_RESET_NETLIST ?=
STATUS_RESET_DESIGN ?= $(CHECK_DESIGN)
STATUS_RESET_JOBS ?= 4
STATUS_RESET_TIMEOUT ?= $(if $(STATUS_RESET_NETLIST),1800,300)
STATUS_RESET_RUN_TIMEOUT ?= $(if $(STATUS_RESET_NETLIST),600,120)

.PHONY: status-reset status-reset-run status-reset-netlist status-reset-bad

status-reset: $(MODELS)/asap7_cells.v
	@failed=; \
	for pair in $(foreach grade,$(GRADES),$(grade):$(GRADE_DESIGN_$(grade))); do \
		grade=$${pair%%:*}; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) status-reset-run STATUS_RESET=$(STATUS_RESET)/$$grade \
			STATUS_RESET_DESIGN=$${pair#*:} || failed="$$failed $$grade"; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL status_reset: the runs failed for$$failed"; exit 1; }

# one grade, by its design description
status-reset-run: $(MODELS)/asap7_cells.v
	python3 tests/status_reset.py prepare --design $(STATUS_RESET_DESIGN) --models $(MODELS) --out $(STATUS_RESET) \
		$(if $(STATUS_RESET_NETLIST),--netlist $(STATUS_RESET_NETLIST),--rtl $(STATUS_RESET_RTL))
	@status=0; started=$$(date +%s); \
	timeout $(STATUS_RESET_TIMEOUT) $(call $(if $(STATUS_RESET_NETLIST),run_netlist_runs,run_rtl_runs),crummock_cc_status_reset_tb,1ns/1ps,$(STATUS_RESET)/files.f,$(STATUS_RESET)/runs.txt,$(STATUS_RESET)/simulator,$(STATUS_RESET_JOBS),$(STATUS_RESET_RUN_TIMEOUT)) \
		> $(STATUS_RESET)/simulator.log 2>&1 || status=$$?; \
	echo $$status > $(STATUS_RESET)/simulator.exit; \
	echo "status-reset: the runs ended after $$(( $$(date +%s) - started )) s with exit status $$status"; \
	$(call collect_rtl_runs,$(STATUS_RESET)/simulator,$(STATUS_RESET)/runs) >> $(STATUS_RESET)/simulator.log 2>&1 || true
	@status=0; timeout 60 python3 tests/status_reset.py judge --out $(STATUS_RESET) --design $(STATUS_RESET_DESIGN) \
		> $(STATUS_RESET)/judge.log 2>&1 || status=$$?; \
	cut -c1-600 $(STATUS_RESET)/judge.log; \
	if [ $$status -ne 0 ]; then grep -q '^FAIL status_reset:' $(STATUS_RESET)/judge.log \
		|| echo "FAIL status_reset: the judge ended with exit status $$status, see $(STATUS_RESET)/judge.log"; exit 1; fi; \
	grep -q '^PASS status_reset:' $(STATUS_RESET)/judge.log || { echo "FAIL status_reset: no PASS line"; exit 1; }

# a netlist, the routed one unless STATUS_RESET_NETLIST names another
status-reset-netlist:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) status-reset STATUS_RESET=$(CHECKS)/status_reset_netlist \
		STATUS_RESET_NETLIST=$(or $(STATUS_RESET_NETLIST),$(CHECK_NETLIST))

# a copy of the sources in which done_phase again follows the request phase from the first edge of a core
# reset, which the test must refuse on a read of BUSY 0 before CORE_RESET 1

STATUS_RESET_BAD := $(CHECKS)/status_reset_bad
STATUS_RESET_BAD_RTL ?= rtl
STATUS_RESET_PATCH ?= tests/status_reset_unmended.patch

status-reset-bad: $(MODELS)/asap7_cells.v
	rm -rf $(STATUS_RESET_BAD) && mkdir -p $(STATUS_RESET_BAD)
	cp -r $(STATUS_RESET_BAD_RTL) $(STATUS_RESET_BAD)/rtl
	patch --forward --silent -p1 -d $(STATUS_RESET_BAD) < $(STATUS_RESET_PATCH) \
		|| { echo "FAIL status-reset-bad: $(STATUS_RESET_PATCH) does not apply to the sources"; exit 1; }
	@status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) status-reset-run STATUS_RESET_NETLIST= \
		STATUS_RESET_RTL=$(STATUS_RESET_BAD)/rtl STATUS_RESET_DESIGN=design.json STATUS_RESET=$(STATUS_RESET_BAD)/results \
		> $(STATUS_RESET_BAD)/make.log 2>&1 || status=$$?; \
	grep -E '^case .*: FAIL' $(STATUS_RESET_BAD)/make.log | head -4 | cut -c1-300 || true; \
	grep -E '^(status-reset:|FAIL status_reset:|PASS status_reset:)' $(STATUS_RESET_BAD)/make.log || true; \
	caught=$$(grep -scE '^case .*: FAIL \[[^]]*idle[^]]*\]: STATUS read 0x0 ' $(STATUS_RESET_BAD)/results/judge.log || true); \
	unjudged=$$(grep -scE '^case .*: FAIL \[[^]]*(unjudged|setup)' $(STATUS_RESET_BAD)/results/judge.log || true); \
	if [ $$status -eq 0 ]; then \
		echo "FAIL status-reset-bad: the test passed with $(STATUS_RESET_PATCH) applied, see $(STATUS_RESET_BAD)/make.log"; exit 1; fi; \
	if [ "$${unjudged:-0}" -ne 0 ]; then \
		echo "FAIL status-reset-bad: $$unjudged cases could not be judged, see $(STATUS_RESET_BAD)/make.log"; exit 1; fi; \
	if [ "$${caught:-0}" -eq 0 ]; then \
		echo "FAIL status-reset-bad: no case read BUSY 0 before CORE_RESET 1, see $(STATUS_RESET_BAD)/make.log"; exit 1; fi; \
	echo "PASS status-reset-bad: $$caught cases read BUSY 0 before CORE_RESET 1"

# hand-off read back as chip integration reads it: the abstract placed in a parent on the seven-layer kit
# with every pin routed to, both timing models of a grade in a plain timer, and the netlist, parasitics and
# the grade's standalone constraints timed there against the grade's sign-off run on the same layout
# HANDOFF_GRADE picks the grade. HANDOFF_SIGNOFF_<grade> may name another sign-off run of a grade.

HANDOFF ?= $(RESULTS)/handoff
HANDOFF_GRADE ?= $(DESIGN)
HANDOFF_LEF ?= $(HANDOFF)/$(DESIGN).lef
HANDOFF_SLOW_LIB ?= $(HANDOFF)/$(HANDOFF_GRADE)_slow.lib
HANDOFF_FAST_LIB ?= $(HANDOFF)/$(HANDOFF_GRADE)_fast.lib
HANDOFF_NETLIST ?= $(HANDOFF)/$(DESIGN).v
HANDOFF_SPEF ?= $(HANDOFF)/$(DESIGN).spef
HANDOFF_SLOW_SDC ?= $(HANDOFF)/$(HANDOFF_GRADE)_slow.sdc
HANDOFF_FAST_SDC ?= $(HANDOFF)/$(HANDOFF_GRADE)_fast.sdc
HANDOFF_SHIFT_SDC ?= $(HANDOFF)/$(DESIGN)_shift_slow.sdc $(HANDOFF)/$(DESIGN)_shift_fast.sdc
handoff_signoff = $(or $(HANDOFF_SIGNOFF_$(1)),$(BUILD)/signoff/$(1)/report.json)
HANDOFF_SIGNOFF ?= $(call handoff_signoff,$(HANDOFF_GRADE))
HANDOFF_TOLERANCE_PS ?= 5
# both holds the hand-off parasitics to sign-off's within the tolerance either way, slower lets them time the
# block slower by any amount
HANDOFF_BOUND ?= both
HANDOFF_LAYOUT_DEF ?= $(RESULTS)/final.def
HANDOFF_CONSTRAINTS ?= constraints/$(DESIGN).func.sdc
HANDOFF_PARENT := $(CHECKS)/handoff/parent.v
HANDOFF_LOGS := $(CHECKS)/handoff/$(HANDOFF_GRADE)
grade_periods := $(foreach grade,$(GRADES),$(grade)=$(GRADE_PERIOD_PS_$(grade)))

.PHONY: check-handoff-lef check-handoff-models check-handoff-timing

check-handoff-lef:
	@mkdir -p $(CHECKS)/handoff/lef
	@python3 checks/handoff_parent.py $(HANDOFF_NETLIST) --top $(DESIGN) --out $(HANDOFF_PARENT)
	$(call run_check,handoff_lef,env DESIGN=$(DESIGN) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_PARENT=$(HANDOFF_PARENT) \
		HANDOFF_OUT=$(CHECKS)/handoff/lef KIT_DIR=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW) \
		$(call run_layout,checks/handoff_lef.tcl),$(CHECKS)/handoff/lef.log)

check-handoff-models:
	@mkdir -p $(HANDOFF_LOGS)
	@python3 checks/handoff_parent.py $(HANDOFF_NETLIST) --top $(DESIGN) --out $(HANDOFF_PARENT)
	$(call run_check,handoff_models,python3 checks/handoff_models.py --slow $(HANDOFF_SLOW_LIB) --fast $(HANDOFF_FAST_LIB) \
		--parent $(HANDOFF_PARENT) --design $(DESIGN) --grade $(HANDOFF_GRADE) --period $(GRADE_PERIOD_PS_$(HANDOFF_GRADE)) \
		--flow $(FLOW) --timer "sta -no_splash -exit -threads $(THREADS)" --log $(HANDOFF_LOGS)/model,$(HANDOFF_LOGS)/models.log)

check-handoff-timing:
	@mkdir -p $(HANDOFF_LOGS)
	$(call run_check,handoff_timing,env PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" python3 checks/handoff_timing.py \
		--netlist $(HANDOFF_NETLIST) --spef $(HANDOFF_SPEF) --sdc $(HANDOFF_SLOW_SDC) $(HANDOFF_FAST_SDC) --shift-sdc $(HANDOFF_SHIFT_SDC) \
		--design $(DESIGN) --grade $(HANDOFF_GRADE)=$(GRADE_PERIOD_PS_$(HANDOFF_GRADE)) --others "$(grade_periods)" \
		--signoff $(HANDOFF_SIGNOFF) --layout $(HANDOFF_LAYOUT_DEF) --constraints $(HANDOFF_CONSTRAINTS) \
		--tolerance $(HANDOFF_TOLERANCE_PS) --handoff-bound $(HANDOFF_BOUND) --flow $(FLOW) --timer "sta -no_splash -exit -threads $(THREADS)" \
		--log $(HANDOFF_LOGS)/timing,$(HANDOFF_LOGS)/timing.log)

# the core clock's figures of the functional constraints as the timer reads them at each grade's period,
# against that grade's figures: any figure of another grade on a command of clk, by port group, fails
# Only the ports and the constraints are judged, so the synthesized netlist serves where the routed one is
# not built yet.

SDC_GRADES ?= $(GRADES)
SDC_GRADE ?= $(FLOW_GRADE)
SDC_GRADE_READ_PS ?= $(GRADE_PERIOD_PS_$(SDC_GRADE))
SDC_GRADE_NETLIST ?= $(firstword $(wildcard $(RESULTS)/final.v) $(RESULTS)/synth.v)
SDC_GRADE_OUT ?= $(CHECKS)/sdc_grade/$(SDC_GRADE)

.PHONY: sdc-grade-check sdc-grade-run sdc-grade-check-bad

sdc-grade-check:
	@failed=; \
	for grade in $(SDC_GRADES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdc-grade-run SDC_GRADE=$$grade || failed="$$failed $$grade"; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL sdc_grade: the constraints failed for$$failed"; exit 1; }

sdc-grade-run:
	@mkdir -p $(SDC_GRADE_OUT)
	$(call run_check,sdc_grade,env CLK_PERIOD_PS=$(SDC_GRADE_READ_PS) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
		python3 checks/sdc_grade.py --grade $(SDC_GRADE)=$(GRADE_PERIOD_PS_$(SDC_GRADE)) --others "$(grade_periods)" \
		--netlist $(SDC_GRADE_NETLIST) --sdc constraints/$(DESIGN).func.sdc --design $(DESIGN) --flow $(FLOW) \
		--timer "sta -no_splash -exit -threads $(THREADS)" --out $(SDC_GRADE_OUT),$(SDC_GRADE_OUT)/sdc_grade.log)

# the constraints read at the 900 MHz period and judged as those of the 1.0 GHz grade, which must fail on every
# figure of the core clock
SDC_GRADE_BAD := $(CHECKS)/sdc_grade_bad

sdc-grade-check-bad:
	@mkdir -p $(SDC_GRADE_BAD)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdc-grade-run SDC_GRADE=crummock_cc_1g \
		SDC_GRADE_READ_PS=$(GRADE_PERIOD_PS_crummock_cc) SDC_GRADE_OUT=$(SDC_GRADE_BAD) > $(SDC_GRADE_BAD)/make.log 2>&1; then \
		echo "FAIL sdc-grade-check-bad: the 900 MHz figures passed as those of crummock_cc_1g, see $(SDC_GRADE_BAD)/make.log"; exit 1; fi
	@for figure in 'clk period' 'clk setup uncertainty' 'shader port budget' 'AXI port budget' 'core scan port budget' \
		'core clock bound'; do \
		grep -q "^sdc_grade: $$figure: .* a figure of the crummock_cc grade" $(SDC_GRADE_BAD)/sdc_grade.log \
			|| { echo "FAIL sdc-grade-check-bad: the check did not name the $$figure, see $(SDC_GRADE_BAD)/make.log"; exit 1; }; \
	done
	@echo "PASS sdc-grade-check-bad: $$(grep -m1 '^FAIL sdc_grade' $(SDC_GRADE_BAD)/make.log | cut -c6-400)"

# worst paths of a grade's sign-off run, as an excerpt for the run records
# Named ports whose paths the run's reports lack are timed in a plain timer on the run's own netlist and
# parasitics, at the grade's period, and the excerpt gives the difference to the run's figure.

WORST_PATHS_GRADE ?= $(DESIGN)
WORST_PATHS_SIGNOFF ?= $(BUILD)/signoff/$(WORST_PATHS_GRADE)
WORST_PATHS_PORTS ?=
WORST_PATHS_NETLIST ?= $(WORST_PATHS_SIGNOFF)/layout/final.v
WORST_PATHS_SDC ?= constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc
WORST_PATHS_DIR ?= $(CHECKS)/worst_paths/$(WORST_PATHS_GRADE)
WORST_PATHS_OUT ?= $(WORST_PATHS_DIR)/worst_paths.rst

.PHONY: worst-paths worst-paths-bad

worst-paths:
	@mkdir -p $(WORST_PATHS_DIR) $(dir $(WORST_PATHS_OUT))
	$(call run_check,worst_paths,env PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
		CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(WORST_PATHS_GRADE)) python3 checks/worst_paths.py \
		--signoff $(WORST_PATHS_SIGNOFF) --ports "$(WORST_PATHS_PORTS)" --netlist $(WORST_PATHS_NETLIST) \
		--sdc $(WORST_PATHS_SDC) --design $(DESIGN) --flow $(FLOW) --timer "sta -no_splash -exit -threads $(THREADS)" \
		--log $(WORST_PATHS_DIR)/timer --out $(WORST_PATHS_OUT),$(WORST_PATHS_DIR)/worst_paths.log)

worst-paths-bad:
	WORST_PATHS_SIGNOFF=$(WORST_PATHS_SIGNOFF) CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(WORST_PATHS_GRADE)) \
		WORK=$(CHECKS)/worst_paths_bad bash tests/worst_paths_bad.sh

# setup endpoints of a routed netlist under a slack threshold at SS in the functional mode, by class, with
# the hold slack of the same endpoints at FF in the functional and shift modes, as an excerpt for the run
# records and a table of every endpoint
# The setup session takes every thread and the two hold sessions share them.

ENDPOINT_CLASSES_NETLIST ?= $(RESULTS)/final.v
ENDPOINT_CLASSES_SPEF ?= $(RESULTS)/final_signoff.spef
ENDPOINT_CLASSES_THRESHOLD ?= 160
ENDPOINT_CLASSES_DIR ?= $(CHECKS)/endpoint_classes
ENDPOINT_CLASSES_OUT ?= $(ENDPOINT_CLASSES_DIR)/endpoint_classes_$(CLK_PERIOD_PS).rst
ENDPOINT_CLASSES_TABLE ?= $(basename $(ENDPOINT_CLASSES_OUT)).tsv

.PHONY: endpoint-classes

endpoint-classes:
	@mkdir -p $(ENDPOINT_CLASSES_DIR) $(dir $(ENDPOINT_CLASSES_OUT)) $(dir $(ENDPOINT_CLASSES_TABLE))
	$(call run_check,endpoint_classes,env PLATFORM_DIR=$(PLATFORM_DIR) python3 checks/endpoint_classes.py \
		--netlist $(ENDPOINT_CLASSES_NETLIST) --spef $(ENDPOINT_CLASSES_SPEF) \
		--sdc constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc --period "$(CLK_PERIOD_PS)" \
		--threshold $(ENDPOINT_CLASSES_THRESHOLD) --design $(DESIGN) --kit $(KIT) --macros $(MACROS) \
		--timer "sta -no_splash -exit" --threads $(THREADS) --log $(ENDPOINT_CLASSES_DIR)/timer_$(CLK_PERIOD_PS) \
		--out $(ENDPOINT_CLASSES_OUT) --table $(ENDPOINT_CLASSES_TABLE),$(ENDPOINT_CLASSES_DIR)/endpoint_classes_$(CLK_PERIOD_PS).log)

.PHONY: endpoint-classes-bad

endpoint-classes-bad:
	THREADS=$(THREADS) RESULTS_DIR=$(RESULTS) KIT_DIR=$(KIT) WORK=$(CHECKS)/endpoint_classes_bad bash tests/endpoint_classes_bad.sh

# workload power of a sign-off run by threshold voltage, from its power by instance; the macros' own draw,
# which the limits give for IR, is not in that table

POWER_VT_INSTANCES ?= $(BUILD)/signoff/$(DESIGN)/power/instances.tsv
POWER_VT_LABEL ?= $(DESIGN)
POWER_VT_OUT ?= $(CHECKS)/power_by_vt/$(notdir $(patsubst %/power/instances.tsv,%,$(POWER_VT_INSTANCES))).txt

.PHONY: power-by-vt power-by-vt-bad

power-by-vt:
	@mkdir -p $(dir $(POWER_VT_OUT))
	$(call run_check,power_by_vt,python3 checks/power_by_vt.py $(POWER_VT_INSTANCES) --macros $(MACROS) \
		--label "$(POWER_VT_LABEL)",$(POWER_VT_OUT))
	@cat $(POWER_VT_OUT)

# a copy whose one row names a cell that is neither a macro nor a cell of the kit, and one with a figure cut
power-by-vt-bad:
	@rm -rf $(CHECKS)/power_by_vt_bad && mkdir -p $(CHECKS)/power_by_vt_bad
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$2 = "MYSTERY_CELL" } { print }' $(POWER_VT_INSTANCES) \
		> $(CHECKS)/power_by_vt_bad/cell.tsv
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR == 3 { $$5 = "n/a" } { print }' $(POWER_VT_INSTANCES) \
		> $(CHECKS)/power_by_vt_bad/figure.tsv
	@for case in cell figure; do \
		if python3 checks/power_by_vt.py $(CHECKS)/power_by_vt_bad/$$case.tsv --macros $(MACROS) \
			> $(CHECKS)/power_by_vt_bad/$$case.log 2>&1; then \
			echo "FAIL power-by-vt-bad: $$case.tsv passed"; exit 1; fi; \
		grep -q '^FAIL power_by_vt:' $(CHECKS)/power_by_vt_bad/$$case.log \
			|| { echo "FAIL power-by-vt-bad: $$case.tsv failed without a FAIL line"; exit 1; }; \
	done
	@echo "PASS power-by-vt-bad: an unknown cell and a cut figure were refused"

# the static IR drop of a sign-off run as a text map of each net, for the run records

IR_MAP_DIR ?= $(BUILD)/signoff/$(DESIGN)/ir
IR_MAP_SCALE_MV ?= 22
IR_MAP_OUT ?= $(CHECKS)/ir_map/$(notdir $(patsubst %/ir,%,$(IR_MAP_DIR))).txt

.PHONY: ir-map ir-map-bad

ir-map:
	@mkdir -p $(dir $(IR_MAP_OUT))
	$(call run_check,ir_map,python3 checks/ir_map.py $(IR_MAP_DIR) --scale-mv $(IR_MAP_SCALE_MV),$(IR_MAP_OUT))
	@cat $(IR_MAP_OUT)

# a copy whose one instance lies off the die, and one whose VSS file is missing
ir-map-bad:
	@rm -rf $(CHECKS)/ir_map_bad && mkdir -p $(CHECKS)/ir_map_bad/off_die $(CHECKS)/ir_map_bad/missing
	@cp $(IR_MAP_DIR)/VSS.voltage.csv $(CHECKS)/ir_map_bad/off_die/
	@awk -F, 'BEGIN { OFS = "," } NR == 2 { $$4 = "999.0" } { print }' $(IR_MAP_DIR)/VDD.voltage.csv \
		> $(CHECKS)/ir_map_bad/off_die/VDD.voltage.csv
	@cp $(IR_MAP_DIR)/VDD.voltage.csv $(CHECKS)/ir_map_bad/missing/
	@for case in off_die missing; do \
		if python3 checks/ir_map.py $(CHECKS)/ir_map_bad/$$case > $(CHECKS)/ir_map_bad/$$case.log 2>&1; then \
			echo "FAIL ir-map-bad: $$case passed"; exit 1; fi; \
		grep -q '^FAIL ir_map:' $(CHECKS)/ir_map_bad/$$case.log \
			|| { echo "FAIL ir-map-bad: $$case failed without a FAIL line"; exit 1; }; \
	done
	@echo "PASS ir-map-bad: an instance off the die and a missing net were refused"

# the threshold swap's rule check on the routed layout: the swap with its defaults must pass it, and ten
# reports that break the rule or its form must be refused

.PHONY: vt-rule-bad

vt-rule-bad:
	RESULTS_DIR=$(RESULTS) KIT_DIR=$(KIT) FLOW_DIR=$(FLOW) LAYOUT_COMMAND="$(call run_layout,)" bash tests/vt_swap_bad.sh
