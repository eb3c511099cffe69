SIGNOFF_OUT := $(BUILD)/signoff/vcr

# own checks on the finished design, each with the run on a spoiled input that must fail
SIGNOFF_OWN_CHECKS := xcheck check-scan check-scan-bad check-clock check-clock-bad \
  check-threshold check-threshold-bad check-outline check-outline-bad check-floorplan check-floorplan-bad

# the clock check reads the extracted parasitics of the finished design
SIGNOFF_OWN_ARGS := CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef

.PHONY: signoff signoff-run signoff-own

# every stage is rebuilt when the content of its inputs changed, so from an empty build/ this
# is the whole flow to GDS. Both parts run even when the first fails.
signoff: final
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	grep -h -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(BUILD)/signoff/run.log | tail -1; \
	cat $(BUILD)/signoff/own.txt; \
	exit $$status

signoff-run: final
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff/run.log; \
	test $${PIPESTATUS[0]} -eq 0 && tail -1 $(BUILD)/signoff/run.log | grep -qx 'SIGNOFF PASS'

signoff-own: final
	@mkdir -p $(BUILD)/signoff
	@: > $(BUILD)/signoff/own.txt; status=0; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(SIGNOFF_OWN_ARGS) > $(BUILD)/signoff/$$check.log 2>&1; then \
	    echo "$$check PASS" >> $(BUILD)/signoff/own.txt; \
	  else \
	    echo "$$check FAIL (build/signoff/$$check.log)" >> $(BUILD)/signoff/own.txt; status=1; \
	  fi; \
	done; \
	cat $(BUILD)/signoff/own.txt; \
	exit $$status
