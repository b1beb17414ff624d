BACKEND_SCRIPTS := $(FLOW)/backend_setup.tcl $(FLOW)/backend_sdc.tcl $(FLOW)/backend_timing.tcl
BACKEND_SDC := $(SDC) $(subst .func.,.shift.,$(SDC))

.PHONY: cts route eco final gds signoff-parasitics views

cts: $(RESULTS)/cts.odb
route: $(RESULTS)/route.odb
eco: $(RESULTS)/eco.odb
final: $(RESULTS)/final.odb
gds: $(RESULTS)/final.gds

# the abstract and the shift constraints serve every grade, the timing models and functional constraints are
# written for each, named after it
VIEW_FILES := $(addprefix $(DESIGN),.lef _shift_slow.sdc _shift_fast.sdc) \
	$(foreach grade,$(GRADES),$(addprefix $(grade)_,slow.lib fast.lib slow.sdc fast.sdc))

views: $(addprefix $(RESULTS)/views/,$(VIEW_FILES))

# clock tree and its repair, global and detailed routing, the eco on the routed design, fill

cts_inputs := $(RESULTS)/detail.odb $(BACKEND_SDC) $(BACKEND_SCRIPTS) $(FLOW)/cts.tcl $(FLOW)/restitch.tcl \
	$(FLOW)/scan_common.tcl $(FLOW)/trace_chains.tcl $(FLOW)/vt_swap.tcl
route_inputs := $(RESULTS)/cts.odb $(BACKEND_SDC) $(BACKEND_SCRIPTS) $(FLOW)/route.tcl $(FLOW)/vt_swap.tcl
eco_inputs := $(RESULTS)/route.odb $(BACKEND_SDC) $(BACKEND_SCRIPTS) $(FLOW)/eco.tcl
filled_inputs := $(RESULTS)/eco.odb $(BACKEND_SDC) $(BACKEND_SCRIPTS) $(FLOW)/trace_chains.tcl $(FLOW)/fill.tcl $(FLOW)/decap.tcl
final_inputs := $(RESULTS)/filled.odb $(RESULTS)/filled_signoff.spef $(BACKEND_SDC) $(BACKEND_SCRIPTS) $(FLOW)/trace_chains.tcl \
	$(FLOW)/decap.tcl $(FLOW)/hold_eco.tcl

$(RESULTS)/cts.inputs: $(cts_inputs) FORCE
	$(call stamp,$(cts_inputs),DESIGN MACROS CTS_ARGS CLK_PERIOD_PS)

$(RESULTS)/route.inputs: $(route_inputs) FORCE
	$(call stamp,$(route_inputs),DESIGN MACROS CLK_PERIOD_PS)

$(RESULTS)/eco.inputs: $(eco_inputs) FORCE
	$(call stamp,$(eco_inputs),DESIGN MACROS CLK_PERIOD_PS)

$(RESULTS)/filled.inputs: $(filled_inputs) FORCE
	$(call stamp,$(filled_inputs),DESIGN MACROS CLK_PERIOD_PS)

$(RESULTS)/final.inputs: $(final_inputs) FORCE
	$(call stamp,$(final_inputs),DESIGN MACROS CLK_PERIOD_PS)

$(RESULTS)/cts.odb: $(RESULTS)/cts.inputs
	@mkdir -p $(LOGS) $(RESULTS)/reports
	$(TIME) -o $(LOGS)/cts.time $(call run_layout,$(FLOW)/cts.tcl) 2>&1 | tee $(LOGS)/cts.log

$(RESULTS)/route.odb: $(RESULTS)/route.inputs
	@mkdir -p $(LOGS) $(RESULTS)/reports
	$(TIME) -o $(LOGS)/route.time $(call run_layout,$(FLOW)/route.tcl) 2>&1 | tee $(LOGS)/route.log

$(RESULTS)/eco.odb: $(RESULTS)/eco.inputs
	@mkdir -p $(LOGS) $(RESULTS)/reports
	$(TIME) -o $(LOGS)/eco.time $(call run_layout,$(FLOW)/eco.tcl) 2>&1 | tee $(LOGS)/eco.log

# The eco stage refuses extracted wires that lack a net next to a hold cell, since the trim would
# then time that net on its old route. The first net that reaches a hold cell is left out of a copy.
ECO_BAD := $(BUILD)/checks/eco_bad

