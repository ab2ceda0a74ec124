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
# the target fails when any of them did.
SIGNOFF_THREADS ?= 8
SIGNOFF_LOGS = build/signoff/logs

.PHONY: signoff signoff-slice-views signoff-flows
signoff-slice-views: slice-eco
	$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_VARIANT=eco

signoff-flows: signoff-slice-views
	$(MAKE) --no-print-directory top-eco

signoff: signoff-flows
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	signoff run signoff/wcd_slice.toml -j $(SIGNOFF_THREADS) --out build/signoff/wcd_slice \
	  2>&1 | tee $(SIGNOFF_LOGS)/wcd_slice.log; \
	tail -n 1 $(SIGNOFF_LOGS)/wcd_slice.log | grep -q '^SIGNOFF PASS' || failed="$$failed wcd_slice"; \
	signoff run signoff/almond_wcd.toml -j $(SIGNOFF_THREADS) --out build/signoff/almond_wcd \
	  2>&1 | tee $(SIGNOFF_LOGS)/almond_wcd.log; \
	tail -n 1 $(SIGNOFF_LOGS)/almond_wcd.log | grep -q '^SIGNOFF PASS' || failed="$$failed almond_wcd"; \
	$(MAKE) --no-print-directory own-checks 2>&1 | tee $(SIGNOFF_LOGS)/own_checks.log; \
	tail -n 1 $(SIGNOFF_LOGS)/own_checks.log | grep -q ', 0 failed$$' || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: both levels SIGNOFF PASS and every own check passed"
