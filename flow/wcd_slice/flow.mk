# Directory slice build

FLOW_HOME ?= /opt/orfs/flow
SLICE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(SLICE_DIR)/sources.mk

SLICE_WORK ?= build/slice
SLICE_STAMPS = $(SLICE_WORK)/stamps
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/wcd_slice/base
SLICE_CORES ?= 8

# Keep DFFHQx4 out, because it has no scan twin. The platform sets this list, so it
# is given on the command line, where it wins.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_DIR)/config.mk \
  WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(SLICE_CORES) \
  SLICE_RTL="$(SLICE_RTL)" \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"

# Stage inputs
SLICE_SYNTH_INPUTS = $(SLICE_RTL) $(SLICE_DIR)/config.mk $(SLICE_DIR)/sources.mk constraints/wcd_slice.sdc
SLICE_FLOORPLAN_INPUTS = $(SLICE_DIR)/config.mk constraints/wcd_slice.sdc \
  $(SLICE_DIR)/macro_place.tcl $(SLICE_DIR)/pins.tcl $(SLICE_DIR)/tapcell.tcl \
  $(SLICE_DIR)/pdn.tcl flow/common/scan_swap.tcl
SLICE_PLACE_INPUTS = $(SLICE_DIR)/config.mk flow/common/scan_stitch.tcl flow/common/net_tools.tcl \
  flow/common/supply_connect.tcl
SLICE_CTS_INPUTS = $(SLICE_DIR)/config.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl \
  flow/common/net_tools.tcl flow/common/scan_reorder.tcl
SLICE_ROUTE_INPUTS = $(SLICE_DIR)/config.mk $(SLICE_DIR)/pre_groute.tcl flow/common/ndr_rules.tcl
SLICE_FINAL_INPUTS = $(SLICE_DIR)/config.mk

# Run a stage only when the content of its inputs, or the previous stage, changed.
# File dates are not used, since a fresh checkout renews them all.
# Arguments: stage, previous stage, inputs, ORFS targets, result, and the result's
# folder when it is not the base variant's.
define slice_stage
	@mkdir -p $(SLICE_STAMPS)
	@for input in $(3); do [ -f $$input ] || { echo "slice $(1): $$input is missing"; exit 1; }; done
	@digest=$$( { cat $(if $(2),$(SLICE_STAMPS)/$(2).sha256) /dev/null; \
	    echo '$(SLICE_CORES) $(SLICE_DONT_USE)'; sha256sum $(3); } | sha256sum | cut -d' ' -f1 ) || exit 1; \
	if [ "$$digest" = "$$(cat $(SLICE_STAMPS)/$(1).sha256 2>/dev/null)" ] && [ -f $(or $(6),$(SLICE_RESULTS))/$(5) ]; then \
	  echo "slice $(1): inputs unchanged"; \
	else \
	  echo "slice $(1): running"; \
	  rm -f $(SLICE_STAMPS)/$(1).sha256; \
	  $(SLICE_ORFS) $(4) && echo $$digest > $(SLICE_STAMPS)/$(1).sha256; \
	fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-gds

