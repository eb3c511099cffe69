FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/base
FLOW_STAMPS := $(FLOW_WORK)/stamps

# the platform sets its own list, so ours goes on the command line. DFFHQx4 has no scan twin,
# and the late kit bans every SLVT sequential cell.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* \
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# threads, pinned, since results repeat exactly only at a fixed count: eight up to detailed
# placement, as CI runs it, and fourteen from the clock tree on, where every stage runs alone
FLOW_PLACE_THREADS := 8
FLOW_THREADS := 14
orfs_threads = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(1) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_PLACE = $(call orfs_threads,$(FLOW_PLACE_THREADS))
ORFS = $(call orfs_threads,$(FLOW_THREADS))

OPENROAD_BATCH = openroad -no_init -no_splash -threads 8 -exit

FLOW_SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv rtl/lib/*.sv)) constraints/vcr_func.sdc \
  flow/config.mk flow/synth.tcl
FLOW_FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl \
  flow/pdn.tcl flow/check_supplies.tcl flow/layer_rc.tcl
FLOW_GLOBAL_PLACE_INPUTS = flow/global_place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl
FLOW_DETAIL_PLACE_INPUTS = flow/detail_place.tcl
FLOW_CTS_INPUTS = flow/config_late.mk flow/clock_trunk.tcl flow/post_cts.tcl flow/egress_ready_tree.tcl \
  flow/scan_reorder.tcl constraints/vcr_func.sdc
FLOW_GLOBAL_ROUTE_INPUTS = flow/global_route.tcl flow/mode_repair.tcl flow/setup_guard.tcl flow/hold_endpoints.tcl \
  constraints/vcr_capture.sdc constraints/vcr_shift.sdc
FLOW_ROUTE_INPUTS =
FLOW_ROUTE_ECO_INPUTS = flow/route_eco.tcl flow/setup_guard.tcl flow/hold_endpoints.tcl flow/route_extract.tcl flow/route_scan_enable.tcl constraints/vcr_func.sdc constraints/vcr_capture.sdc \
  constraints/vcr_shift.sdc
FLOW_FINISH_INPUTS = flow/final_names.tcl

.PHONY: synth floorplan place cts grt route final cell-counts place-ci check-flow check-floorplan check-floorplan-bad \
  place-timing layout-picture layout-picture-routed clean-flow FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

# a stage runs again only when the digest of its inputs changes, whatever their dates say, and a
# stage that fails leaves no result behind.
.DELETE_ON_ERROR:
define flow_digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a depth given on make's command line overrides the default in config.mk, so it is part of the digest
$(FLOW_STAMPS)/synth.sha256: FORCE
	$(call flow_digest,$(FLOW_SYNTH_INPUTS),$(FLOW_DONT_USE) POSTED_DEPTH=$(POSTED_DEPTH))

$(FLOW_STAMPS)/floorplan.sha256: $(FLOW_RESULTS)/1_synth.odb FORCE
	$(call flow_digest,$(FLOW_STAMPS)/synth.sha256 $(FLOW_FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/global_place.sha256: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call flow_digest,$(FLOW_STAMPS)/floorplan.sha256 $(FLOW_GLOBAL_PLACE_INPUTS))

$(FLOW_STAMPS)/detail_place.sha256: $(FLOW_RESULTS)/3_3_place_gp.odb FORCE
	$(call flow_digest,$(FLOW_STAMPS)/global_place.sha256 $(FLOW_DETAIL_PLACE_INPUTS))

$(FLOW_STAMPS)/cts.sha256: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call flow_digest,$(FLOW_STAMPS)/detail_place.sha256 $(FLOW_CTS_INPUTS),threads $(FLOW_THREADS))

$(FLOW_STAMPS)/global_route.sha256: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call flow_digest,$(FLOW_STAMPS)/cts.sha256 $(FLOW_GLOBAL_ROUTE_INPUTS))

$(FLOW_STAMPS)/route.sha256: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call flow_digest,$(FLOW_STAMPS)/global_route.sha256 $(FLOW_ROUTE_INPUTS))

$(FLOW_STAMPS)/route_eco.sha256: $(FLOW_RESULTS)/5_4_routed.odb FORCE
	$(call flow_digest,$(FLOW_STAMPS)/route.sha256 $(FLOW_ROUTE_ECO_INPUTS))

$(FLOW_STAMPS)/finish.sha256: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call flow_digest,$(FLOW_STAMPS)/route_eco.sha256 $(FLOW_FINISH_INPUTS))

# stages
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha256
	test -f rtl/vcr.sv
	$(ORFS_PLACE) clean_synth
	$(ORFS_PLACE) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha256
	$(ORFS_PLACE) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/global_place.sha256
	$(ORFS_PLACE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/detail_place.sha256
	$(ORFS_PLACE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# the tree and its setup repair load the slow corner alone (see mode_repair below)
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha256
	$(ORFS) do-cts CORNERS=slow

# repair after global routing, one mode and one corner a session, because OpenSTA mixes the control
# clock's source latency between corners loaded together: setup of the functional mode at SS,
# then hold of capture, shift and functional mode at FF, then of capture and functional mode at SS,
# where shift paths between leaves see more skew, then setup of the functional mode at SS again,
# and shift setup is reported at the end. The
# routed ECO repeats the repair on extracted wires until no mode fails.
mode_repair = REPAIR_DB_IN=$(FLOW_RESULTS)/5_1_grt.odb REPAIR_DB_OUT=$(FLOW_RESULTS)/5_1_grt.odb \
  MODE_SDC=$(3) REPAIR=$(4) REPAIR_STEP=5_1_$(1) SETUP_CRITICAL_PINS=$(FLOW_REPORTS)/5_1_setup_critical.pins \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_repair.tcl RUN_LOG_NAME_STEM=5_1_$(1) CORNERS=$(2)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/global_route.sha256
	rm -f $(FLOW_REPORTS)/5_1_*.summary $(FLOW_REPORTS)/5_1_setup_critical.pins
	$(ORFS) do-grt CORNERS=slow SKIP_INCREMENTAL_REPAIR=1
	$(call mode_repair,func_setup_1,slow,$(CURDIR)/constraints/vcr_func.sdc,setup)
	$(call mode_repair,capture_hold_1,fast,$(CURDIR)/constraints/vcr_capture.sdc,hold)
	$(call mode_repair,shift_hold_1,fast,$(CURDIR)/constraints/vcr_shift.sdc,hold)
	$(call mode_repair,func_hold_1,fast,$(CURDIR)/constraints/vcr_func.sdc,hold)
	$(call mode_repair,capture_hold_slow_1,slow,$(CURDIR)/constraints/vcr_capture.sdc,hold)
	$(call mode_repair,func_hold_slow_1,slow,$(CURDIR)/constraints/vcr_func.sdc,hold)
	$(call mode_repair,func_setup_2,slow,$(CURDIR)/constraints/vcr_func.sdc,setup)
	$(call mode_repair,shift_setup,slow,$(CURDIR)/constraints/vcr_shift.sdc,report)
	cat $(FLOW_REPORTS)/5_1_*.summary | grep -v '^violations'

# the routed database is kept as it left the router, and the scripted ECO below works on a copy
$(FLOW_RESULTS)/5_4_routed.odb: $(FLOW_STAMPS)/route.sha256
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(FLOW_RESULTS)/5_route.odb $@

# the last violations are repaired on the routed database, one mode and one corner a session on
# the extracted wires, each repair routed incrementally: setup of the functional mode at SS, then
# hold of capture and functional mode at FF and at SS (capture times the shift paths too). The setup
# session lists the load pins of paths within 100 ps of failing functional setup, and the hold
# sessions take out their own hold buffers in front of them (flow/setup_guard.tcl). Rounds repeat,
# up to four, while any session changed the database: with two, a second-round setup session that
# made the design worse had no session after it. Every mode is reported at the end.
route_eco = ECO_DB=$(FLOW_RESULTS)/5_route.odb ECO_SPEF=$(FLOW_RESULTS)/5_route.spef \
  SETUP_CRITICAL_PINS=$(FLOW_REPORTS)/5_4_setup_critical.pins \
  MODE_SDC=$(CURDIR)/constraints/vcr_$(3).sdc REPAIR=$(4) ECO_STEP=5_4_$(1) \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_$(1) CORNERS=$(2)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route_eco.sha256
	rm -f $(FLOW_REPORTS)/5_4_*.summary $(FLOW_REPORTS)/5_4_setup_critical.pins
	cp $(FLOW_RESULTS)/5_4_routed.odb $(FLOW_RESULTS)/5_route.odb.new
	ROUTED_DB=$(FLOW_RESULTS)/5_route.odb.new ROUTED_SPEF=$(FLOW_RESULTS)/5_route.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	mv $(FLOW_RESULTS)/5_route.odb.new $(FLOW_RESULTS)/5_route.odb
	for round in 1 2 3 4; do \
	  $(call route_eco,func_setup_$$round,slow,func,setup) || exit 1; \
	  $(call route_eco,capture_hold_$$round,fast,capture,hold) || exit 1; \
	  $(call route_eco,func_hold_$$round,fast,func,hold) || exit 1; \
	  $(call route_eco,capture_hold_slow_$$round,slow,capture,hold) || exit 1; \
	  $(call route_eco,func_hold_slow_$$round,slow,func,hold) || exit 1; \
	  grep -qs 'changed 1' $(FLOW_REPORTS)/5_4_*_$$round.summary || break; \
	done
	ECO_DB=$(FLOW_RESULTS)/5_route.odb ECO_SPEF=$(FLOW_RESULTS)/5_route.spef ECO_STEP=5_4_scan_enable \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_scan_enable.tcl RUN_LOG_NAME_STEM=5_4_scan_enable
	for mode in func capture shift; do \
	  $(call route_eco,$${mode}_slow,slow,$$mode,report) || exit 1; \
	  $(call route_eco,$${mode}_fast,fast,$$mode,report) || exit 1; \
	done
	cat $(FLOW_REPORTS)/5_4_*.summary | grep -v '^violations'

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/finish.sha256
	$(ORFS) do-finish PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_names.tcl
	$(ORFS) $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v

# CI stops after global placement
place-ci: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-flow

check-flow:
	tclsh flow/check_flow.tcl $(FLOW_LOGS) $(FLOW_REPORTS)

# floorplan and scan rules on the placed design
FLOORPLAN_CHECK = FLOW_RESULTS=$(FLOW_RESULTS) \
  MIN_ROUTING_LAYER=$$($(ORFS) print-MIN_ROUTING_LAYER | sed -n 's/^MIN_ROUTING_LAYER: *//p') \
  MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: *//p') \
  $(OPENROAD_BATCH) flow/check_floorplan.tcl

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	CHECKED_DB=$(FLOW_RESULTS)/3_place.odb $(FLOORPLAN_CHECK)

