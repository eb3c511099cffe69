ECO_WORK := $(abspath $(BUILD))/eco
ECO_TECH := $(ECO_WORK)/tech
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(DESIGN)/base
ECO_REPORTS := $(ECO_WORK)/reports/asap7/$(DESIGN)/base
ECO_STAMPS := $(ECO_WORK)/stamps

# the frozen database is the flow's own, built by its target final. A copy elsewhere can stand in
# with ECO_FROZEN_DIR=... ECO_FROZEN_STAGE= (nothing is then built).
ECO_FROZEN_DIR ?= $(abspath $(BUILD))/flow/results/asap7/$(DESIGN)/base
ECO_FROZEN_STAGE ?= final
# eight threads: beside the frozen design's sign-off run (eight jobs) only during the ECO's first
# reports and swap session, alone for the rest of it
ECO_THREADS ?= 8

ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

# the late kit's cells and RC in a flow of its own, on the frozen flow's settings. The banned
# cells join the flow's own dont-use list.
ECO_ORFS = BANNED_CELLS=$(ECO_TECH)/banned_cells.txt $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE) $$(cut -d' ' -f1 $(ECO_TECH)/banned_cells.txt)" \
  LAYER_PARASITICS_FILE=$(CURDIR)/eco/layer_rc.tcl RCX_RULES=$(ECO_TECH)/rcx_patterns.rules

ECO_TECH_INPUTS = eco/banned_cells.tcl eco/scale_rcx.tcl
ECO_INPUTS = eco/repair.tcl flow/setup_guard.tcl eco/access_point.tcl eco/layer_rc.tcl flow/layer_rc.tcl flow/route_extract.tcl flow/final_names.tcl \
  constraints/vcr_func.sdc constraints/vcr_shift.sdc constraints/vcr_capture.sdc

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
	  $(ECO_FROZEN_DIR)/6_final.odb $(ECO_FROZEN_DIR)/6_final.sdc,$(FLOW_DONT_USE))

# $(1) step, $(2) corner, $(3) mode, $(4) design, setup, hold or report, $(5) 1 to swap the banned cells first
eco_session = ECO_DB=$(ECO_RESULTS)/5_repair.odb ECO_SPEF=$(ECO_RESULTS)/5_repair.spef \
  SETUP_CRITICAL_PINS=$(ECO_REPORTS)/eco_setup_critical.pins \
  MODE_SDC=$(CURDIR)/constraints/vcr_$(3).sdc ECO_REPAIR=$(4) ECO_SWAP=$(5) ECO_STEP=eco_$(1) ECO_SETUP_MARGIN=3 ECO_FULL_ROUTE_NETS=5000 \
  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_$(1) CORNERS=$(2)

# the frozen database on the late rules, one mode and one corner a session: first measured in
# every mode, then rounds of setup, slew and capacitance at SS, slew and capacitance at FF, and
# hold of capture and functional mode at FF and then at SS (capture times the shift paths too),
# each routed incrementally and extracted for the next. The first session swaps the banned cells
# ahead of its repair, on the wires that they had, which saves a routing pass. A second round
# runs while the first changed anything, and every mode is measured at the end. The capture
# sessions take out their own hold buffers in front of the functional setup session's near-critical
# pins (flow/setup_guard.tcl).
$(ECO_RESULTS)/5_repair.odb: $(ECO_STAMPS)/eco.sha256
	@mkdir -p $(@D) $(ECO_REPORTS)
	rm -f $(ECO_REPORTS)/eco_*.rpt $(ECO_REPORTS)/eco_setup_critical.pins
	cp $(ECO_FROZEN_DIR)/6_final.odb $@.new
	ROUTED_DB=$@.new ROUTED_SPEF=$(ECO_RESULTS)/5_repair.spef \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=eco_extract
	mv $@.new $@
	for mode in func capture shift; do \
	  $(call eco_session,frozen_$${mode}_slow,slow,$$mode,report,0) || exit 1; \
	  $(call eco_session,frozen_$${mode}_fast,fast,$$mode,report,0) || exit 1; \
	done
	for round in 1 2; do \
	  $(call eco_session,func_setup_$$round,slow,func,setup,$$((round == 1))) || exit 1; \
	  $(call eco_session,func_design_$$round,fast,func,design,0) || exit 1; \
	  $(call eco_session,capture_hold_$$round,fast,capture,hold,0) || exit 1; \
	  $(call eco_session,func_hold_$$round,fast,func,hold,0) || exit 1; \
	  $(call eco_session,capture_hold_slow_$$round,slow,capture,hold,0) || exit 1; \
	  $(call eco_session,func_hold_slow_$$round,slow,func,hold,0) || exit 1; \
	  grep -qs 'changed 1' $(ECO_REPORTS)/eco_*_$$round.rpt || break; \
	done
	for mode in func capture shift; do \
	  $(call eco_session,$${mode}_slow,slow,$$mode,report,0) || exit 1; \
	  $(call eco_session,$${mode}_fast,fast,$$mode,report,0) || exit 1; \
	done
	grep -h -E '^eco_|^swap|round|routed again' $(ECO_REPORTS)/eco_*.rpt