slice-synth:
	$(call slice_stage,synth,,$(SLICE_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,synth,$(SLICE_FLOORPLAN_INPUTS),do-floorplan,2_floorplan.odb)

slice-place: slice-floorplan
	$(call slice_stage,place,floorplan,$(SLICE_PLACE_INPUTS),do-place,3_place.odb)

slice-cts: slice-place
	$(call slice_stage,cts,place,$(SLICE_CTS_INPUTS),do-cts,4_cts.odb)

# Detailed routing takes most of the slice's time and runs alone in make signoff,
# so it gets 14 of the 15 cores. The other stages keep SLICE_CORES, as CI runs
# them.
SLICE_ROUTE_CORES ?= 14
slice-route: private SLICE_CORES = $(SLICE_ROUTE_CORES)
# The global-route hook is given here, not in config.mk, so that it is an input
# of this stage alone
slice-route: slice-cts
	$(call slice_stage,route,cts,$(SLICE_ROUTE_INPUTS),PRE_GLOBAL_ROUTE_TCL=$(abspath $(SLICE_DIR))/pre_groute.tcl do-route,5_route.odb)

slice-final: slice-route
	$(call slice_stage,final,route,$(SLICE_FINAL_INPUTS),do-finish,6_final.odb)

slice-gds: slice-final
	$(call slice_stage,gds,final,$(SLICE_FINAL_INPUTS),do-gds,6_final.gds)

# Scripted ECO on the routed slice, written as the variant eco: eco.tcl edits
# 6_final.odb and writes 6_1_fill.odb, and ORFS's final report and GDS steps follow.
SLICE_ECO_VARIANT = eco
SLICE_ECO_CORES ?= 14
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/wcd_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_INPUTS = $(SLICE_DIR)/config.mk $(SLICE_DIR)/eco.tcl flow/common/eco_tools.tcl flow/common/ndr_rules.tcl flow/common/eco_extract.tcl \
  constraints/wcd_slice.sdc
SLICE_ECO_ORFS = $(SLICE_ORFS) FLOW_VARIANT=$(SLICE_ECO_VARIANT) NUM_CORES=$(SLICE_ECO_CORES)
SLICE_ECO_RUN = FLOW_VARIANT=$(SLICE_ECO_VARIANT) NUM_CORES=$(SLICE_ECO_CORES) \
  SLICE_ECO_SOURCE=$(abspath $(SLICE_RESULTS)) RUN_LOG_NAME_STEM=6_eco \
  run RUN_SCRIPT=$(abspath $(SLICE_DIR))/eco.tcl \
  && $(SLICE_ECO_ORFS) do-6_report && $(SLICE_ECO_ORFS) do-gds

.PHONY: slice-eco
# The ECO routes again and runs alone like the route stage. Its stamp then holds
# the ECO's own thread count.
slice-eco: private SLICE_CORES = $(SLICE_ECO_CORES)
slice-eco: slice-final
	$(call slice_stage,eco,final,$(SLICE_ECO_INPUTS),$(SLICE_ECO_RUN),6_final.gds,$(SLICE_ECO_RESULTS))

# Abstract views for the top: a LEF and one Liberty view per corner, each
# corner written in a session of its own, because with both corners loaded
# the fast view takes the slow clock-to-output and hides hold at the top.
# SLICE_ABSTRACT_SOURCE picks the database (the placed one serves the top's
# synthesis in CI).
SLICE_ABSTRACT_SOURCE ?= 6_final

# The top's flow and sign-off read the views of the slice after its ECO
# (make slice-abstract SLICE_ABSTRACT_VARIANT=eco); CI writes views of the
# placed slice into the base variant for the top's synthesis.
SLICE_ABSTRACT_VARIANT ?= base
SLICE_ABSTRACT_RESULTS = $(SLICE_WORK)/results/asap7/wcd_slice/$(SLICE_ABSTRACT_VARIANT)

.PHONY: slice-abstract
SLICE_ABSTRACT = $(SLICE_ORFS) FLOW_VARIANT=$(SLICE_ABSTRACT_VARIANT) ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) \
  RUN_LOG_NAME_STEM=abstract run RUN_SCRIPT=$(abspath $(SLICE_DIR))/abstract.tcl
SLICE_VIEW_FILES = $(addprefix $(SLICE_ABSTRACT_RESULTS)/,wcd_slice.lef wcd_slice_slow.lib wcd_slice_fast.lib \
  wcd_slice_typical.lib)
slice-abstract:
	@[ -f $(SLICE_ABSTRACT_RESULTS)/$(SLICE_ABSTRACT_SOURCE).odb ] || { echo "slice abstract: $(SLICE_ABSTRACT_SOURCE).odb is missing"; exit 1; }
	@echo "slice abstract: from $(SLICE_ABSTRACT_VARIANT)/$(SLICE_ABSTRACT_SOURCE)"
	rm -f $(SLICE_VIEW_FILES)
	$(SLICE_ABSTRACT) CORNERS=slow
	$(SLICE_ABSTRACT) CORNERS=fast
	$(SLICE_ABSTRACT) CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
	@ls $(SLICE_VIEW_FILES)
