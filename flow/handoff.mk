# Hand-off views of both levels

HANDOFF_DIR = build/handoff
HANDOFF_STAGING = $(HANDOFF_DIR).partial
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Final databases
TOP_HANDOFF_VARIANT ?= eco
SLICE_HANDOFF_VARIANT ?= eco
HANDOFF_TOP_RESULTS = build/top/results/asap7/almond_wcd/$(TOP_HANDOFF_VARIANT)
HANDOFF_SLICE_RESULTS = build/slice/results/asap7/wcd_slice/$(SLICE_HANDOFF_VARIANT)

# Sign-off runs that give the parasitics and the IR results. A run of the ir
# check alone (signoff run --only ir --out DIR) can stand in for a level's IR
# results through HANDOFF_TOP_IR or HANDOFF_SLICE_IR.
HANDOFF_TOP_SIGNOFF ?= build/signoff/almond_wcd
HANDOFF_SLICE_SIGNOFF ?= build/signoff/wcd_slice
HANDOFF_TOP_IR ?= $(HANDOFF_TOP_SIGNOFF)/ir
HANDOFF_SLICE_IR ?= $(HANDOFF_SLICE_SIGNOFF)/ir

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_IR_FILES = $(foreach rail,VDD VSS,$(rail).voltage.csv $(rail).current.csv $(rail).log)

HANDOFF_INPUTS = $(addprefix $(HANDOFF_TOP_RESULTS)/,6_final.gds 6_final.def 6_final.v) \
  $(addprefix $(HANDOFF_SLICE_RESULTS)/,6_final.v wcd_slice.lef wcd_slice_slow.lib wcd_slice_typical.lib wcd_slice_fast.lib) \
  constraints/almond_wcd.sdc constraints/wcd_slice.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF_SLICE_SIGNOFF)/parasitics/$(corner).spef) \
  $(addprefix $(HANDOFF_TOP_IR)/,$(HANDOFF_IR_FILES)) $(addprefix $(HANDOFF_SLICE_IR)/,$(HANDOFF_IR_FILES))

# Copy a level's constraints once for each mode. The mode is fixed ahead of the
# project's SDC, which otherwise takes it from sign-off's SIGNOFF_MODE and falls
# back to the flow's settings, where scan_en is left free.
define handoff_sdc
	@for mode in $(HANDOFF_MODES); do \
	  { echo "# $(1) constraints, mode $$mode"; \
	    echo "# Written by make handoff from constraints/$(1).sdc"; \
	    echo "set ::env(SIGNOFF_MODE) $$mode"; echo; \
	    cat constraints/$(1).sdc; } > $(HANDOFF_STAGING)/$(1)/$(1).$$mode.sdc || exit 1; \
	done

endef

# Copy a level's parasitics and IR results from its sign-off runs
define handoff_signoff
	@mkdir -p $(HANDOFF_STAGING)/$(1)/spef $(HANDOFF_STAGING)/$(1)/ir
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(2)/parasitics/$$corner.spef $(HANDOFF_STAGING)/$(1)/spef/$(1).$$corner.spef || exit 1; \
	done
	cp $(addprefix $(3)/,$(HANDOFF_IR_FILES)) $(HANDOFF_STAGING)/$(1)/ir/

endef

.PHONY: handoff
handoff:
	@echo "handoff: top from $(HANDOFF_TOP_RESULTS), slice from $(HANDOFF_SLICE_RESULTS)"
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
	  [ -s $$input ] || { echo "handoff: $$input is missing"; missing=$$((missing + 1)); }; \
	done; \
	if [ $$missing -gt 0 ]; then echo "handoff: $$missing inputs missing, nothing written"; exit 1; fi

# Check that the slices are merged into the top's stream, and that no shape of
# the top and no placed cell lies outside the die or in the notch (the DEF's
# placement blockage). 235/0 is the die-area marker of the platform's layer map
# and 31/0 the layer that the stream-out gives the placement blockage; neither
# is a mask layer.
	$(HANDOFF_PYTHON) scripts/handoff_gds_check.py --top almond_wcd --block wcd_slice --count 8 \
	  --allow-empty 'fake*' --die-def $(HANDOFF_TOP_RESULTS)/6_final.def --cut-placement-blockages \
	  --marker-layer 235/0 --marker-layer 31/0 $(HANDOFF_TOP_RESULTS)/6_final.gds

	rm -rf $(HANDOFF_STAGING)
	mkdir -p $(HANDOFF_STAGING)/almond_wcd $(HANDOFF_STAGING)/wcd_slice

# Layout, abstract and netlists
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_STAGING)/almond_wcd/almond_wcd.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_STAGING)/almond_wcd/almond_wcd.v
	cp $(HANDOFF_SLICE_RESULTS)/6_final.v $(HANDOFF_STAGING)/wcd_slice/wcd_slice.v
	cp $(addprefix $(HANDOFF_SLICE_RESULTS)/,wcd_slice.lef wcd_slice_slow.lib wcd_slice_typical.lib wcd_slice_fast.lib) \
	  $(HANDOFF_STAGING)/wcd_slice/

# Constraints by mode
	$(call handoff_sdc,almond_wcd)
	$(call handoff_sdc,wcd_slice)

# Parasitics and IR results
	$(call handoff_signoff,almond_wcd,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_IR))
	$(call handoff_signoff,wcd_slice,$(HANDOFF_SLICE_SIGNOFF),$(HANDOFF_SLICE_IR))

# Write the manifest, then put the folder in place
	python3 scripts/handoff_manifest.py $(HANDOFF_STAGING) \
	  --source top=$(HANDOFF_TOP_RESULTS) --source slice=$(HANDOFF_SLICE_RESULTS) \
	  --source top-signoff=$(HANDOFF_TOP_SIGNOFF) --source slice-signoff=$(HANDOFF_SLICE_SIGNOFF) \
	  --source top-ir=$(HANDOFF_TOP_IR) --source slice-ir=$(HANDOFF_SLICE_IR)
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_STAGING) $(HANDOFF_DIR)
	@echo "handoff: $(HANDOFF_DIR) written, $$(grep -c '^[a-z]' $(HANDOFF_DIR)/MANIFEST.txt) files"
