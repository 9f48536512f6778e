TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = event_builder
export DESIGN_NICKNAME = event_builder

# sources, as listed in the design description
# the partition and the pll are black boxes whose RTL gives only their ports.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/, \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = stub_finder clock_pll
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_canonicalize.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/event_builder_func.sdc
export TOP_SDC = $(SDC_FILE)

# macro views
PLL_VIEWS = $(PROJECT_ROOT)/views
# the partition's abstract is written by the event_builder-abstract target, and its
# views are taken only once they exist.
STUB_FINDER_RESULTS ?= $(PROJECT_ROOT)/build/stub_finder/results/ihp-sg13g2/stub_finder/eco3
STUB_FINDER_ABSTRACT ?= $(PROJECT_ROOT)/build/event_builder/partition/results/ihp-sg13g2/stub_finder/base
STUB_FINDER_LEF ?= $(wildcard $(STUB_FINDER_ABSTRACT)/stub_finder.lef)
STUB_FINDER_GDS ?= $(wildcard $(STUB_FINDER_RESULTS)/6_final.gds)
STUB_FINDER_SLOW_LIB ?= $(wildcard $(STUB_FINDER_ABSTRACT)/stub_finder_slow.lib)
STUB_FINDER_FAST_LIB ?= $(wildcard $(STUB_FINDER_ABSTRACT)/stub_finder_fast.lib)
STUB_FINDER_TYP_LIB ?= $(wildcard $(STUB_FINDER_ABSTRACT)/stub_finder_typ.lib)
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(PLL_VIEWS)/clock_pll.lef $(STUB_FINDER_LEF)
export ADDITIONAL_GDS = $(STUB_FINDER_GDS) $(SRAM_VIEWS)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
export SLOW_LIB_FILES = $(STDCELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLL_VIEWS)/clock_pll_slow.lib $(STUB_FINDER_SLOW_LIB)
export FAST_LIB_FILES = $(STDCELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLL_VIEWS)/clock_pll_fast.lib $(STUB_FINDER_FAST_LIB)
export TYP_LIB_FILES = $(STDCELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLL_VIEWS)/clock_pll_typ.lib $(STUB_FINDER_TYP_LIB)
# synthesis maps with the slow views and takes the partition's ports from its RTL, since its
# Liberty view has no CLUSTERS parameter to match the instances. The sram's view is read
# only so that the partition's RTL, which is parsed but not built, can be resolved.
export LIB_FILES = $(STDCELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(PLL_VIEWS)/clock_pll_slow.lib \
                   $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# The flow times the slow corner alone. With both corners in one session the axi clock takes the
# slow corner's latency up to its divider at the fast corner too, which misleads the tree's
# balance and hold repair, so hold at the fast corner has a step of its own after the tree.
export CORNERS = slow

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 8317
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export DIE_AREA ?= 0 0 3320 1571.10
export CORE_AREA ?= 20.16 11.34 3300.0 1546.02
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pll_supply.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/scan.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# placement
# The strip holds the top's logic at about 64% once the flops are scan flops, so the density
# is set just above that, and the placer's routability mode spreads the block builder, where
# global routing overflowed without it.
export PLACE_DENSITY ?= 0.66
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/clock_muxes.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/placed.tcl
# spare cell clusters, on a grid of x by y um
include $(PROJECT_ROOT)/flow/common/spares.mk
export SPARE_PITCH = 100 120
# A partial blockage of 85% over the strip's east end (x 2,200 to 3,300 um) during global
# placement: the strip's density then came out between 66% and 76% from x 400 to 3,200 um after
# placement, where the block builder's corner had reached 83% without it, and the estimate at
# global route went from -7.63 ns to -0.29 ns (run ev-c against ev-r5). Empty, it is off.
export TOP_EAST_BLOCKAGE ?= 2200 11.34 3300 249 85
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_pre.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/resize_pre.tcl
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0

# clock tree
# the partitions hang on a trunk of their own, so the tree builder's latency balancing sees only
# the top's registers and clock gates
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 8 -distance_between_buffers 200
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export TOP_PARTITION_LATENCY = $(STUB_FINDER_ABSTRACT)/stub_finder_latency_slow.txt
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_pre.tcl
# Repair and antenna repair after global routing. In run ev-r5, with the strip over 90% full around
# the block builder, the repair's legalization moved cells up to 1,000 um and the antenna diodes
# found no free site. With the east end levelled (TOP_EAST_BLOCKAGE), the repair's legalization
# moved cells at most 16.3 um, and 96 jumpers and 11 diodes cleared the 78 antenna violations
# (run ev-r6). The diodes beside the partitions' pins (antennas.tcl) are placed before either.
export SKIP_INCREMENTAL_REPAIR ?= 0
export SKIP_ANTENNA_REPAIR ?= 0
# The antenna repair after detailed routing is skipped. In run ev-r5 it found 82 violations after
# 2 h 20 min of routing, failed to legalize their diodes (DPL-0036) and ended the step without
# writing the routed database. Violations left after routing are mended by the post-route repair.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
