ECO_WORK := $(abspath $(BUILD))/eco
ECO_TECH := $(ECO_WORK)/tech
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(DESIGN)/base
ECO_REPORTS := $(ECO_WORK)/reports/asap7/$(DESIGN)/base
ECO_STAMPS := $(ECO_WORK)/stamps

# the frozen database is the flow's own, built by its target final. A copy elsewhere can stand in
# with ECO_FROZEN_DIR=... ECO_FROZEN_STAGE= (nothing is then built).
ECO_FROZEN_DIR ?= $(abspath $(BUILD))/flow/results/asap7/$(DESIGN)/base
ECO_FROZEN_STAGE ?= final
# the ECO runs alone, ahead of both sign-off runs, and most of its time is the detailed router's
ECO_THREADS := 14

ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

# the late kit's cells and RC in a flow of its own, on the frozen flow's settings. The banned
# cells join the flow's own dont-use list.
ECO_ORFS = BANNED_CELLS=$(ECO_TECH)/banned_cells.txt $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE) $$(cut -d' ' -f1 $(ECO_TECH)/banned_cells.txt)" \
  LAYER_PARASITICS_FILE=$(CURDIR)/eco/layer_rc.tcl RCX_RULES=$(ECO_TECH)/rcx_patterns.rules

ECO_TECH_INPUTS = eco/banned_cells.tcl eco/scale_rcx.tcl
ECO_INPUTS = eco/eco.tcl eco/access_point.tcl eco/layer_rc.tcl flow/setup_guard.tcl flow/layer_rc.tcl \
  flow/route_extract.tcl flow/final_names.tcl flow/config.mk flow/config_late.mk \
  constraints/vcr_func.sdc constraints/vcr_shift.sdc constraints/vcr_capture.sdc
# the slowest buffer that the late kit leaves (it bars BUFx2 and every hold-buffer cell)
ECO_HOLD_BUFFER := BUFx3_ASAP7_75t_R

# Margins, apart from the flow's hold margin for global route. The setup margin covers part of the
# difference between the changed nets' placement estimates and their routes, which has reached
# 15 ps at SS, and the second round repairs the rest on extracted wires.
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN := 10

.PHONY: eco eco-tech check-eco check-eco-bad

eco: $(ECO_RESULTS)/6_final.odb
eco-tech: $(ECO_TECH)/banned_cells.txt $(ECO_TECH)/rcx_patterns.rules

# technology set-up
$(ECO_STAMPS)/tech.sha256: FORCE
	$(call flow_digest,$(ECO_TECH_INPUTS),$(FLOW_DONT_USE))

$(ECO_TECH)/banned_cells.txt: $(ECO_STAMPS)/tech.sha256
	@mkdir -p $(@D)
	LIBERTY_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM FLOW_DONT_USE='$(FLOW_DONT_USE)' BANNED_CELLS=$@ \
	  $(ECO_OPENROAD) eco/banned_cells.tcl > $(ECO_TECH)/banned_cells.log 2>&1 || { tail -5 $(ECO_TECH)/banned_cells.log; exit 1; }
	tail -1 $(ECO_TECH)/banned_cells.log

$(ECO_TECH)/rcx_patterns.rules: $(ECO_STAMPS)/tech.sha256
	@mkdir -p $(@D)
	tclsh eco/scale_rcx.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $@

# the ECO reruns when the frozen database, the late kit's files or a script changes
$(ECO_STAMPS)/eco.sha256: $(ECO_FROZEN_STAGE) $(ECO_TECH)/banned_cells.txt $(ECO_TECH)/rcx_patterns.rules FORCE
	$(call flow_digest,$(ECO_INPUTS) $(ECO_TECH)/banned_cells.txt $(ECO_TECH)/rcx_patterns.rules \
	  $(ECO_FROZEN_DIR)/6_final.odb $(ECO_FROZEN_DIR)/6_final.sdc,$(FLOW_DONT_USE) \
	  ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

# $(1) step, $(2) corner, $(3) mode, $(4) repair, hold or report, $(5) 1 to route what is left
# unrouted, all to route every signal net again, 0 to leave the changed nets on estimates
eco_session = ECO_DB=$(ECO_RESULTS)/5_route.odb.new ECO_SPEF=$(ECO_RESULTS)/5_route.spef \
  SETUP_CRITICAL_PINS=$(ECO_REPORTS)/eco_setup_critical.pins ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
  MODE_SDC=$(CURDIR)/constraints/vcr_$(3).sdc ECO_TASK=$(4) ECO_ROUTE=$(5) ECO_STEP=eco_$(1) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco_$(1) CORNERS=$(2) \
  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN)

