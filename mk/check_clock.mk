CLOCK_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF ?=
CLOCK_WORK = $(abspath $(BUILD))/check_clock

.PHONY: check-clock check-clock-bad

# one corner a session, because OpenSTA mixes the generated clock's source latency between corners.
# $(1) corner, $(2) its library list in the flow, $(3) database, $(4) SPEF or nothing, $(5) log
clock_check = CLOCK_CORNER=$(1) CLOCK_DB=$(3) CLOCK_SPEF='$(4)' \
  CLOCK_LIBS="$$($(ORFS) print-$(2) | sed -n 's/^$(2): *//p')" \
  CLOCK_SDC=$(CURDIR)/constraints/vcr_func.sdc LAYER_PARASITICS_FILE=$(CURDIR)/flow/layer_rc.tcl \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -no_splash -threads 4 -exit check/clock_tree.tcl > $(5) 2>&1; \
  code=$$?; \
  if grep -q '^clock tree at ' $(5); then sed -n '/^clock tree at /,$$p' $(5); else tail -5 $(5); fi; \
  test $$code -eq 0 && tail -1 $(5) | grep -qx 'CLOCK PASS'

# insertion and skew at both corners, both run even when the first fails
check-clock:
	@mkdir -p $(CLOCK_WORK)
	@status=0; \
	{ $(call clock_check,slow,SLOW_LIB_FILES,$(CLOCK_DB),$(CLOCK_SPEF),$(CLOCK_WORK)/slow.log); } || status=1; \
	{ $(call clock_check,fast,FAST_LIB_FILES,$(CLOCK_DB),$(CLOCK_SPEF),$(CLOCK_WORK)/fast.log); } || status=1; \
	exit $$status

# a spoiled copy of the tree must fail, and the check must name the spoiled sinks. Four scoreboard
# flops get six more buffers, and the macro nearest the clk pin is tied to the trunk there. Its parasitics are
# estimated, since no SPEF matches the copy.
check-clock-bad:
	@mkdir -p $(CLOCK_WORK)
	CLOCK_DB=$(CLOCK_DB) SPOILED_DB=$(CLOCK_WORK)/spoiled.odb \
	  CLOCK_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p')" \
	  openroad -no_init -no_splash -threads 4 -exit check/spoil_clock_tree.tcl > $(CLOCK_WORK)/spoil.log 2>&1
	sed -n 's/^delayed //p' $(CLOCK_WORK)/spoil.log | tee $(CLOCK_WORK)/delayed.txt
	sed -n 's/^moved \([^ ]*\) to .*/\1/p' $(CLOCK_WORK)/spoil.log | tee $(CLOCK_WORK)/moved.txt
	@if { $(call clock_check,slow,SLOW_LIB_FILES,$(CLOCK_WORK)/spoiled.odb,,$(CLOCK_WORK)/spoiled.log); }; then \
	  echo "check-clock passed a spoiled tree"; exit 1; fi
	@grep '^FAIL   skew ' $(CLOCK_WORK)/spoiled.log | grep -qFf $(CLOCK_WORK)/delayed.txt \
	  && grep '^FAIL   skew ' $(CLOCK_WORK)/spoiled.log | grep -qFf $(CLOCK_WORK)/moved.txt \
	  || { echo "check-clock did not name the spoiled sinks"; exit 1; }
	@echo "check-clock-bad: the spoiled tree was rejected"