# the check must reject a database with a moved pin, a turned macro and a cut chain.
check-floorplan-bad: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_WORK)/spoiled
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb SPOILED_DB=$(FLOW_WORK)/spoiled/3_place.odb \
	  $(OPENROAD_BATCH) flow/spoil_floorplan.tcl
	if CHECKED_DB=$(FLOW_WORK)/spoiled/3_place.odb $(FLOORPLAN_CHECK); then \
	  echo "check-floorplan passed a spoiled database"; exit 1; fi

# setup and hold in every mode on the placed design
place-timing: $(FLOW_RESULTS)/3_place.odb
	for mode in func shift capture; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl RUN_LOG_NAME_STEM=3_timing_$$mode \
	    TIMED_DB=3_place.odb MODE_SDC=$(CURDIR)/constraints/vcr_$$mode.sdc || exit 1; \
	done

# small pictures of the placed and the routed block, from a DEF in KLayout, since the GUI here
# writes no image. The routed one shows the clock wires on M5 and M6.
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

layout-picture: $(FLOW_RESULTS)/3_place.odb
	PICTURE_DB=$< PICTURE_DEF=$(FLOW_WORK)/vcr_placed.def $(OPENROAD_BATCH) flow/layout_picture.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_WORK)/vcr_placed.def $(FLOW_WORK)/vcr_placed.png $(PICTURE_LEFS)

layout-picture-routed: $(FLOW_RESULTS)/6_final.odb
	PICTURE_DB=$< PICTURE_DEF=$(FLOW_WORK)/vcr_routed.def PICTURE_CLOCK_NETS=$(FLOW_WORK)/vcr_clock_nets.txt \
	  $(OPENROAD_BATCH) flow/layout_picture.tcl
	PICTURE_CLOCK_NETS=$(FLOW_WORK)/vcr_clock_nets.txt \
	  $(PYTHON_EXE) flow/layout_picture.py $(FLOW_WORK)/vcr_routed.def $(FLOW_WORK)/vcr_routed.png $(PICTURE_LEFS)

clean-flow:
	rm -rf $(FLOW_WORK)

# standard cells in every stage's database, with what the tree and the repairs add
cell-counts:
	COUNTED_DBS="$(addprefix $(FLOW_RESULTS)/,1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_4_routed.odb 5_route.odb 6_final.odb)" \
	  $(OPENROAD_BATCH) flow/cell_counts.tcl
