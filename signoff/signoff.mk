# Sign-off and continuous integration targets

.PHONY: ci check-floorplan

ci:
	scripts/ci.sh

check-floorplan:
	FLOORPLAN_LEVEL=slice FLOORPLAN_ODB=build/slice/results/asap7/wcd_slice/base/3_place.odb \
	  FLOORPLAN_CONFIG=flow/wcd_slice/config.mk openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Both levels from RTL to GDS, then sign-off and the project's own checks.
# Every flow stage reruns only when the content of its inputs changed. Both
# sign-off runs and the own checks run even when one before them fails, and
# the target fails when any of them did. With RELEASE=1 both levels are judged
# against the release bars (signoff run --release). With RECORD=1 each level's
# main figures are written into runs/signoff.csv (signoff run --record), which
# a change of the design's figures by more than the record check's margin needs.
SIGNOFF_LOGS = build/signoff/logs
SIGNOFF_TIMES = $(SIGNOFF_LOGS)/stage_times.tsv
SIGNOFF_RELEASE = $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_RECORD = $(if $(filter 1,$(RECORD)),--record)

# Steps side by side
# A sub-make runs up to four steps at once. The flow stages pin their thread
# counts in flow/*/flow.mk and the sign-off runs pin theirs here, so that the
# steps that can meet never ask for more than the 15 cores:
#   slice stages                     alone, 8 (route and ECO 14)
#   slice views, top up to its tree  8, beside the slice's sign-off (4) and its
#                                    two simulations (1 each)
#   top route, final and ECO         14 (final 8), beside the slice's sign-off
#                                    (4) for the last quarter hour of that run,
#                                    and the slice's own checks (1 each)
#   top sign-off                     12, beside the top's three simulations
#                                    (its DRC windows, one thread each, were
#                                    its last 35 minutes alone at 11)
#   flat timing, top design figures  4 (its four sessions) and 1
SIGNOFF_JOBS ?= 4
SLICE_SIGNOFF_THREADS ?= 4
TOP_SIGNOFF_THREADS ?= 12

# A dry run (make -n) goes down into the sub-makes but writes no log
SIGNOFF_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

# A shell command that runs $(2) and adds a line for stage $(1) to the stage log:
# start and end in UTC, seconds and exit status. It exits as $(2) did.
timed = $(if $(SIGNOFF_DRY_RUN),$(2),start=$$(date +%s); $(2); status=$$?; end=$$(date +%s); \
  printf '%s\t%s\t%s\t%s\t%s\n' $(1) "$$(date -u -d @$$start +%FT%TZ)" "$$(date -u -d @$$end +%FT%TZ)" \
    $$((end - start)) $$status >> $(SIGNOFF_TIMES); (exit $$status))

# Run flow stages of one level in order, each timed
# Each stage's make gets -j1, because ORFS runs the goals of a stage as given
# only without a jobserver. make warns that it resets the jobserver.
define flow_stages
	+@for stage in $(2); do \
	  $(call timed,$(1)-$$stage,$(MAKE) -j1 -S --no-print-directory $(1)-$$stage) || exit 1; \
	done
endef

# Judge a level with the signoff command. The target succeeds whatever the
# verdict, so that the steps after it still run.
signoff_command = signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) --out build/signoff/$(1)
define signoff_level
	@echo "signoff: $(1) started on $(2) threads, log $(SIGNOFF_LOGS)/$(1).log"
	@$(call timed,signoff-$(1),$(call signoff_command,$(1),$(2)) > $(SIGNOFF_LOGS)/$(1).log 2>&1); \
	echo "signoff: $(1): $$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log)"
endef

SIGNOFF_CHECKS = $(addprefix signoff-check-,$(OWN_CHECKS))

.PHONY: signoff signoff-steps signoff-slice-flow signoff-slice-views signoff-top-placed signoff-top-flow \
  signoff-wcd_slice signoff-almond_wcd $(SIGNOFF_CHECKS)

signoff-slice-flow:
	$(call flow_stages,slice,synth floorplan place cts route final eco)

signoff-slice-views: signoff-slice-flow
	+@$(call timed,slice-abstract,$(MAKE) -j1 -S --no-print-directory slice-abstract SLICE_ABSTRACT_VARIANT=eco)

signoff-top-placed: signoff-slice-views
	$(call flow_stages,top,synth floorplan place cts)

