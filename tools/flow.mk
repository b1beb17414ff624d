SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATOR := poppy

# the constraints source a file of the sign-off tool, which synthesis reads only from a named folder
SDC_HELPER_DIR := /opt/signoff
export SDC_HELPER_DIR

run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl

run_layout = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1)

run_reference = $(SYNTHESIS_TOOL) ref --top $(DESIGN) --threads $(THREADS) \
	$(foreach lib,$(LIBERTY),--lib $(lib)) --remove-port scan_out $(RTL_PARAMETERS:-parameter=-G) \
	--findings $(2).findings -o $(2) $(1)

# The checker refuses inputs in its working folder and paths through links, so it runs in the real
# folder with its inputs one level down.
run_equivalence = (cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config $(CURDIR)/tools/equivalence.yaml)

tool_versions = status=0; for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(EQUIVALENCE_TOOL) $(SIMULATOR); do \
	$$tool --version || status=1; done; exit $$status

.PHONY: eqcheck
eqcheck: equivalence
