CHECK_SCAN_DIR := $(BUILD)/check_scan
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v

.PHONY: check-scan check-scan-bad

# a netlist under build/check_scan is written first from the database of the same name, so that
# an earlier stage can be checked (make check-scan SCAN_NETLIST=build/check_scan/3_place.v)
check-scan: $(filter $(CHECK_SCAN_DIR)/%,$(SCAN_NETLIST))
	check/scan_shift.sh $(SCAN_NETLIST) $(CHECK_SCAN_DIR)/run

# the check must reject a netlist whose 4000th scan input is cut
check-scan-bad: $(filter $(CHECK_SCAN_DIR)/%,$(SCAN_NETLIST))
	mkdir -p $(CHECK_SCAN_DIR)/bad
	awk '/\.SI\(/ && ++count == 4000 {sub(/\.SI\([^)]*\)/, ".SI()")} {print}' $(SCAN_NETLIST) \
	  > $(CHECK_SCAN_DIR)/bad/netlist.v
	grep -q '\.SI()' $(CHECK_SCAN_DIR)/bad/netlist.v
	if check/scan_shift.sh $(CHECK_SCAN_DIR)/bad/netlist.v $(CHECK_SCAN_DIR)/bad/run; then \
	  echo "check-scan passed a netlist with a cut chain"; exit 1; fi

$(CHECK_SCAN_DIR)/%.v: FORCE
	test -f $(FLOW_RESULTS)/$*.odb
	mkdir -p $(@D)
	SCAN_DB=$(FLOW_RESULTS)/$*.odb SCAN_NETLIST=$@ \
	  openroad -no_init -no_splash -threads 4 -exit check/scan_netlist.tcl > $(@D)/$*_netlist.log