# The top's routing starts once the top is placed. The slice's sign-off, started
# with the slice's views, is then in its last quarter hour, so the two share
# the cores briefly rather than the route waiting on the critical path.
signoff-top-flow: signoff-top-placed
	$(call flow_stages,top,route final eco)

# The slice's sign-off reads none of the views, so it starts beside them
signoff-wcd_slice: signoff-slice-flow
	$(call signoff_level,wcd_slice,$(SLICE_SIGNOFF_THREADS))

# The top's sign-off reads the slice's report, which the slice's run rewrites
signoff-almond_wcd: signoff-top-flow signoff-wcd_slice
	$(call signoff_level,almond_wcd,$(TOP_SIGNOFF_THREADS))

# Own checks, each once the files that it reads are written
$(OWN_CHECKS_SLICE:%=signoff-check-%): signoff-slice-flow
$(OWN_CHECKS_TOP:%=signoff-check-%): signoff-top-flow
$(OWN_CHECKS_SLICE_PARASITICS:%=signoff-check-%): signoff-wcd_slice
$(OWN_CHECKS_TOP_PARASITICS:%=signoff-check-%): signoff-top-flow signoff-wcd_slice signoff-almond_wcd

# Run one own check into its log, which ends with the check's verdict. The check's
# make is named through a variable, so that a dry run prints it and writes no log.
SIGNOFF_CHECK_MAKE = $(MAKE) -s --no-print-directory
$(SIGNOFF_CHECKS): signoff-check-%:
	@echo "signoff: $* started, log $(SIGNOFF_LOGS)/$*.log"
	@if $(call timed,$*,$(SIGNOFF_CHECK_MAKE) $* > $(SIGNOFF_LOGS)/$*.log 2>&1); then \
	  echo "$*: PASS" >> $(SIGNOFF_LOGS)/$*.log; \
	else \
	  echo "$*: FAIL" >> $(SIGNOFF_LOGS)/$*.log; \
	  tail -n 6 $(SIGNOFF_LOGS)/$*.log | sed 's/^/    /'; \
	fi; \
	echo "signoff: $$(tail -n 1 $(SIGNOFF_LOGS)/$*.log)"

signoff-steps: signoff-wcd_slice signoff-almond_wcd $(SIGNOFF_CHECKS)

# Clear the last run's logs, run the steps, then read every verdict. A flow stage
# that fails stops the steps that need it, and the other steps go on.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(addprefix $(SIGNOFF_LOGS)/,wcd_slice.log almond_wcd.log own_checks.log $(OWN_CHECKS:=.log))
	@printf 'stage\tstart\tend\tseconds\texit\n' > $(SIGNOFF_TIMES)
	@echo "signoff: up to $(SIGNOFF_JOBS) steps side by side$(if $(SIGNOFF_RELEASE), with the release bars)"
	-$(MAKE) -j$(SIGNOFF_JOBS) -k --no-print-directory signoff-steps

# Collect the own checks' logs, then judge every step. A step without a log did
# not run.
	@passed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  cat $(SIGNOFF_LOGS)/$$check.log 2>/dev/null || echo "$$check: not run"; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$check.log 2>/dev/null | grep -qx "$$check: PASS" && passed=$$((passed + 1)); \
	done > $(SIGNOFF_LOGS)/own_checks.log; \
	echo "own-checks: $$passed passed, $$(( $(words $(OWN_CHECKS)) - passed )) failed" >> $(SIGNOFF_LOGS)/own_checks.log
	@failed=""; missing=""; \
	for step in wcd_slice almond_wcd $(OWN_CHECKS); do \
	  log=$(SIGNOFF_LOGS)/$$step.log; \
	  if [ ! -s $$log ]; then missing="$$missing $$step"; \
	  elif ! tail -n 1 $$log | grep -Eqx "SIGNOFF PASS .*|$$step: PASS"; then failed="$$failed $$step"; fi; \
	done; \
	tail -n 1 $(SIGNOFF_LOGS)/own_checks.log; \
	echo "signoff: stage times in $(SIGNOFF_TIMES)"; \
	[ -z "$$failed" ] || echo "signoff: failed:$$failed"; \
	[ -z "$$missing" ] || echo "signoff: not run:$$missing"; \
	if [ -n "$$failed$$missing" ]; then echo "signoff: not signed off"; exit 1; fi; \
	echo "signoff: both levels SIGNOFF PASS and every own check passed"
