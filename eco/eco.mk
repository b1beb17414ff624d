# release 1.3: the reset-pulse fix as a metal-only change of the release 1.2 layout
# The 1.2 sources stay as they are. The patch is applied to a copy, which is synthesized on its own; the
# change itself is a description of spare cells and wires on the 1.2 routed database.

ECO_DIR := $(BUILD)/eco
ECO_PATCH := eco/reset_pulse.patch
ECO_SOURCE := $(ECO_DIR)/source
ECO_SOURCE_FILES := $(RTL) $(wildcard doc/*.rst) $(wildcard constraints/*.sdc)

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/applied $(ECO_DIR)/design.json

$(ECO_DIR)/source.inputs: $(ECO_PATCH) $(ECO_SOURCE_FILES) FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_SOURCE_FILES),)

$(ECO_SOURCE)/applied: $(ECO_DIR)/source.inputs
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl doc constraints $(ECO_SOURCE)/
	patch --forward --silent -p1 -d $(ECO_SOURCE) < $(ECO_PATCH) \
		|| { echo "eco: $(ECO_PATCH) does not apply to the 1.2 sources" >&2; exit 1; }
	touch $@

$(ECO_DIR)/design.json: design.json eco/design_json.py $(ECO_SOURCE)/applied
	python3 eco/design_json.py design.json --source $(ECO_SOURCE) --out $@

# synthesis of the patched copy, the netlist that the change's cones are read from and that equivalence
# compares the changed layout with
ECO_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))
ECO_SDC := $(ECO_SOURCE)/constraints/$(DESIGN).func.sdc

.PHONY: eco-synth

eco-synth: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.v: $(ECO_SOURCE)/applied tools/synth.tcl $(KIT)/kit.done
	@mkdir -p $(ECO_DIR)/logs
	rm -rf $(ECO_DIR)/stages
	SYNTH_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" SDC_FILE=$(ECO_SDC) $(TIME) -o $(ECO_DIR)/logs/synth.time \
		$(run_synthesis) 2>&1 | tee $(ECO_DIR)/logs/synth.log

# the change on the release 1.2 routed database, its GDS, and the check that it kept the base layers
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_CHANGE := eco/reset_pulse.eco
eco_layout_inputs := $(RESULTS)/final.odb $(RESULTS)/final.spef $(ECO_CHANGE) $(FLOW)/eco_metal.tcl $(BACKEND_SDC) \
	$(BACKEND_SCRIPTS)

.PHONY: eco-layout eco-base-layers

eco-layout: $(ECO_LAYOUT)/eco.gds

$(ECO_DIR)/layout.inputs: $(eco_layout_inputs) FORCE
	$(call stamp,$(eco_layout_inputs),DESIGN MACROS)

$(ECO_LAYOUT)/eco.odb: $(ECO_DIR)/layout.inputs
	rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT)
	METAL_ECO_DIR=$(ECO_LAYOUT) ECO_FILE=$(ECO_CHANGE) $(TIME) -o $(ECO_LAYOUT)/eco.time \
		$(call run_layout,$(FLOW)/eco_metal.tcl) 2>&1 | tee $(ECO_LAYOUT)/eco.log

$(ECO_LAYOUT)/eco.def $(ECO_LAYOUT)/eco.v $(ECO_LAYOUT)/eco.spef: $(ECO_LAYOUT)/eco.odb ;

$(ECO_LAYOUT)/eco.gds: $(ECO_LAYOUT)/eco.def $(FLOW)/gds.py $(KIT)/kit.done
	$(TIME) -o $(ECO_LAYOUT)/gds.time python3 $(FLOW)/gds.py --def $(ECO_LAYOUT)/eco.def --tech $(KIT)/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --no-layout 'fake(ram|regfile)_.*' \
		--out $@ 2>&1 | tee $(ECO_LAYOUT)/gds.log

eco-base-layers: $(ECO_LAYOUT)/eco.gds $(RESULTS)/final.gds
	$(MAKE) --no-print-directory base-layers BASE_AFTER_GDS=$(ECO_LAYOUT)/eco.gds BASE_AFTER_DEF=$(ECO_LAYOUT)/eco.def \
		BASE_LOG=$(CHECKS)/eco/base_layers.log

# hand-off of the changed layout, with the sign-off command's own extraction in place of the flow's, which
# reads about 12% more capacitance (run record Extraction gap). The view scripts read final.odb and final.spef
# from their results folder, so the folder holds the changed database under that name and the sign-off
# parasitics.
ECO_VIEWS := $(ECO_DIR)/views
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_SIGNOFF := $(BUILD)/signoff/$(DESIGN)_eco
ECO_CHECKS := $(CHECKS)/eco

.PHONY: eco-views eco-handoff eco-check-own eco-reset-pulse

$(ECO_DIR)/signoff.spef: $(ECO_LAYOUT)/eco.gds $(ECO_DIR)/synth.v $(ECO_DIR)/design.json
	@mkdir -p $(ECO_DIR)/logs
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) --only parasitics --out $(BUILD)/signoff-eco-parasitics \
		2>&1 | tee $(ECO_DIR)/logs/signoff_parasitics.log
	cp $(BUILD)/signoff-eco-parasitics/parasitics/SS.spef $@

$(ECO_VIEWS)/final.odb: $(ECO_LAYOUT)/eco.odb
	@mkdir -p $(@D) $(ECO_DIR)/logs
	cp $< $@

$(ECO_VIEWS)/final.spef: $(ECO_DIR)/signoff.spef
	@mkdir -p $(@D)
	cp $< $@

ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/views/$(DESIGN),.lef _slow.lib _fast.lib _slow.sdc _fast.sdc _shift_slow.sdc _shift_fast.sdc)
eco_view_inputs := $(ECO_VIEWS)/final.odb $(ECO_VIEWS)/final.spef $(FLOW)/views.tcl $(FLOW)/view_sdc.tcl $(FLOW)/corner_libraries.tcl

eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEWS)/views/$(DESIGN)_slow.lib $(ECO_VIEWS)/views/$(DESIGN).lef &: $(eco_view_inputs)
	VIEW_CORNER=slow RESULTS_DIR=$(ECO_VIEWS) SDC_FILE=$(ECO_SDC) $(call run_layout,$(FLOW)/views.tcl) 2>&1 \
		| tee $(ECO_DIR)/logs/views_slow.log

$(ECO_VIEWS)/views/$(DESIGN)_fast.lib: $(eco_view_inputs)
	VIEW_CORNER=fast RESULTS_DIR=$(ECO_VIEWS) SDC_FILE=$(ECO_SDC) $(call run_layout,$(FLOW)/views.tcl) 2>&1 \
		| tee $(ECO_DIR)/logs/views_fast.log

$(ECO_VIEWS)/views/$(DESIGN)_slow.sdc $(ECO_VIEWS)/views/$(DESIGN)_fast.sdc: $(ECO_VIEWS)/views/$(DESIGN)_%.sdc: $(eco_view_inputs)
	VIEW_CORNER=$* VIEW_SDC=$(ECO_SDC) VIEW_NAME=$(DESIGN)_$* RESULTS_DIR=$(ECO_VIEWS) \
		$(call run_layout,$(FLOW)/view_sdc.tcl) 2>&1 | tee $(ECO_DIR)/logs/view_sdc_$*.log

$(ECO_VIEWS)/views/$(DESIGN)_shift_slow.sdc $(ECO_VIEWS)/views/$(DESIGN)_shift_fast.sdc: $(ECO_VIEWS)/views/$(DESIGN)_shift_%.sdc: $(eco_view_inputs)
	VIEW_CORNER=$* VIEW_SDC=$(subst .func.,.shift.,$(ECO_SDC)) VIEW_NAME=$(DESIGN)_shift_$* RESULTS_DIR=$(ECO_VIEWS) \
		$(call run_layout,$(FLOW)/view_sdc.tcl) 2>&1 | tee $(ECO_DIR)/logs/view_sdc_shift_$*.log

$(ECO_HANDOFF)/%: $(ECO_VIEWS)/views/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/$(DESIGN).gds: $(ECO_LAYOUT)/eco.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/$(DESIGN).v: $(ECO_LAYOUT)/eco.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/$(DESIGN).spef: $(ECO_DIR)/signoff.spef
	@mkdir -p $(@D)
	cp $< $@

ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF)/$(DESIGN),.lef _slow.lib _fast.lib _slow.sdc _fast.sdc _shift_slow.sdc \
	_shift_fast.sdc .gds .v .spef)

# read back as for release 1.2, against the change's sign-off run, with the parasitics held to sign-off's
# within the tolerance in both directions
eco-handoff: $(ECO_HANDOFF_FILES)
	@passed=; failed=; \
	for check in $(HANDOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$check CHECKS=$(ECO_CHECKS) HANDOFF=$(ECO_HANDOFF) \
			HANDOFF_SIGNOFF=$(ECO_SIGNOFF)/report.json HANDOFF_LAYOUT_DEF=$(ECO_LAYOUT)/eco.def \
			HANDOFF_CONSTRAINTS=$(ECO_SDC) HANDOFF_BOUND=both CHECK_GDS=$(ECO_HANDOFF)/$(DESIGN).gds; then \
			passed="$$passed $$check"; \
		else \
			failed="$$failed $$check"; \
		fi; \
	done; \
	echo "eco-handoff: passed:$${passed:- none}; failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# the project's own checks on the changed layout, the base-layer check, and the reset-pulse test on the
# changed netlist (which must pass) and on the 1.2 routed netlist (a listed miss)
eco-check-own: $(ECO_LAYOUT)/eco.gds
	@passed=; failed=; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check CHECKS=$(ECO_CHECKS) CHECK_DESIGN=$(ECO_DIR)/design.json \
			CHECK_NETLIST=$(ECO_LAYOUT)/eco.v CHECK_DEF=$(ECO_LAYOUT)/eco.def CHECK_GRID_DEF=$(ECO_LAYOUT)/eco.def \
			CHECK_GDS=$(ECO_LAYOUT)/eco.gds; then \
			passed="$$passed $$check"; \
		else \
			failed="$$failed $$check"; \
		fi; \
	done; \
	for check in eco-base-layers eco-reset-pulse reset-window; do \
		if $(MAKE) --no-print-directory $$check; then passed="$$passed $$check"; else failed="$$failed $$check"; fi; \
	done; \
	echo "eco-check-own: passed:$${passed:- none}; failed:$${failed:- none}"; \
	[ -z "$$failed" ]

eco-reset-pulse: $(ECO_LAYOUT)/eco.v $(RESULTS)/final.v
	$(MAKE) --no-print-directory reset-pulse RESET_PULSE_NETLIST=$(ECO_LAYOUT)/eco.v RESET_PULSE_DESIGN=$(ECO_DIR)/design.json \
		RESET_PULSE=$(ECO_CHECKS)/reset_pulse_netlist
	$(MAKE) --no-print-directory reset-pulse-netlist-miss NETLIST=$(RESULTS)/final.v

# the rst_n sampling window of the changed layout on the sign-off parasitics, against the interface's bound
# of 0.389 ns (1.5 ns less one period), over the core synchronizer's first stage and the two first port
# reset flops
RESET_WINDOW_NETLIST ?= $(ECO_LAYOUT)/eco.v
RESET_WINDOW_SPEF ?= $(ECO_DIR)/signoff.spef
RESET_WINDOW_FLOPS ?= 3

.PHONY: reset-window reset-window-bad

reset-window: $(RESET_WINDOW_NETLIST) $(RESET_WINDOW_SPEF)
	@mkdir -p $(ECO_CHECKS)
	$(call run_check,reset_window,env PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" python3 checks/reset_window.py \
		--netlist $(RESET_WINDOW_NETLIST) --spef $(RESET_WINDOW_SPEF) --design $(DESIGN) --flow $(FLOW) \
		--timer "sta -no_splash -exit -threads $(THREADS)" --limit 389 --flops $(RESET_WINDOW_FLOPS) \
		--log $(ECO_CHECKS)/reset_window,$(ECO_CHECKS)/reset_window.log)

# the 1.2 routed netlist, in which only the synchronizer's first stage samples the pin, must be refused
reset-window-bad: $(RESULTS)/final.v $(RESULTS)/final.spef
	@mkdir -p $(ECO_CHECKS)/bad
	@if $(MAKE) --no-print-directory reset-window RESET_WINDOW_NETLIST=$(RESULTS)/final.v RESET_WINDOW_SPEF=$(RESULTS)/final.spef \
		ECO_CHECKS=$(ECO_CHECKS)/bad > $(ECO_CHECKS)/bad/reset_window.txt 2>&1; then \
		echo "FAIL reset-window-bad: the check passed on the 1.2 netlist"; exit 1; fi
	@grep -q '^FAIL reset_window: 1 flops sample rst_n' $(ECO_CHECKS)/bad/reset_window.txt \
		|| { echo "FAIL reset-window-bad: the check failed for another reason, see $(ECO_CHECKS)/bad/reset_window.txt"; exit 1; }
	@echo "PASS reset-window-bad: $$(grep -m1 '^FAIL reset_window' $(ECO_CHECKS)/bad/reset_window.txt | cut -c6-)"

# which of the change's new wires lie in the windows that the sign-off run's DRC drew; a report for the run
# record, not a DRC check
.PHONY: eco-drc-windows eco-drc-windows-bad

eco-drc-windows:
	@mkdir -p $(ECO_CHECKS)
	$(call run_check,drc_windows,$(PYTHON_EXE) checks/drc_windows.py --drc $(ECO_SIGNOFF)/drc --before $(RESULTS)/final.def \
		--after $(ECO_LAYOUT)/eco.def,$(ECO_CHECKS)/drc_windows.log)
	@grep -v '\.gds [0-9]' $(ECO_CHECKS)/drc_windows.log | grep -v '^PASS'

# the same layout on both sides, which holds no change to look for
eco-drc-windows-bad:
	@mkdir -p $(ECO_CHECKS)
	@if $(PYTHON_EXE) checks/drc_windows.py --drc $(ECO_SIGNOFF)/drc --before $(RESULTS)/final.def --after $(RESULTS)/final.def \
		> $(ECO_CHECKS)/drc_windows_bad.log 2>&1; then echo "FAIL eco-drc-windows-bad: the report ran on an unchanged layout"; exit 1; fi
	@grep -q '^FAIL drc_windows: no net differs' $(ECO_CHECKS)/drc_windows_bad.log \
		|| { echo "FAIL eco-drc-windows-bad: it failed for another reason, see $(ECO_CHECKS)/drc_windows_bad.log"; exit 1; }
	@echo "PASS eco-drc-windows-bad: $$(cut -c6- $(ECO_CHECKS)/drc_windows_bad.log)"
