SIGNOFF_OUT := $(BUILD)/signoff/vcr
SIGNOFF_ECO_CONFIG := signoff/vcr_eco.toml
SIGNOFF_ECO_OUT := $(BUILD)/signoff/vcr_eco

# own checks on the finished design, each with the run on a spoiled input that must fail
SIGNOFF_OWN_CHECKS := xcheck check-scan check-scan-bad check-clock check-clock-bad \
  check-threshold check-threshold-bad check-outline check-outline-bad check-floorplan check-floorplan-bad

# the clock check reads the extracted parasitics of the finished design
SIGNOFF_OWN_ARGS := CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef

# the ECO's database gets the checks that its changes can break, in folders of its own
SIGNOFF_ECO_OWN_CHECKS := check-eco check-eco-bad check-scan check-clock check-threshold
SIGNOFF_ECO_OWN_ARGS := CHECK_SCAN_DIR=$(BUILD)/check_scan_eco SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
  CLOCK_WORK=$(abspath $(BUILD))/check_clock_eco CLOCK_DB=$(ECO_RESULTS)/6_final.odb \
  CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef THRESHOLD_DB=$(ECO_RESULTS)/6_final.odb

# the stage that the sign-off runs wait for. make signoff builds it once, then the ECO alone on
# every core, and then both sign-off runs side by side, so that only one make works on a stage.
SIGNOFF_FINAL ?= final
SIGNOFF_JOBS := 7

.PHONY: signoff signoff-vcr signoff-eco signoff-run signoff-own signoff-eco-run signoff-eco-own

# every stage is rebuilt when the content of its inputs changed, so from an empty build/ this
# is the whole flow to GDS and the ECO. Every part runs even when another fails.
signoff: final
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(MAKE) --no-print-directory ECO_FROZEN_STAGE= eco > $(BUILD)/signoff/eco.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory -j 2 -k SIGNOFF_FINAL= ECO_FROZEN_STAGE= signoff-vcr signoff-eco || status=1; \
	for log in run eco_run; do \
	  grep -h -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(BUILD)/signoff/$$log.log | tail -1 || echo "$$log: no verdict"; \
	done; \
	cat $(BUILD)/signoff/own.txt $(BUILD)/signoff/eco_own.txt; \
	exit $$status

signoff-vcr:
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

signoff-eco:
	@mkdir -p $(BUILD)/signoff
	@: > $(BUILD)/signoff/eco_run.log; \
	echo "check-eco FAIL (the ECO did not finish, build/signoff/eco.log)" > $(BUILD)/signoff/eco_own.txt
	$(MAKE) --no-print-directory eco >> $(BUILD)/signoff/eco.log 2>&1
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco-run || status=1; \
	$(MAKE) --no-print-directory signoff-eco-own || status=1; \
	exit $$status

signoff-run: $(SIGNOFF_FINAL)
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff/run.log; \
	test $${PIPESTATUS[0]} -eq 0 && tail -1 $(BUILD)/signoff/run.log | grep -q '^SIGNOFF PASS '

signoff-eco-run: eco
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_ECO_OUT) 2>&1 | tee $(BUILD)/signoff/eco_run.log; \
	test $${PIPESTATUS[0]} -eq 0 && tail -1 $(BUILD)/signoff/eco_run.log | grep -q '^SIGNOFF PASS '

# $(1) checks, $(2) their arguments, $(3) result file
define own_checks
	@mkdir -p $(BUILD)/signoff
	@: > $(BUILD)/signoff/$(3).txt; status=0; \
	for check in $(1); do \
	  if $(MAKE) --no-print-directory $$check $(2) > $(BUILD)/signoff/$(3)_$$check.log 2>&1; then \
	    echo "$$check PASS" >> $(BUILD)/signoff/$(3).txt; \
	  else \
	    echo "$$check FAIL (build/signoff/$(3)_$$check.log)" >> $(BUILD)/signoff/$(3).txt; status=1; \
	  fi; \
	done; \
	cat $(BUILD)/signoff/$(3).txt; \
	exit $$status
endef

signoff-own: $(SIGNOFF_FINAL)
	$(call own_checks,$(SIGNOFF_OWN_CHECKS),$(SIGNOFF_OWN_ARGS),own)

signoff-eco-own: eco
	$(call own_checks,$(SIGNOFF_ECO_OWN_CHECKS),$(SIGNOFF_ECO_OWN_ARGS),eco_own)
