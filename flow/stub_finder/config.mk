FINDER_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(FINDER_DIR)/../..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = stub_finder
export DESIGN_NICKNAME = stub_finder

# sources, as listed in the design description
FINDER_DESIGN_JSON = $(PROJECT_ROOT)/designs/stub_finder.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/, \
  $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.endswith((".sv", ".v"))))' $(FINDER_DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/stub_finder.sdc
export FINDER_SDC = $(SDC_FILE)
export FINDER_PORTS_SDC = $(PROJECT_ROOT)/constraints/stub_finder_ports.sdc

# kit views
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export SLOW_LIB_FILES = $(STDCELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(STDCELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 8317
export ABC_AREA ?= 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL ?= 0

# floorplan
export DIE_AREA ?= 0 0 790 1281.10
export CORE_AREA ?= 4.8 3.78 785.28 1277.64
export MAKE_TRACKS = $(FINDER_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FINDER_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FINDER_DIR)/scan.tcl
export POST_MACRO_PLACE_TCL = $(FINDER_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FINDER_DIR)/macros.tcl
export TAPCELL_TCL = $(FINDER_DIR)/rows.tcl
export PDN_TCL = $(FINDER_DIR)/pdn.tcl
export POST_PDN_TCL = $(FINDER_DIR)/pdn_check.tcl
export FINDER_SRAM = $(SRAM_NAME)
export FINDER_BAND_A = 150
export FINDER_BAND_B = 150
export FINDER_SRAM_GAP = 3.78
export FINDER_SRAM_HALO = 8
export MACRO_PLACE_HALO = $(FINDER_SRAM_HALO) $(FINDER_SRAM_HALO)
export FINDER_CHANNEL_MOUTH = 20
export FINDER_NEIGHBOUR_PITCH = 4.2
export FINDER_SCAN_CHAINS = 2

# placement
export PRE_GLOBAL_PLACE_TCL = $(FINDER_DIR)/bands.tcl
export POST_GLOBAL_PLACE_TCL = $(FINDER_DIR)/placed.tcl
export PRE_RESIZE_TCL = $(FINDER_DIR)/outputs.tcl
export FINDER_BAND_INSET = 10
export FINDER_SCAN_STRIPE = 30
export PLACE_DENSITY ?= 0.62
# spare cell clusters, on a grid of x by y um
include $(PROJECT_ROOT)/flow/common/spares.mk
export SPARE_PITCH = 120 136
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FINDER_DIR)/cts_sram.tcl
export POST_CTS_TCL = $(FINDER_DIR)/cts.tcl
export FINDER_SRAM_LEAD = 0.8

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FINDER_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FINDER_DIR)/antennas.tcl

# post-route repair
# Clock pins are held to 0.17 ns at the slow corner, which keeps them under sign-off's 150 ps at
# the typical one.
export FINDER_CLOCK_SLEW = 0.17
