# Project sign-off checks beside the signoff command

CHECKS_BUILD ?= build/checks
CHECK_SLICE_RESULTS ?= build/slice/results/asap7/wcd_slice/eco
CHECK_TOP_RESULTS ?= build/top/results/asap7/almond_wcd/eco

# Final databases and netlists of both levels
CHECK_SLICE_ODB ?= $(CHECK_SLICE_RESULTS)/6_final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE_RESULTS)/6_final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_SLICE_LIB ?= $(CHECK_SLICE_RESULTS)/wcd_slice_slow.lib

# Parasitics that signoff extracts, one file a corner (SS.spef, FF.spef).
# Empty folders run flat timing without parasitics, and it says so.
CHECK_SLICE_SPEF_DIR ?= build/signoff/wcd_slice/parasitics
CHECK_TOP_SPEF_DIR ?= build/signoff/almond_wcd/parasitics

# A database without a written netlist (a placed trial) gets one here
ifeq ($(CHECK_NETLISTS_FROM_ODB),1)
CHECK_SLICE_NETLIST := $(CHECKS_BUILD)/netlists/wcd_slice.v
CHECK_TOP_NETLIST := $(CHECKS_BUILD)/netlists/almond_wcd.v
endif

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# Own checks by their inputs: the slice's final netlist, then both levels' final
# netlists and databases, and those that also read sign-off's parasitics. The
# parasitics are looked up when a check starts, and a sign-off run empties its
# folder first, so make signoff starts these only after the runs they read.
OWN_CHECKS_SLICE = scan-shift-slice reset-sim-slice
OWN_CHECKS_TOP = scan-shift-top reset-sim-top bist-sim
OWN_CHECKS_SLICE_PARASITICS = design-figures-slice
OWN_CHECKS_TOP_PARASITICS = flat-timing design-figures-top
OWN_CHECKS = $(OWN_CHECKS_SLICE) $(OWN_CHECKS_TOP) $(OWN_CHECKS_SLICE_PARASITICS) $(OWN_CHECKS_TOP_PARASITICS)

.PHONY: own-checks own-netlists slice-netlist top-netlist $(OWN_CHECKS)

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -s -f $(CHECKS_MAKEFILE) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own-checks: $$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Write a netlist from a database, and again only when the database changes.
# Checks started together share these files, so each is written to a file of its own
# and then moved into place, and none of them reads half a netlist.
define write_netlist
	@mkdir -p $(CHECKS_BUILD)/netlists
	@source="$$(stat -c '%n %s %Y' $(1) 2>/dev/null)"; \
	if [ -z "$$source" ]; then echo "$(1) is missing"; exit 1; fi; \
	if [ -f $(2) ] && [ "$$(cat $(2).source 2>/dev/null)" = "$$source" ]; then \
	  echo "$(2) is up to date with $(1)"; exit 0; fi; \
	echo "writing $(2) from $(1)"; \
	echo "read_db $(1); write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(2).$$$$.v" \
	  | openroad -exit -no_init -no_splash -threads 1 > $(2).$$$$.log 2>&1 || { tail -5 $(2).$$$$.log; exit 1; }; \
	mv $(2).$$$$.log $(2).log; mv $(2).$$$$.v $(2); echo "$$source" > $(2).source
endef

slice-netlist:
	$(call write_netlist,$(CHECK_SLICE_ODB),$(CHECKS_BUILD)/netlists/wcd_slice.v)

top-netlist:
	$(call write_netlist,$(CHECK_TOP_ODB),$(CHECKS_BUILD)/netlists/almond_wcd.v)

own-netlists: slice-netlist top-netlist

SLICE_NETLIST_STEP = $(if $(filter 1,$(CHECK_NETLISTS_FROM_ODB)),slice-netlist)
TOP_NETLIST_STEPS = $(if $(filter 1,$(CHECK_NETLISTS_FROM_ODB)),slice-netlist top-netlist)

# Scan shift through every chain
scan-shift-slice: $(SLICE_NETLIST_STEP)
	scripts/scan_shift_sim --top wcd_slice --chains 4 --build $(CHECKS_BUILD)/scan_slice $(CHECK_SLICE_NETLIST)

# The top's shift of every chain took 1,044 s on one machine and ran past 1,500 s on a
# slower one, so the top's simulations get a time-out of 4,000 s.
TOP_SIM_TIMEOUT = 4000

scan-shift-top: $(TOP_NETLIST_STEPS)
	scripts/scan_shift_sim --top almond_wcd --chains 36 --timeout $(TOP_SIM_TIMEOUT) --build $(CHECKS_BUILD)/scan_top \
	  $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)

# Four-state reset
reset-sim-slice: $(SLICE_NETLIST_STEP)
	scripts/reset_sim --top wcd_slice --build $(CHECKS_BUILD)/reset_slice $(CHECK_SLICE_NETLIST)

reset-sim-top: $(TOP_NETLIST_STEPS)
	scripts/reset_sim --top almond_wcd --timeout $(TOP_SIM_TIMEOUT) --build $(CHECKS_BUILD)/reset_top $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)

# Memory BIST from the register port, clean and with a planted fault
bist-sim: $(TOP_NETLIST_STEPS)
	scripts/bist_sim --top-netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
	  --timeout $(TOP_SIM_TIMEOUT) --build $(CHECKS_BUILD)/bist

# Flat timing of both levels in every mode and corner
flat-timing: $(TOP_NETLIST_STEPS)
	FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(if $(wildcard $(CHECK_TOP_SPEF_DIR)/*.spef),$(CHECK_TOP_SPEF_DIR)) \
	FLAT_SLICE_SPEF=$(if $(wildcard $(CHECK_SLICE_SPEF_DIR)/*.spef),$(CHECK_SLICE_SPEF_DIR)) \
	FLAT_BUILD=$(CHECKS_BUILD)/flat \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Vt mix, utilization, channels, port register skew and latency
design-figures-slice:
	FIGURES_LEVEL=slice FIGURES_ODB=$(CHECK_SLICE_ODB) \
	FIGURES_SPEF=$(wildcard $(CHECK_SLICE_SPEF_DIR)/SS.spef) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/design_figures.tcl

design-figures-top:
	FIGURES_LEVEL=top FIGURES_ODB=$(CHECK_TOP_ODB) FIGURES_SLICE_LIB=$(CHECK_SLICE_LIB) \
	FIGURES_SPEF=$(wildcard $(CHECK_TOP_SPEF_DIR)/SS.spef) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/design_figures.tcl

# The same simulations on the RTL, for work before a netlist exists
CHECK_RTL = rtl/wcd_pkg.sv $(filter-out rtl/wcd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: reset-sim-rtl bist-sim-rtl

reset-sim-rtl:
	scripts/reset_sim --rtl --top wcd_slice --build $(CHECKS_BUILD)/reset_rtl_slice $(CHECK_RTL)
	scripts/reset_sim --rtl --top almond_wcd --build $(CHECKS_BUILD)/reset_rtl_top $(CHECK_RTL)

bist-sim-rtl:
	scripts/bist_sim --rtl $(CHECK_RTL) --build $(CHECKS_BUILD)/bist_rtl
