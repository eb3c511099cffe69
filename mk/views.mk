VIEWS_SOURCE ?= $(FLOW_RESULTS)
VIEWS_DIR := $(abspath $(BUILD))/views
VIEWS_FILES := vcr.gds vcr.lef vcr.v vcr_ss.lib vcr_ff.lib vcr_ss.spef vcr_ff.spef \
  vcr_func.sdc vcr_shift.sdc vcr_capture.sdc
VIEWS_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -no_splash -threads 2 -exit
VIEWS_CHECK = tclsh check/views.tcl

# the ECO writes its database and its scaled extraction rules under build/eco
ECO_RESULTS ?= $(abspath $(BUILD))/eco/results/asap7/$(DESIGN)/base
VIEWS_ECO_SOURCE ?= $(ECO_RESULTS)
ECO_RCX_RULES ?= $(abspath $(BUILD))/eco/tech/rcx_patterns.rules
ECO_LAYER_RC ?= $(CURDIR)/eco/layer_rc.tcl

VIEWS_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_LAYER_RC = $(CURDIR)/flow/layer_rc.tcl
VIEWS_LIB_LIST_ss := SLOW_LIB_FILES
VIEWS_LIB_LIST_ff := FAST_LIB_FILES

.PHONY: views views-eco views-check-bad integration-pins integration-arcs

# $(1) name of the set, $(2) results folder, $(3) extraction rules, $(4) layer RC script. The GDS
# and the netlist are written with the final database, so the copies follow the database.
define views_set
$(VIEWS_DIR)/$(1)/vcr.gds: $(2)/6_final.odb
	@mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@

$(VIEWS_DIR)/$(1)/vcr.v: $(2)/6_final.odb
	@mkdir -p $$(@D)
	cp $(2)/6_final.v $$@

$(VIEWS_DIR)/$(1)/vcr_%.sdc: constraints/vcr_%.sdc $(2)/6_final.odb $(VIEWS_DIR)/$(1)/vcr_ss.spef views/mode_sdc.tcl
	@mkdir -p $$(@D) $(VIEWS_DIR)/work/$(1)
	VIEWS_DB=$(2)/6_final.odb VIEWS_MODE_SDC=$$< VIEWS_OUT=$$@ VIEWS_SPEF=$(VIEWS_DIR)/$(1)/vcr_ss.spef VIEWS_WORK=$(VIEWS_DIR)/work/$(1) \
	  VIEWS_LIBS="$$$$($$(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p')" \
	  $$(VIEWS_OPENROAD) views/mode_sdc.tcl > $(VIEWS_DIR)/work/$(1)/sdc_$$*.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/work/$(1)/sdc_$$*.log; exit 1; }
	test -s $$@

$(VIEWS_DIR)/$(1)/vcr.lef: $(2)/6_final.odb views/abstract.tcl
	@mkdir -p $$(@D) $(VIEWS_DIR)/work/$(1)
	VIEWS_DB=$$< VIEWS_LEF=$$@ $$(VIEWS_OPENROAD) views/abstract.tcl > $(VIEWS_DIR)/work/$(1)/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/work/$(1)/abstract.log; exit 1; }
	test -s $$@

$(VIEWS_DIR)/work/$(1)/vcr_model.sdc: constraints/vcr_func.sdc views/model_sdc.tcl
	@mkdir -p $$(@D)
	tclsh views/model_sdc.tcl $$< $$@

