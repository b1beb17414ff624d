SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.DEFAULT_GOAL := all

DESIGN := crummock_cc
THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64

BUILD := build
KIT := $(BUILD)/kit
RESULTS := $(BUILD)/$(DESIGN)
LOGS := $(RESULTS)/logs
FLOW := flow
TIME := /usr/bin/time -f '%e s wall, %M kB peak'

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/$(DESIGN).func.sdc

# speed grades: each has a sign-off configuration of its own name, a design description and a core period
# in ps, which the functional constraints read as CLK_PERIOD_PS. One layout serves both; it closes at the
# faster grade, whose constraints are the tighter at every path, and the views are written for each.
GRADES := crummock_cc crummock_cc_1g
GRADE_PERIOD_PS_crummock_cc := 1111
GRADE_PERIOD_PS_crummock_cc_1g := 1000
GRADE_DESIGN_crummock_cc := design.json
GRADE_DESIGN_crummock_cc_1g := designs/crummock_cc_1g.json
FLOW_GRADE := crummock_cc_1g
CLK_PERIOD_PS := $(GRADE_PERIOD_PS_$(FLOW_GRADE))
export CLK_PERIOD_PS
NETLIST ?= $(RESULTS)/synth.v

# a value within 42 to 48 overrides the rtl's default
MISS_ENTRIES ?=
RTL_PARAMETERS := $(if $(MISS_ENTRIES),-parameter MISS_ENTRIES=$(MISS_ENTRIES))

LIBERTY := $(foreach flavour,LVT SLVT,$(foreach group,AO_$(flavour)_SS_nldm_211120.lib.gz \
	INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib \
	SIMPLE_$(flavour)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export DESIGN THREADS PLATFORM_DIR MACROS RTL_PARAMETERS NETLIST
export KIT_DIR := $(KIT)
export RESULTS_DIR := $(RESULTS)
export FLOW_DIR := $(FLOW)
export SDC_FILE := $(SDC)
export DESIGN_TOP := $(DESIGN)
export RTL_FILES := $(RTL)
export SYNTH_DIR := $(RESULTS)

include tools/flow.mk
include checks/checks.mk
include flow/backend.mk

STAGES := floorplan pins macros grid scan global detail

.PHONY: readme-picture all kit synth $(STAGES) sources ci ci-signoff ci-flow ci-checks early floorplan-check picture equivalence \
	versions clean-layout FORCE

all: detail picture

# A stage reruns only when the content of its inputs or settings changed, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# seven-layer kit

KIT_FILES := $(addprefix $(KIT)/,tech.lef rcx_patterns.rules setRC.tcl make_tracks.tcl asap7.lyt asap7.lyp)
MACRO_VIEWS := $(foreach macro,$(MACROS),$(KIT)/$(macro).lib)

kit: $(KIT)/kit.done

$(KIT)/kit.inputs: $(FLOW)/derive_kit.py $(FLOW)/derive_macro_views.py FORCE
	$(call stamp,$(FLOW)/derive_kit.py $(FLOW)/derive_macro_views.py,PLATFORM_DIR MACROS)

# the macros' timing views without their power tables, which the specification's macro power replaces
$(KIT)/kit.done: $(KIT)/kit.inputs
	python3 $(FLOW)/derive_kit.py --platform $(PLATFORM_DIR) --out $(KIT)
	python3 $(FLOW)/derive_macro_views.py --platform $(PLATFORM_DIR) --out $(KIT) --macros $(MACROS)
	touch $@

$(KIT_FILES) $(MACRO_VIEWS): $(KIT)/kit.done ;

# synthesis

synth: $(RESULTS)/synth.v

$(RESULTS)/synth.inputs: $(RTL) $(SDC) tools/synth.tcl $(KIT)/kit.done FORCE
	$(call stamp,$(filter-out FORCE,$^),RTL_PARAMETERS MACROS CLK_PERIOD_PS)

$(RESULTS)/synth.v: $(RESULTS)/synth.inputs
	@mkdir -p $(LOGS)
	rm -rf $(RESULTS)/stages
	$(TIME) -o $(LOGS)/synth.time $(run_synthesis) 2>&1 | tee $(LOGS)/synth.log

# layout stages, each from the database of the one before

floorplan_inputs := $(NETLIST) $(FLOW)/geometry.tcl $(FLOW)/libraries.tcl $(KIT)/kit.done
pins_inputs := $(RESULTS)/floorplan.odb $(FLOW)/geometry.tcl
macros_inputs := $(RESULTS)/pins.odb $(FLOW)/geometry.tcl
grid_inputs := $(RESULTS)/macros.odb $(FLOW)/grid_share.tcl
scan_inputs := $(RESULTS)/grid.odb
global_inputs := $(RESULTS)/scan.odb $(SDC) $(FLOW)/libraries.tcl $(FLOW)/geometry.tcl $(FLOW)/spares.tcl $(FLOW)/stitch.tcl $(FLOW)/scan_common.tcl $(FLOW)/trace_chains.tcl $(FLOW)/timing.tcl
detail_inputs := $(RESULTS)/global.odb $(SDC) $(FLOW)/libraries.tcl $(FLOW)/trace_chains.tcl $(FLOW)/timing.tcl

$(STAGES): %: $(RESULTS)/%.odb

$(RESULTS)/%.inputs: $$($$*_inputs) $(FLOW)/%.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),DESIGN MACROS CLK_PERIOD_PS)

