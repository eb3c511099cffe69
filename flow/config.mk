export DESIGN_NAME = vcr
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv))
POSTED_DEPTH ?= 14
export VERILOG_TOP_PARAMS = POSTED_DEPTH $(POSTED_DEPTH)
export SDC_FILE = $(PROJECT_DIR)/constraints/vcr_func.sdc
export VCR_FUNC_SDC = $(PROJECT_DIR)/constraints/vcr_func.sdc
export NUM_CORES ?= 8

# cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# outline from the first full synthesis: 8,091 um2 of standard cells and 10,955 um2 of macros
# at 53% give 35,937 um2, a core of 239.76 x 149.85 um at 1.6:1 (4,440 sites by 555 rows).
# The core sits eight rows (2.16 um) inside the die.
export DIE_AREA = 0 0 244.080 154.170
export CORE_AREA = 2.160 2.160 241.920 152.010

# floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supplies.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.52
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export SCAN_CHAINS = 16
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# repair
# hold is repaired at global route, on placement estimates, to 9 ps beyond the 8 ps uncertainty,
# which covers what the estimates lose to the routed wires and the flow's difference to sign-off
# (doc/plan.rst, Hold margin). The routed ECO then mends only endpoints under 2 ps, each with a
# buffer of its own.
export HOLD_SLACK_MARGIN = 9
export HOLD_BUFFER_CELL = BUFx2_ASAP7_75t_R
export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/config_late.mk