# the closing sessions (eco/close.tcl) on a copy of the repair sessions' database: hold buffers
# taken out of the paths that miss setup at SS, then hold repaired in front of the endpoints that
# need it, functional mode first, at FF and then at SS, and every mode measured at the end. They
# run again when the repaired database or a script changes.
ECO_CLOSE_INPUTS = eco/close.tcl eco/repair.tcl flow/setup_guard.tcl eco/access_point.tcl eco/layer_rc.tcl flow/layer_rc.tcl \
  constraints/vcr_func.sdc constraints/vcr_shift.sdc constraints/vcr_capture.sdc
# the slowest buffer that the late kit leaves (it bars BUFx2 and every hold-buffer cell)
ECO_HOLD_BUFFER ?= BUFx3_ASAP7_75t_R

$(ECO_STAMPS)/close.sha256: $(ECO_RESULTS)/5_repair.odb FORCE
	$(call flow_digest,$(ECO_CLOSE_INPUTS) $(ECO_RESULTS)/5_repair.odb $(ECO_RESULTS)/5_repair.spef,ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER))

# $(1) step, $(2) corner, $(3) mode, $(4) setup, hold or report
eco_close = ECO_DB=$(ECO_RESULTS)/5_route.odb.new ECO_SPEF=$(ECO_RESULTS)/5_route.spef \
  SETUP_CRITICAL_PINS=$(ECO_REPORTS)/eco_close_setup_critical.pins ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
  MODE_SDC=$(CURDIR)/constraints/vcr_$(3).sdc ECO_CLOSE=$(4) ECO_STEP=eco_close_$(1) ECO_SETUP_MARGIN=3 \
  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/close.tcl RUN_LOG_NAME_STEM=eco_close_$(1) CORNERS=$(2)

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/close.sha256
	rm -f $(ECO_REPORTS)/eco_close_*.rpt $(ECO_REPORTS)/eco_close_setup_critical.pins
	cp $(ECO_RESULTS)/5_repair.odb $@.new
	cp $(ECO_RESULTS)/5_repair.spef $(ECO_RESULTS)/5_route.spef
	$(call eco_close,setup,slow,func,setup)
	$(call eco_close,func_hold_fast,fast,func,hold)
	$(call eco_close,capture_hold_fast,fast,capture,hold)
	$(call eco_close,func_hold_slow,slow,func,hold)
	$(call eco_close,capture_hold_slow,slow,capture,hold)
	for mode in func capture shift; do \
	  $(call eco_close,$${mode}_slow,slow,$$mode,report) || exit 1; \
	  $(call eco_close,$${mode}_fast,fast,$$mode,report) || exit 1; \
	done
	cp $(ECO_FROZEN_DIR)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.new $@
	grep -h -E '^eco_close|hold buffer|hold endpoint|routed again' $(ECO_REPORTS)/eco_close_*.rpt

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
