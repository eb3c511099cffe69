CHECK_CELLS_DIR := $(BUILD)/check_cells
CHECK_CELLS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
THRESHOLD_DB ?= $(FLOW_RESULTS)/6_final.odb
OUTLINE_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
OUTLINE_SYNTH_DB ?= $(FLOW_RESULTS)/1_synth.odb

.PHONY: check-threshold check-threshold-bad check-outline check-outline-bad

check-threshold:
	CHECKED_DB=$(THRESHOLD_DB) $(CHECK_CELLS_OPENROAD) check/threshold.tcl

# the check must reject a database with 40% SLVT cells, an SLVT clock gate among them
check-threshold-bad:
	test -f $(THRESHOLD_DB)
	mkdir -p $(CHECK_CELLS_DIR)
	CHECKED_DB=$(THRESHOLD_DB) SPOILED_DB=$(CHECK_CELLS_DIR)/threshold_spoiled.odb \
	  $(CHECK_CELLS_OPENROAD) check/spoil_threshold.tcl > $(CHECK_CELLS_DIR)/threshold_spoil.log
	if CHECKED_DB=$(CHECK_CELLS_DIR)/threshold_spoiled.odb $(CHECK_CELLS_OPENROAD) check/threshold.tcl; then \
	  echo "check-threshold passed a database with too many SLVT cells"; exit 1; fi

check-outline:
	SYNTH_DB=$(OUTLINE_SYNTH_DB) CHECKED_DB=$(OUTLINE_DB) $(CHECK_CELLS_OPENROAD) check/outline.tcl

# the check must reject a floorplan whose die is 20 um taller and whose core is 40 rows shorter
check-outline-bad:
	test -f $(OUTLINE_DB)
	mkdir -p $(CHECK_CELLS_DIR)
	CHECKED_DB=$(OUTLINE_DB) SPOILED_DB=$(CHECK_CELLS_DIR)/outline_spoiled.odb \
	  $(CHECK_CELLS_OPENROAD) check/spoil_outline.tcl > $(CHECK_CELLS_DIR)/outline_spoil.log
	if SYNTH_DB=$(OUTLINE_SYNTH_DB) CHECKED_DB=$(CHECK_CELLS_DIR)/outline_spoiled.odb \
	  $(CHECK_CELLS_OPENROAD) check/outline.tcl; then \
	  echo "check-outline passed a floorplan with a changed outline"; exit 1; fi