$(RESULTS)/%.odb: $(RESULTS)/%.inputs
	@mkdir -p $(LOGS) $(RESULTS)/reports
	$(TIME) -o $(LOGS)/$*.time $(call run_layout,$(FLOW)/$*.tcl) 2>&1 | tee $(LOGS)/$*.log

$(RESULTS)/%.def: $(RESULTS)/%.odb ;

# feed points on the package's 40 um array, written from the power grid into a committed file

SOURCES := signoff/$(DESIGN).sources.toml

sources: $(SOURCES)

$(SOURCES): $(RESULTS)/grid.odb $(FLOW)/power_sources.py
	python3 $(FLOW)/power_sources.py $(RESULTS)/grid.def $@

# checks held in ci: sign-off's front end, the bench with the rtl's assertions and the table-index assertions
# on and its two bad inputs, the reset-pulse and STATUS-at-reset tests at both grades and their bad inputs,
# the flow through global placement, the core clock's figures of each grade's constraints and their bad
# input, equivalence of the placed netlist, sign-off's early checks of constraints and taps, and the
# floorplan targets

ci: ci-signoff assertions assertions-bad reset-pulse reset-pulse-bad status-reset status-reset-bad table-index-bad \
	ci-flow sdc-grade-check sdc-grade-check-bad equivalence early floorplan-check

# the sign-off configuration names the kit's seven-layer rules, which must exist even for these checks
ci-signoff: $(KIT)/kit.done
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	signoff run signoff/$(DESIGN)_1g.toml -j $(THREADS) --only lock,design --out $(BUILD)/signoff-ci-1g

ci-flow: ci-checks sources

ci-checks: $(RESULTS)/global.odb
	$(call run_layout,$(FLOW)/ci_checks.tcl) 2>&1 | tee $(LOGS)/ci_checks.log
	LAYOUT_COMMAND="$(call run_layout,)" bash tests/ci_checks_bad.sh

early: $(RESULTS)/global.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(RESULTS)/global.def --out $(BUILD)/signoff-early

floorplan-check: $(RESULTS)/global.def $(SOURCES)
	python3 $(FLOW)/check_floorplan.py --floorplan $(RESULTS)/floorplan.def --macros $(RESULTS)/macros.def \
		--placed $(RESULTS)/global.def --kit $(KIT) --sources $(SOURCES)
	bash tests/check_floorplan_bad.sh

# picture of the placed design, drawn by openroad from the def

picture: $(RESULTS)/detail.png

$(RESULTS)/detail.png: $(RESULTS)/detail.odb $(FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) $(FLOW)/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# the small picture in the readme: the routed block's cells coloured by unit, the macros outlined

CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

readme-picture: $(RESULTS)/final.def $(RESULTS)/final.v $(FLOW)/readme_picture.py
	$(PYTHON_EXE) $(FLOW)/readme_picture.py --def $(RESULTS)/final.def --netlist $(RESULTS)/final.v \
		$(addprefix --lef ,$(CELL_LEFS) $(GDS_LEFS)) --macros $(MACROS) --width 800 --out doc/layout.png 2>&1 | tee $(LOGS)/readme_picture.log

# equivalence of a placed netlist with the rtl, scan held off, by default the last one of the ci flow

EQUIVALENCE_STAGE ?= global
EQUIVALENCE_DIR := $(RESULTS)/equivalence/$(EQUIVALENCE_STAGE)

equivalence: $(EQUIVALENCE_DIR)/pass

$(EQUIVALENCE_DIR)/pass: $(RESULTS)/$(EQUIVALENCE_STAGE).odb $(RESULTS)/synth.v $(RTL) tools/equivalence.yaml tools/strip_scan_outputs.py
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in/liberty
	$(call run_reference,$(RTL),$(EQUIVALENCE_DIR)/in/reference.v) 2>&1 | tee $(LOGS)/reference.log
	python3 tools/strip_scan_outputs.py $(RESULTS)/$(EQUIVALENCE_STAGE).v $(EQUIVALENCE_DIR)/in/placed.v
	cp -r $(RESULTS)/stages $(EQUIVALENCE_DIR)/in/stages
	for lib in $(LIBERTY); do zcat -f $$lib > $(EQUIVALENCE_DIR)/in/liberty/$$(basename $$lib .gz); done
	$(call run_equivalence,$(EQUIVALENCE_DIR)) 2>&1 | tee $(LOGS)/equivalence.log
	touch $@

versions:
	@$(tool_versions)

clean-layout:
	rm -f $(foreach stage,$(STAGES),$(RESULTS)/$(stage).odb $(RESULTS)/$(stage).def $(RESULTS)/$(stage).inputs)

FORCE:

# whole sign-off from the committed files: kit, flow to GDS, the sign-off command for each speed grade, one
# after the other, then the project's own checks on the final netlist, DEF and GDS and the hand-off

.PHONY: signoff

signoff: $(RESULTS)/final.gds views
	@mkdir -p $(LOGS)
	status=0; \
	for grade in $(GRADES); do \
		signoff run signoff/$$grade.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$grade 2>&1 \
			| tee $(LOGS)/signoff_$$grade.log || status=1; \
	done; \
	$(MAKE) check-own || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