.PHONY: eco-bad
eco-bad:
	@test -f $(RESULTS)/route.odb -a -f $(RESULTS)/route.spef || { echo "FAIL eco-bad: no routed layout in $(RESULTS)"; exit 1; }
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@ln -s $(abspath $(RESULTS)/route.odb) $(ECO_BAD)/route.odb
	@awk '/^\*[0-9]+ hold/ { hold[$$1] = 1 } \
		/^\*D_NET/ { block = 1; text = ""; found = 0 } \
		block { text = text $$0 "\n"; if ($$1 == "*I" && split($$2, part, ":") && part[1] in hold) found = 1; \
			if ($$0 == "*END") { block = 0; if (found && !dropped) { dropped = 1; printf "%s", text > "/dev/stderr" } \
			else printf "%s", text }; next } \
		{ print }' $(RESULTS)/route.spef > $(ECO_BAD)/route.spef 2> $(ECO_BAD)/left_out.spef
	@test -s $(ECO_BAD)/left_out.spef || { echo "FAIL eco-bad: no net of $(RESULTS)/route.spef reaches a hold cell"; exit 1; }
	@if RESULTS_DIR=$(ECO_BAD) $(call run_layout,$(FLOW)/eco.tcl) > $(ECO_BAD)/eco.log 2>&1; then \
		echo "FAIL eco-bad: the eco stage ran on $(ECO_BAD)/route.spef, see $(ECO_BAD)/eco.log"; exit 1; fi
	@grep -q 'route.spef gives' $(ECO_BAD)/eco.log || { echo "FAIL eco-bad: the eco stage failed for another reason, see $(ECO_BAD)/eco.log"; exit 1; }
	@echo "PASS eco-bad: $$(grep -o 'route.spef gives.*' $(ECO_BAD)/eco.log | head -1), net $$(head -1 $(ECO_BAD)/left_out.spef | cut -d' ' -f2) left out"

$(RESULTS)/filled.odb: $(RESULTS)/filled.inputs
	@mkdir -p $(LOGS) $(RESULTS)/reports
	$(TIME) -o $(LOGS)/filled.time $(call run_layout,$(FLOW)/fill.tcl) 2>&1 | tee $(LOGS)/filled.log

$(RESULTS)/filled.def: $(RESULTS)/filled.odb ;

# the sign-off command's own extraction of the filled layout, on which the last hold misses are mended
$(RESULTS)/filled_signoff.spef: $(RESULTS)/filled.def
	@mkdir -p $(LOGS)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only parasitics -D layout=filled --out $(BUILD)/signoff-filled \
		2>&1 | tee $(LOGS)/filled_signoff.log
	cp $(BUILD)/signoff-filled/parasitics/FF.spef $@

$(RESULTS)/final.odb: $(RESULTS)/final.inputs
	@mkdir -p $(LOGS) $(RESULTS)/reports
	SIGNOFF_SPEF=$(RESULTS)/filled_signoff.spef $(TIME) -o $(LOGS)/final.time $(call run_layout,$(FLOW)/hold_eco.tcl) \
		2>&1 | tee $(LOGS)/final.log

