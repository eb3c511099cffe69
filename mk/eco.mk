ECO_WORK := $(abspath $(BUILD))/eco
ECO_TECH := $(ECO_WORK)/tech
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(DESIGN)/base
ECO_STAMPS := $(ECO_WORK)/stamps

# the frozen database is the flow's own, built by its target final. A copy elsewhere can stand in
# with ECO_FROZEN_DIR=... ECO_FROZEN_STAGE= (nothing is then built).
ECO_FROZEN_DIR ?= $(abspath $(BUILD))/flow/results/asap7/$(DESIGN)/base
ECO_FROZEN_STAGE ?= final
ECO_THREADS ?= 8

ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

# the late kit's cells and RC in a flow of its own, on the frozen flow's settings
ECO_ORFS = BANNED_CELLS=$(ECO_TECH)/banned_cells.txt $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' LAYER_PARASITICS_FILE=$(CURDIR)/eco/layer_rc.tcl RCX_RULES=$(ECO_TECH)/rcx_patterns.rules

ECO_TECH_INPUTS = eco/banned_cells.tcl eco/scale_rcx.tcl
ECO_INPUTS = eco/extract.tcl eco/repair.tcl eco/route.tcl eco/layer_rc.tcl flow/layer_rc.tcl flow/global_route.tcl \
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

# $(1) step, $(2) mode, $(3) input database, $(4) repair, $(5) swaps
eco_repair = ECO_STEP=$(1) MODE_SDC=$(CURDIR)/constraints/vcr_$(2).sdc ECO_DB_IN=$(3) \
  ECO_DB_OUT=$(ECO_RESULTS)/eco_$(1).odb ECO_SPEF=$(ECO_RESULTS)/eco_frozen.spef ECO_REPAIR=$(4) ECO_SWAP=$(5) \
  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_$(1)

# the frozen wires extracted under the late rules, which every repair session reads, the frozen
# database measured in the test modes, then the swaps and the functional repair, hold in both test
# modes, the functional mode once more after them, one session each, and the route
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/eco.sha256
	@mkdir -p $(@D)
	ECO_DB_IN=$(ECO_FROZEN_DIR)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/eco_frozen.spef \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl RUN_LOG_NAME_STEM=eco_extract
	$(call eco_repair,frozen_shift,shift,$(ECO_FROZEN_DIR)/6_final.odb,none,0)
	$(call eco_repair,frozen_capture,capture,$(ECO_FROZEN_DIR)/6_final.odb,none,0)
	$(call eco_repair,func_swap,func,$(ECO_FROZEN_DIR)/6_final.odb,setup_hold,1)
	$(call eco_repair,shift_hold,shift,$(ECO_RESULTS)/eco_func_swap.odb,hold,0)
	$(call eco_repair,capture_hold,capture,$(ECO_RESULTS)/eco_shift_hold.odb,hold,0)
	$(call eco_repair,func_repair,func,$(ECO_RESULTS)/eco_capture_hold.odb,setup_hold,0)
	ECO_DB_IN=$(ECO_RESULTS)/eco_func_repair.odb ECO_DB_OUT=$@ ECO_FROZEN_DB=$(ECO_FROZEN_DIR)/6_final.odb \
	  MODE_SDC=$(CURDIR)/constraints/vcr_func.sdc \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=eco_route
	cp $(ECO_FROZEN_DIR)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

# database, netlist, SPEF on the late rules, and GDS
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	cd $(ECO_WORK)/reports/asap7/$(DESIGN)/base && \
	  cat eco_frozen_shift.rpt eco_frozen_capture.rpt eco_func_swap.rpt \
	    eco_shift_hold.rpt eco_capture_hold.rpt eco_func_repair.rpt eco_route.rpt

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