# The frozen database on the late rules, one mode and one corner a session. The functional
# session at SS swaps the banned cells and repairs slew, capacitance and setup. Hold is then
# repaired at FF and at SS, functional mode first, all on placement estimates for the changed
# nets, and the last hold session routes. In the first round, which holds the swaps, it routes
# every signal net again, and in the second only what the round changed. Every mode is reported
# at both corners, six sessions side by side, and a miss starts a second round.
$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/eco.sha256
	@mkdir -p $(@D) $(ECO_REPORTS)
	rm -f $(ECO_REPORTS)/eco_*.rpt $(ECO_REPORTS)/eco_setup_critical.pins
	cp $(ECO_FROZEN_DIR)/6_final.odb $@.new
	ROUTED_DB=$@.new ROUTED_SPEF=$(ECO_RESULTS)/5_route.spef \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=eco_extract
	for round in 1 2; do \
	  route=$$(test $$round = 1 && echo all || echo 1); \
	  $(call eco_session,func_repair_$$round,slow,func,repair,0) || exit 1; \
	  $(call eco_session,func_hold_fast_$$round,fast,func,hold,0) || exit 1; \
	  $(call eco_session,capture_hold_fast_$$round,fast,capture,hold,0) || exit 1; \
	  $(call eco_session,func_hold_slow_$$round,slow,func,hold,0) || exit 1; \
	  $(call eco_session,capture_hold_slow_$$round,slow,capture,hold,$$route) || exit 1; \
	  for mode in func capture shift; do \
	    for corner in slow fast; do \
	      $(call eco_session,$${mode}_$${corner}_$$round,$$corner,$$mode,report,0) > /dev/null & \
	    done; \
	  done; \
	  wait; \
	  reports="$(foreach report,func_slow func_fast capture_slow capture_fast shift_slow shift_fast,$(ECO_REPORTS)/eco_$(report)_$$round.rpt)"; \
	  test "$$(cat $$reports | grep -c '^miss [01]$$')" = 6 || { echo "eco: a report session gave no verdict"; exit 1; }; \
	  grep -q '^miss 1' $$reports || break; \
	  test $$round = 1 || { echo "eco: timing still missed after the second round"; exit 1; }; \
	done
	grep -h -E '^eco_|^swap|hold buffers|detailed route|no access point' $(ECO_REPORTS)/eco_*.rpt
	cp $(ECO_FROZEN_DIR)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.new $@

# fill, names, database, netlist, SPEF on the late rules, and GDS, as the frozen flow finishes
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_names.tcl
	$(ECO_ORFS) do-gds

# banned cells left and the share of cells changed beyond the swaps, against the frozen database
ECO_CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
ECO_CHECKED_DB ?= $(ECO_RESULTS)/6_final.odb
eco_check = FROZEN_DB=$(ECO_FROZEN_DIR)/6_final.odb CHECKED_DB=$(1) BANNED_CELLS=$(ECO_TECH)/banned_cells.txt \
  $(ECO_CHECK_OPENROAD) check/eco_changes.tcl

check-eco:
	$(call eco_check,$(ECO_CHECKED_DB))

# the check must reject a database with one banned cell restored and 6.5% of the cells resized,
# and name both faults
check-eco-bad:
	test -f $(ECO_CHECKED_DB)
	@mkdir -p $(ECO_WORK)/spoiled
	CHECKED_DB=$(ECO_CHECKED_DB) SPOILED_DB=$(ECO_WORK)/spoiled/6_final.odb BANNED_CELLS=$(ECO_TECH)/banned_cells.txt \
	  $(ECO_CHECK_OPENROAD) check/spoil_eco.tcl > $(ECO_WORK)/spoiled/spoil.log 2>&1
	grep '^spoil:' $(ECO_WORK)/spoiled/spoil.log
	@if $(call eco_check,$(ECO_WORK)/spoiled/6_final.odb) > $(ECO_WORK)/spoiled/check.log 2>&1; then \
	  cat $(ECO_WORK)/spoiled/check.log; echo "check-eco passed a spoiled database"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(ECO_WORK)/spoiled/check.log
	@grep -q '^FAIL banned:' $(ECO_WORK)/spoiled/check.log && grep -q '^FAIL changed_share:' $(ECO_WORK)/spoiled/check.log \
	  || { echo "check-eco did not name both faults"; exit 1; }