$(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.spef: $(RESULTS)/final.odb ;

# the sign-off command's own extraction of the final layout, for the hand-off SPEF, the views and the
# rst_n sampling window
# The flow's final.spef stays for the flow's own stages. The sign-off corners share one rules file, so
# SS.spef serves the fast views as well, and the hand-off read-back holds it to the run's FF.spef at FF.
signoff-parasitics: $(RESULTS)/final_signoff.spef

$(RESULTS)/final_signoff.spef: $(RESULTS)/final.def signoff/$(DESIGN).toml $(KIT)/rcx_patterns.rules
	@mkdir -p $(LOGS)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only parasitics --out $(BUILD)/signoff-final-parasitics \
		2>&1 | tee $(LOGS)/final_signoff.log
	cp $(BUILD)/signoff-final-parasitics/parasitics/SS.spef $@

# GDS from the final DEF, with the cells' layouts merged in; the memory macros have no layout

GDS_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(RESULTS)/final.gds: $(RESULTS)/final.def $(FLOW)/gds.py $(KIT)/kit.done
	$(TIME) -o $(LOGS)/gds.time python3 $(FLOW)/gds.py --def $(RESULTS)/final.def --tech $(KIT)/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --no-layout 'fake(ram|regfile)_.*' \
		--out $@ 2>&1 | tee $(LOGS)/gds.log

# abstract of the routed block

abstract_inputs := $(RESULTS)/final.odb $(FLOW)/abstract.tcl

$(RESULTS)/abstract.inputs: $(abstract_inputs) FORCE
	$(call stamp,$(abstract_inputs),DESIGN)

$(RESULTS)/views/$(DESIGN).lef: $(RESULTS)/abstract.inputs
	@mkdir -p $(LOGS)
	$(call run_layout,$(FLOW)/abstract.tcl) 2>&1 | tee $(LOGS)/abstract.log

# timing models and standalone functional constraints of one speed grade, each corner in a session of its own
# Each recipe gives the grade's period to the constraints, and the stamp holds it, so that a grade's views
# are rebuilt only when its own inputs change.

views_inputs := $(RESULTS)/final.odb $(RESULTS)/final_signoff.spef $(SDC) $(FLOW)/views.tcl $(FLOW)/corner_libraries.tcl
view_sdc_inputs := $(RESULTS)/final.odb $(RESULTS)/final_signoff.spef $(SDC) $(FLOW)/view_sdc.tcl $(FLOW)/corner_libraries.tcl

define grade_views
$(RESULTS)/views_$(1).inputs: $(views_inputs) FORCE
	$$(call stamp,$(views_inputs),DESIGN MACROS GRADE_PERIOD_PS_$(1))

$(RESULTS)/views/$(1)_slow.lib $(RESULTS)/views/$(1)_fast.lib: $(RESULTS)/views/$(1)_%.lib: $(RESULTS)/views_$(1).inputs
	@mkdir -p $(LOGS)
	CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(1)) VIEW_CORNER=$$* VIEW_NAME=$(1)_$$* VIEW_SPEF=$(RESULTS)/final_signoff.spef \
		$$(call run_layout,$(FLOW)/views.tcl) 2>&1 | tee $(LOGS)/views_$(1)_$$*.log

$(RESULTS)/view_sdc_$(1).inputs: $(view_sdc_inputs) FORCE
	$$(call stamp,$(view_sdc_inputs),DESIGN MACROS GRADE_PERIOD_PS_$(1))

$(RESULTS)/views/$(1)_slow.sdc $(RESULTS)/views/$(1)_fast.sdc: $(RESULTS)/views/$(1)_%.sdc: $(RESULTS)/view_sdc_$(1).inputs
	@mkdir -p $(LOGS)
	CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(1)) VIEW_CORNER=$$* VIEW_SDC=$(SDC) VIEW_NAME=$(1)_$$* \
		VIEW_SPEF=$(RESULTS)/final_signoff.spef $$(call run_layout,$(FLOW)/view_sdc.tcl) 2>&1 | tee $(LOGS)/view_sdc_$(1)_$$*.log
endef

$(foreach grade,$(GRADES),$(eval $(call grade_views,$(grade))))

# shift constraints, which hold no core period
# The period is taken out of the environment, so that nothing of a grade can reach these files.

shift_sdc_inputs := $(RESULTS)/final.odb $(RESULTS)/final_signoff.spef $(subst .func.,.shift.,$(SDC)) $(FLOW)/view_sdc.tcl \
	$(FLOW)/corner_libraries.tcl

$(RESULTS)/view_sdc_shift.inputs: $(shift_sdc_inputs) FORCE
	$(call stamp,$(shift_sdc_inputs),DESIGN MACROS)

SHIFT_VIEW_SDCS := $(RESULTS)/views/$(DESIGN)_shift_slow.sdc $(RESULTS)/views/$(DESIGN)_shift_fast.sdc

$(SHIFT_VIEW_SDCS): $(RESULTS)/views/$(DESIGN)_shift_%.sdc: $(RESULTS)/view_sdc_shift.inputs
	@mkdir -p $(LOGS)
	env -u CLK_PERIOD_PS VIEW_CORNER=$* VIEW_SDC=$(subst .func.,.shift.,$(SDC)) VIEW_NAME=$(DESIGN)_shift_$* \
		VIEW_SPEF=$(RESULTS)/final_signoff.spef $(call run_layout,$(FLOW)/view_sdc.tcl) 2>&1 | tee $(LOGS)/view_sdc_shift_$*.log

