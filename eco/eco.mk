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
