# Almond-WCD top flow targets

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
FLOW_HOME ?= /opt/orfs/flow

TOP_WORK ?= $(TOP_ROOT)/build/top
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_THREADS ?= 8
TOP_RTL ?= $(TOP_ROOT)/rtl/wcd_pkg.sv \
  $(filter-out %/wcd_pkg.sv %/wcd_slice.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv)))
SLICE_VIEWS ?= $(TOP_ROOT)/build/slice/results/asap7/wcd_slice/eco

# DFFHQx4 has no scan twin, so it joins the platform's list here, where the
# platform cannot overwrite it
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/almond_wcd/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) \
  TOP_RTL="$(TOP_RTL)" \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_RESULTS = $(TOP_WORK)/results/asap7/almond_wcd/base

TOP_CONFIG = $(TOP_FLOW_DIR)/config.mk
TOP_SLICE_VIEWS = $(SLICE_VIEWS)/wcd_slice.lef $(SLICE_VIEWS)/wcd_slice_slow.lib $(SLICE_VIEWS)/wcd_slice_fast.lib
TOP_FLOORPLAN_HOOKS = $(addprefix $(TOP_FLOW_DIR)/,outline.tcl footprint.tcl macro_place.tcl pdn.tcl pdn_trim.tcl) \
  $(TOP_ROOT)/flow/common/scan_swap.tcl
# clock_tools.tcl sources the port register search and the driver search
TOP_CLOCK_TOOLS = $(TOP_FLOW_DIR)/clock_tools.tcl $(TOP_ROOT)/flow/common/port_registers.tcl \
  $(TOP_ROOT)/flow/common/net_tools.tcl

# Run the ORFS steps in $(3) only when the content of the files in $(2), or
# the command, differs from the last successful run of stage $(1), or when its
# result $(4) is gone
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@for input in $(2); do [ -f $$input ] || { echo "top $(1): $$input is missing"; exit 1; }; done
	@digest=$$( { echo '$(TOP_ORFS) $(3)'; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(TOP_RESULTS)/$(4) ] && [ "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" = "$$digest" ]; then \
	  echo "top $(1): inputs unchanged"; \
	else \
	  echo "top $(1): running $(3)"; \
	  rm -f $(TOP_STAMPS)/$(1); \
	  $(TOP_ORFS) $(3) && echo $$digest > $(TOP_STAMPS)/$(1); \
	fi

endef

.PHONY: top-synth top-floorplan top-place top-groute top-cts top-route top-final

# The top's synthesis sees the slice through its port list alone; the parameter
# block of the slice header is dropped, since the top never overrides it
top-synth:
	@mkdir -p $(TOP_WORK)
	@echo 'module wcd_slice (' > $(TOP_WORK)/wcd_slice_ports.sv
	@sed -n '/^module wcd_slice/,/^);/p' $(TOP_ROOT)/rtl/wcd_slice.sv | sed '1,/(\s*$$/d' >> $(TOP_WORK)/wcd_slice_ports.sv
	@echo endmodule >> $(TOP_WORK)/wcd_slice_ports.sv
	$(call top_stage,synth,$(TOP_RTL) $(TOP_ROOT)/rtl/wcd_slice.sv $(TOP_ROOT)/constraints/almond_wcd.sdc $(TOP_CONFIG) $(TOP_SLICE_VIEWS),do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_STAMPS)/synth $(TOP_FLOORPLAN_HOOKS),do-floorplan,2_floorplan.odb)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_STAMPS)/floorplan $(addprefix $(TOP_FLOW_DIR)/,port_place.tcl scan_stitch.tcl) $(TOP_ROOT)/flow/common/net_tools.tcl,do-place,3_place.odb)

top-groute: top-place
	$(call top_stage,groute,$(TOP_STAMPS)/place $(TOP_FLOW_DIR)/groute_trial.tcl,run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/groute_trial.tcl,3_groute.odb)

top-cts: top-place
	$(call top_stage,cts,$(TOP_STAMPS)/place $(addprefix $(TOP_FLOW_DIR)/,pre_cts.tcl post_cts.tcl) $(TOP_CLOCK_TOOLS),do-cts,4_cts.odb)

# Routing and the ECO are mostly detailed routing and run alone in make signoff,
# so they get 14 of the 15 cores. The stages before them keep TOP_THREADS, since
# they run beside the slice's sign-off.
TOP_ROUTE_THREADS ?= 14
top-route: private TOP_THREADS = $(TOP_ROUTE_THREADS)
# The global-route hook is given here, not in config.mk, so that it is an input
# of this stage alone
top-route: top-cts
	$(call top_stage,route,$(TOP_STAMPS)/cts $(TOP_FLOW_DIR)/pre_groute.tcl $(TOP_ROOT)/flow/common/ndr_rules.tcl,PRE_GLOBAL_ROUTE_TCL=$(abspath $(TOP_FLOW_DIR))/pre_groute.tcl do-route,5_route.odb)