# hand-off for chip integration, collected from the build and read back as the parent reads it
# The abstract, GDS, netlist, parasitics and shift constraints serve both grades and are checked once. The
# models and functional constraints of each grade are checked against that grade's sign-off run.

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(VIEW_FILES))
HANDOFF_LAYOUT := $(addprefix $(HANDOFF)/$(DESIGN),.gds .v)
HANDOFF_PARASITICS := $(HANDOFF)/$(DESIGN).spef
HANDOFF_CHECKS := check-gds-layers check-handoff-lef
HANDOFF_GRADE_CHECKS := check-handoff-models check-handoff-timing

.PHONY: handoff handoff-bad

$(HANDOFF_VIEWS): $(HANDOFF)/%: $(RESULTS)/views/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LAYOUT): $(HANDOFF)/$(DESIGN).%: $(RESULTS)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PARASITICS): $(RESULTS)/final_signoff.spef
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF_LAYOUT) $(HANDOFF_PARASITICS)
	@passed=; failed=; \
	for check in $(HANDOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$check CHECK_GDS=$(HANDOFF)/$(DESIGN).gds; then \
			passed="$$passed $$check"; \
		else \
			failed="$$failed $$check"; \
		fi; \
	done; \
	for grade in $(GRADES); do \
		for check in $(HANDOFF_GRADE_CHECKS); do \
			if $(MAKE) --no-print-directory $$check HANDOFF_GRADE=$$grade; then \
				passed="$$passed $$check($$grade)"; \
			else \
				failed="$$failed $$check($$grade)"; \
			fi; \
		done; \
	done; \
	echo "handoff: passed:$${passed:- none}; failed:$${failed:- none}"; \
	[ -z "$$failed" ]

# each hand-off check on inputs that it must refuse, the grade checks for both grades
handoff-bad: $(HANDOFF_VIEWS) $(HANDOFF_LAYOUT) $(HANDOFF_PARASITICS)
	THREADS=$(THREADS) HANDOFF=$(HANDOFF) $(foreach grade,$(GRADES),HANDOFF_SIGNOFF_$(grade)=$(call handoff_signoff,$(grade))) \
		bash tests/handoff_bad.sh

# metal-only change of the routed and filled build with spare cells and new wires, kept out of the
# normal build

METAL_ECO_DIR ?= $(RESULTS)/metal_eco

.PHONY: metal-eco metal-eco-bad

metal-eco:
	@test -n "$(ECO)" || { echo "metal-eco: give the change description as ECO=FILE" >&2; exit 1; }
	@for input in $(ECO) $(RESULTS)/final.odb $(RESULTS)/final.spef $(KIT)/asap7.lyt; do \
		test -f $$input || { echo "metal-eco: $$input is missing" >&2; exit 1; }; \
	done
	rm -rf $(METAL_ECO_DIR) && mkdir -p $(METAL_ECO_DIR)
	METAL_ECO_DIR=$(METAL_ECO_DIR) ECO_FILE=$(ECO) $(TIME) -o $(METAL_ECO_DIR)/eco.time \
		$(call run_layout,$(FLOW)/eco_metal.tcl) 2>&1 | tee $(METAL_ECO_DIR)/eco.log
	$(TIME) -o $(METAL_ECO_DIR)/gds.time python3 $(FLOW)/gds.py --def $(METAL_ECO_DIR)/eco.def --tech $(KIT)/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --no-layout 'fake(ram|regfile)_.*' \
		--out $(METAL_ECO_DIR)/eco.gds 2>&1 | tee $(METAL_ECO_DIR)/gds.log
	$(MAKE) --no-print-directory base-layers BASE_AFTER_GDS=$(METAL_ECO_DIR)/eco.gds BASE_AFTER_DEF=$(METAL_ECO_DIR)/eco.def

# the stage on descriptions that it must refuse
metal-eco-bad:
	METAL_ECO_DIR=$(BUILD)/metal_eco_bad bash tests/metal_eco_bad.sh
