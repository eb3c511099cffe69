SIM_DIR := $(BUILD)/sim
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
             $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SIM_RTL := $(wildcard rtl/*_pkg.sv) $(wildcard rtl/lib/*.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard tb/macros/*.sv)
SIM_BENCH := tb/vcr_model.sv tb/vcr_tb.sv
SIM_RUNS := "+test=workload" "+test=latency" "+test=ordering +seed=1" "+test=ordering +seed=2" \
            "+test=backpressure" "+test=table_ecc" "+test=core_reset" "+test=ctrl_reset" "+test=cases" \
            "+test=registers" "+test=counters" "+test=scoreboard"
SIM_PERIOD_NS := 0.941176

.PHONY: sim sim-build xcheck

$(SIM_DIR)/Vvcr_tb: $(SIM_RTL) $(SIM_BENCH) tb/vcr_tb_tests.svh
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -Itb --top-module vcr_tb --Mdir $(SIM_DIR)/obj -o ../Vvcr_tb \
	  $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 || (tail -n 40 $(SIM_DIR)/build.log; exit 1)

sim-build: $(SIM_DIR)/Vvcr_tb

# a run passes when its last line is BENCH PASS and it exits cleanly
sim: $(SIM_DIR)/Vvcr_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$(echo "$$run" | tr -d '+' | tr ' =' ',_').log; \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/Vvcr_tb $$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf '%-28s PASS  %5.1f s\n' "$$run" $$seconds; \
	  else \
	    printf '%-28s FAIL  %5.1f s  %s\n' "$$run" $$seconds "$$(grep -m1 -E 'ERROR|BENCH FAIL|%Error' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# the run without reset must fail, to show that the check can fail
xcheck: $(SIM_RTL) tb/vcr_xcheck_tb.sv
	mkdir -p $(SIM_DIR)
	iverilog -g2012 -o $(SIM_DIR)/xcheck.vvp -s vcr_xcheck_tb $(SIM_CELLS) $(SIM_RTL) tb/vcr_xcheck_tb.sv \
	  > $(SIM_DIR)/xcheck_build.log 2>&1 || (cat $(SIM_DIR)/xcheck_build.log; exit 1)
	vvp -n $(SIM_DIR)/xcheck.vvp > $(SIM_DIR)/xcheck.log 2>&1
	vvp -n $(SIM_DIR)/xcheck.vvp +no_reset > $(SIM_DIR)/xcheck_no_reset.log 2>&1
	@grep -E '^XCHECK|^unknown' $(SIM_DIR)/xcheck.log | sed 's/^/with reset:    /'
	@grep -E '^XCHECK|^unknown' $(SIM_DIR)/xcheck_no_reset.log | sed 's/^/without reset: /'
	@grep -qx 'XCHECK PASS' $(SIM_DIR)/xcheck.log && ! grep -q 'XCHECK FAIL' $(SIM_DIR)/xcheck.log
	@grep -qx 'XCHECK FAIL' $(SIM_DIR)/xcheck_no_reset.log