# one session a corner, since with both corners loaded the fast model takes the slow
# clock-to-output. The session extracts the corner's SPEF and times the model with it.
$(VIEWS_DIR)/$(1)/vcr_%.lib $(VIEWS_DIR)/$(1)/vcr_%.spef: $(2)/6_final.odb $(VIEWS_DIR)/work/$(1)/vcr_model.sdc \
    $(3) $(4) views/corner.tcl
	@mkdir -p $$(@D) $(VIEWS_DIR)/work/$(1)
	VIEWS_DB=$$< VIEWS_CORNER=$$* VIEWS_SDC=$(VIEWS_DIR)/work/$(1)/vcr_model.sdc \
	  VIEWS_RULES=$(3) VIEWS_LAYER_RC=$(4) \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(1)/vcr_$$*.spef VIEWS_LIB=$(VIEWS_DIR)/$(1)/vcr_$$*.lib \
	  VIEWS_LIBS="$$$$($$(ORFS) print-$$(VIEWS_LIB_LIST_$$*) | sed -n 's/^$$(VIEWS_LIB_LIST_$$*): *//p')" \
	  $$(VIEWS_OPENROAD) views/corner.tcl > $(VIEWS_DIR)/work/$(1)/corner_$$*.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/work/$(1)/corner_$$*.log; exit 1; }
	test -s $(VIEWS_DIR)/$(1)/vcr_$$*.lib -a -s $(VIEWS_DIR)/$(1)/vcr_$$*.spef
endef

$(eval $(call views_set,signoff,$(VIEWS_SOURCE),$(VIEWS_RCX_RULES),$(VIEWS_LAYER_RC)))
$(eval $(call views_set,eco,$(VIEWS_ECO_SOURCE),$(ECO_RCX_RULES),$(ECO_LAYER_RC)))

views: $(addprefix $(VIEWS_DIR)/signoff/,$(VIEWS_FILES))
	VIEWS_CHECKED=$(VIEWS_DIR)/signoff $(VIEWS_CHECK)

views-eco: $(addprefix $(VIEWS_DIR)/eco/,$(VIEWS_FILES))
	VIEWS_CHECKED=$(VIEWS_DIR)/eco $(VIEWS_CHECK)

# the check must reject a set without its fast timing model, and say which view is missing
views-check-bad: views
	rm -rf $(VIEWS_DIR)/spoiled
	mkdir -p $(VIEWS_DIR)/spoiled
	for view in $(filter-out vcr_ff.lib,$(VIEWS_FILES)); do ln -s $(VIEWS_DIR)/signoff/$$view $(VIEWS_DIR)/spoiled/; done
	if VIEWS_CHECKED=$(VIEWS_DIR)/spoiled $(VIEWS_CHECK) > $(VIEWS_DIR)/spoiled.log; then \
	  echo "the views check passed a set without vcr_ff.lib"; exit 1; fi
	grep -qx 'FAIL vcr_ff.lib is missing' $(VIEWS_DIR)/spoiled.log \
	  || { echo "the views check did not name the missing view"; exit 1; }
	@echo "views-check-bad: the set without vcr_ff.lib was rejected"

# the pin and supply tables of the integration notes are written from a routed database, and
# their captions name its run (INTEGRATION_RUN)
integration-pins: $(VIEWS_SOURCE)/6_final.odb
	test -n "$(INTEGRATION_RUN)"
	PINS_DB=$< PINS_DOC=doc/integration.rst PINS_RUN="$(INTEGRATION_RUN)" $(VIEWS_OPENROAD) views/pin_table.tcl

# the model arc table reads the signoff views as they stand and never rebuilds them
ARCS_SS_LIB ?= $(VIEWS_DIR)/signoff/vcr_ss.lib
ARCS_FF_LIB ?= $(VIEWS_DIR)/signoff/vcr_ff.lib

integration-arcs:
	test -n "$(INTEGRATION_RUN)"
	for model in $(ARCS_SS_LIB) $(ARCS_FF_LIB); do test -f $$model || { echo "$$model is missing"; exit 1; }; done
	ARCS_SS_LIB=$(ARCS_SS_LIB) ARCS_FF_LIB=$(ARCS_FF_LIB) ARCS_DOC=doc/integration.rst ARCS_RUN="$(INTEGRATION_RUN)" \
	  tclsh views/arc_table.tcl
