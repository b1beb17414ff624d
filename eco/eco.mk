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