# The stream merge takes the slice's GDS after its ECO, whose macros are empty.
# final_write.tcl takes the place of ORFS's final report step (do-6_report): it
# writes the same database, DEF, netlist and SPEF, without the step's IR
# analysis and metrics report, which nothing reads.
SLICE_FINAL_GDS ?= $(TOP_ROOT)/build/slice/results/asap7/wcd_slice/eco/6_final.gds
TOP_FINAL_WRITE = RUN_LOG_NAME_STEM=6_final_write run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/final_write.tcl
TOP_FINAL_RUN = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
  && $(TOP_ORFS) $(TOP_FINAL_WRITE) \
  && $(TOP_ORFS) ADDITIONAL_GDS=$(SLICE_FINAL_GDS) GDS_ALLOW_EMPTY=fake.* do-gds
top-final: top-route
	$(call top_stage,final,$(TOP_STAMPS)/route $(TOP_FLOW_DIR)/layer_rc.tcl $(TOP_FLOW_DIR)/final_write.tcl $(SLICE_FINAL_GDS),$(TOP_FINAL_RUN),6_final.gds)

# Scripted ECO on the routed top, written as the variant eco: eco.tcl edits
# 6_final.odb and writes 6_1_fill.odb, eco_skew.tcl writes it back,
# final_write.tcl writes the final database, DEF, netlist and SPEF as in the
# final stage, and ORFS's GDS step follows
TOP_ECO_VARIANT = eco
TOP_ECO_RUN = FLOW_VARIANT=$(TOP_ECO_VARIANT) TOP_ECO_SOURCE=$(TOP_RESULTS) RUN_LOG_NAME_STEM=6_eco \
  run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/eco.tcl \
  && $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) RUN_LOG_NAME_STEM=6_eco_skew \
  run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/eco_skew.tcl \
  && $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) $(TOP_FINAL_WRITE) \
  && $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) ADDITIONAL_GDS=$(SLICE_FINAL_GDS) GDS_ALLOW_EMPTY=fake.* do-gds

.PHONY: top-eco
TOP_ECO_THREADS ?= 14
top-eco: private TOP_THREADS = $(TOP_ECO_THREADS)
top-eco: top-final
	$(call top_stage,eco,$(TOP_STAMPS)/final $(SLICE_VIEWS)/wcd_slice_typical.lib $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/eco_skew.tcl $(TOP_FLOW_DIR)/final_write.tcl $(TOP_ROOT)/flow/common/eco_tools.tcl $(TOP_ROOT)/flow/common/ndr_rules.tcl $(TOP_ROOT)/flow/common/eco_extract.tcl $(TOP_CLOCK_TOOLS) $(TOP_ROOT)/constraints/almond_wcd.sdc,$(TOP_ECO_RUN),../$(TOP_ECO_VARIANT)/6_final.gds)

# Area probes on a saved stage of the top, outside the build and CI
# AREA_PROBE_SOURCE names the results folder that holds the stage (the top's
# own by default), and the probe runs on copies of it in a folder of its own,
# build/area_probe/AREA_PROBE_NAME; see area_probe.tcl for AREA_PROBE and
# AREA_PROBE_SLEW_MARGIN.
AREA_PROBE ?= repair
AREA_PROBE_SLEW_MARGIN ?= 20
AREA_PROBE_COLLAPSE ?= 1
AREA_PROBE_TOP_RESULTS := $(TOP_RESULTS)
AREA_PROBE_SOURCE ?= $(AREA_PROBE_TOP_RESULTS)
AREA_PROBE_NAME ?= $(AREA_PROBE)$(if $(filter repair,$(AREA_PROBE)),_$(AREA_PROBE_SLEW_MARGIN))$(if $(filter collapse,$(AREA_PROBE)),_$(AREA_PROBE_COLLAPSE))
AREA_PROBE_WORK = $(TOP_ROOT)/build/area_probe/$(notdir $(AREA_PROBE_NAME))
AREA_PROBE_FILES = $(if $(filter repair,$(AREA_PROBE)),3_3_place_gp.odb 2_floorplan.sdc,4_cts.odb 4_cts.sdc)
.PHONY: top-area-probe
top-area-probe: private TOP_WORK = $(AREA_PROBE_WORK)
top-area-probe: private TOP_THREADS = 4
top-area-probe:
	rm -rf $(AREA_PROBE_WORK)
	mkdir -p $(AREA_PROBE_WORK)/results/asap7/almond_wcd/base
	cd $(AREA_PROBE_SOURCE) && cp $(AREA_PROBE_FILES) $(AREA_PROBE_WORK)/results/asap7/almond_wcd/base/
	$(TOP_ORFS) AREA_PROBE=$(AREA_PROBE) AREA_PROBE_SLEW_MARGIN=$(AREA_PROBE_SLEW_MARGIN) AREA_PROBE_COLLAPSE=$(AREA_PROBE_COLLAPSE) \
	  RUN_LOG_NAME_STEM=area_probe run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/area_probe.tcl
