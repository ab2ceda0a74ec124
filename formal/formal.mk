# Formal proofs with SymbiYosys

FORMAL_BUILD ?= build/formal
FORMAL_MUTANTS = $(FORMAL_BUILD)/mutants
FORMAL_SOURCES := formal/formal_clock.v rtl/wcd_pkg.sv rtl/wcd_clock_gate.sv tb/asap7_cells.sv

.PHONY: formal formal-mutants formal-link_entered formal-resync_pending formal-request_beats \
  formal-update_fifo_reset formal-request_beats-mutant formal-update_fifo_reset-mutant

formal: formal-link_entered formal-resync_pending formal-request_beats formal-update_fifo_reset
	@echo "formal: all proofs passed"

formal-mutants: formal-request_beats-mutant formal-update_fifo_reset-mutant
	@echo "formal: both properties failed on their mutants, as they must"

# One job or task. Its log goes to FORMAL_BUILD/NAME.log and its verdict to the terminal.
# sby returns 0 only when the result is the one that the job expects, so an undecided
# proof fails.
define formal_run
	@mkdir -p $(FORMAL_BUILD)
	@log=$(FORMAL_BUILD)/$(1).log; start=$$(date +%s); \
	FORMAL_MUTANTS=$(abspath $(FORMAL_MUTANTS)) sby -f -d $(FORMAL_BUILD)/$(1) formal/$(2).sby $(3) > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$result" = PASS ]; then \
	  printf '%-26s PASS %5d s\n' $(1) $$seconds; \
	elif [ $$status -eq 0 ]; then \
	  printf '%-26s %s as expected %5d s  %s\n' $(1) "$$result" $$seconds "$$(grep -m1 -o 'failed assertion.*' $$log)"; \
	else \
	  printf '%-26s %s %5d s  see %s\n' $(1) "$${result:-ERROR}" $$seconds $$log; \
	  grep -o 'failed assertion.*' $$log | head -3; exit 1; \
	fi
endef

formal-link_entered: formal/link_entered.sby formal/link_entered.sv $(FORMAL_SOURCES)
	$(call formal_run,link_entered,link_entered,)

formal-resync_pending: formal/resync_pending.sby formal/resync_pending.sv $(FORMAL_SOURCES) \
  $(FORMAL_MUTANTS)/wcd_resync_mutant.sv
	$(call formal_run,resync_pending,resync_pending,)

formal-request_beats: formal/request_beats.sby formal/request_beats.sv $(FORMAL_SOURCES)
	$(call formal_run,request_beats,request_beats,design)

formal-update_fifo_reset: formal/update_fifo_reset.sby formal/update_fifo_reset.sv $(FORMAL_SOURCES)
	$(call formal_run,update_fifo_reset,update_fifo_reset,design)

formal-request_beats-mutant: formal/request_beats.sby formal/request_beats.sv $(FORMAL_SOURCES) \
  $(FORMAL_MUTANTS)/wcd_request.sv
	$(call formal_run,request_beats_mutant,request_beats,mutant)

formal-update_fifo_reset-mutant: formal/update_fifo_reset.sby formal/update_fifo_reset.sv $(FORMAL_SOURCES) \
  $(FORMAL_MUTANTS)/wcd_update_fifo.sv
	$(call formal_run,update_fifo_reset_mutant,update_fifo_reset,mutant)

# Copy sign-off's three surviving mutants of the top out of the RTL. The sed patterns
# must each match exactly once, so a change of the RTL that moves them stops the build.
$(FORMAL_MUTANTS)/wcd_resync_mutant.sv: rtl/wcd_resync.sv
	@mkdir -p $(@D)
	@echo "formal: deriving $@ (mutant 1, 'phase == DONE' inverted)"
	sed -e 's/(phase == IDLE || phase == DONE) \&\& waiting/(phase == IDLE || !(phase == DONE)) \&\& waiting/' \
	  -e 's/^module wcd_resync$$/module wcd_resync_mutant/' $< > $@.partial
	test $$(diff $< $@.partial | grep -c '^>') -eq 2
	mv $@.partial $@

$(FORMAL_MUTANTS)/wcd_request.sv: rtl/wcd_request.sv
	@mkdir -p $(@D)
	@echo "formal: deriving $@ (mutant 97, REWIND goes to LOG_WAIT)"
	sed -e '/^        REWIND: begin$$/,/^        end$$/ s/state <= BEATS;/state <= LOG_WAIT;/' $< > $@.partial
	test $$(diff $< $@.partial | grep -c '^>') -eq 1
	mv $@.partial $@

$(FORMAL_MUTANTS)/wcd_update_fifo.sv: rtl/wcd_update_fifo.sv
	@mkdir -p $(@D)
	@echo "formal: deriving $@ (mutant 12, slot 3 shut during reset)"
	sed -e "s/POINTER_W'(slot)) || !rst_n;/POINTER_W'(slot)) || (!rst_n \&\& slot != 3);/" $< > $@.partial
	test $$(diff $< $@.partial | grep -c '^>') -eq 1
	mv $@.partial $@
