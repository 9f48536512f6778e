TOP_WORK := $(CURDIR)/build/event_builder
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/event_builder/$(TOP_VARIANT)
# the pll is a black box without layout, which the GDS merge must be told, and the platform
# sets the list after the design's configuration, so it is given on the command line
TOP_GDS_ALLOW_EMPTY := clock_pll|RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
TOP_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/event_builder/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=8 \
  'GDS_ALLOW_EMPTY=$(TOP_GDS_ALLOW_EMPTY)'
TOP_EARLY_INPUT ?= $(TOP_RESULTS)/1_2_yosys.v

PARTITION_WORK := $(TOP_WORK)/partition
# The top is laid out on the views of the partition's second round where it exists, else on the
# stages of its plain run (in CI, placement). The third round changes two cells inside the
# partition, leaves its LEF as it was and moves its Liberty figures by at most a picosecond, but
# with its views the top's placement came out differently and its fast-corner hold repair added
# 1,921 delay cells in place of 1,180, which overflowed global routing by 3,226 (run rel-6). The
# top's GDS, sign-off and checks take the signed third round.
PARTITION_SOURCE ?= $(firstword $(wildcard $(CURDIR)/build/stub_finder/results/ihp-sg13g2/stub_finder/eco2) \
  $(CURDIR)/build/stub_finder/results/ihp-sg13g2/stub_finder/base)
PARTITION_STAGE ?= $(if $(wildcard $(PARTITION_SOURCE)/6_final.odb),6_final,$(if $(wildcard $(PARTITION_SOURCE)/4_cts.odb),4_cts,3_place))
PARTITION_ABSTRACT := $(PARTITION_WORK)/results/ihp-sg13g2/stub_finder/base

.PHONY: event_builder-abstract event_builder-views event_builder-synth event_builder-floorplan event_builder-place \
  event_builder-cts event_builder-route event_builder-final event_builder-gds event_builder-early event_builder-signoff \
  event_builder-function

# pll views: OpenSTA and Yosys read each Liberty file, OpenROAD reads the LEF with the kit
event_builder-views:
	mkdir -p $(TOP_WORK)/views
	for corner in slow typ fast; do \
	  echo "read_liberty views/clock_pll_$$corner.lib" > $(TOP_WORK)/views/sta_$$corner.tcl; \
	  echo "report_lib_cell clock_pll" >> $(TOP_WORK)/views/sta_$$corner.tcl; \
	  sta -no_init -exit $(TOP_WORK)/views/sta_$$corner.tcl > $(TOP_WORK)/views/sta_$$corner.log 2>&1 || exit 1; \
	  ! grep -qi "error\|warning" $(TOP_WORK)/views/sta_$$corner.log || exit 1; \
	  TMPDIR=/tmp yosys -q -l $(TOP_WORK)/views/yosys_$$corner.log -p "read_liberty -lib views/clock_pll_$$corner.lib" || exit 1; \
	done
	openroad -no_init -exit -log $(TOP_WORK)/views/openroad_lef.log flow/event_builder/check_pll_lef.tcl

# partition abstract
# the views are written from the partition's own database, one corner a session, because
# with several corners loaded the fast view gets the slow clock-to-output. The driving
# cells are taken out of its constraints so that no arc includes the clock port's driver,
# and each library is named after its corner so that the corners can be loaded together. The LEF
# gets each pin's antenna values from the same database, and the raw one is kept aside, so that a
# failed annotation leaves no LEF for the top to read.
event_builder-abstract:
	mkdir -p $(PARTITION_ABSTRACT)
	cp $(PARTITION_SOURCE)/$(PARTITION_STAGE).odb $(PARTITION_ABSTRACT)/
	grep -v '^set_driving_cell' $(PARTITION_SOURCE)/$(PARTITION_STAGE).sdc > $(PARTITION_ABSTRACT)/$(PARTITION_STAGE).sdc
	if [ -f $(PARTITION_SOURCE)/$(PARTITION_STAGE).spef ]; then cp $(PARTITION_SOURCE)/$(PARTITION_STAGE).spef $(PARTITION_ABSTRACT)/; fi
	for corner in fast typ slow; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/stub_finder/config.mk \
	    WORK_HOME=$(PARTITION_WORK) ABSTRACT_SOURCE=$(PARTITION_STAGE) CORNERS=$$corner NUM_CORES=4 \
	    do-generate_abstract || exit 1; \
	  sed -i "1s/^library (stub_finder)/library (stub_finder_$$corner)/" $(PARTITION_ABSTRACT)/stub_finder_$$corner.lib; \
	done
	mv $(PARTITION_ABSTRACT)/stub_finder.lef $(PARTITION_ABSTRACT)/stub_finder_raw.lef
	ANTENNA_DB=$(PARTITION_ABSTRACT)/$(PARTITION_STAGE).odb ANTENNA_FACTS=$(PARTITION_ABSTRACT)/stub_finder_antenna.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/antenna_lef.tcl
	$(or $(PYTHON_EXE),python3) scripts/antenna_lef.py $(PARTITION_ABSTRACT)/stub_finder_raw.lef \
	  $(PARTITION_ABSTRACT)/stub_finder_antenna.txt $(PARTITION_ABSTRACT)/stub_finder.lef \
	  $(PARTITION_ABSTRACT)/stub_finder_antenna_summary.txt $(if $(filter 5_route 6_final,$(PARTITION_STAGE)),,--placed)
	$(call antenna_readback,$(PARTITION_ABSTRACT)/stub_finder.lef,$(PARTITION_ABSTRACT),$(PARTITION_ABSTRACT)/antenna_readback.log,\
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef)
	PARTITION_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
	  PARTITION_ODB=$(PARTITION_ABSTRACT)/$(PARTITION_STAGE).odb PARTITION_SPEF=$(PARTITION_ABSTRACT)/$(PARTITION_STAGE).spef \
	  PARTITION_SDC=$(PARTITION_ABSTRACT)/$(PARTITION_STAGE).sdc PARTITION_LATENCY=$(PARTITION_ABSTRACT)/stub_finder_latency_slow.txt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_init -exit -log $(PARTITION_ABSTRACT)/latency.log flow/event_builder/partition_latency.tcl

# the netlist alone, which needs no partition view
event_builder-synth:
	$(TOP_MAKE) $(TOP_RESULTS)/1_2_yosys.v

event_builder-floorplan:
	$(TOP_MAKE) floorplan

event_builder-place:
	$(TOP_MAKE) place

# the flow times the slow corner alone, and hold at the fast corner is repaired after the tree
# in a session of its own
TOP_FAST_HOLD_MARGIN ?= 0.03
event_builder-cts:
	$(TOP_MAKE) cts
	$(MAKE) --no-print-directory $(TOP_RESULTS)/4_2_hold.odb

$(TOP_RESULTS)/4_2_hold.odb: $(TOP_RESULTS)/4_1_cts.odb
	$(TOP_MAKE) CORNERS=fast HOLD_SLACK_MARGIN=$(TOP_FAST_HOLD_MARGIN) RUN_SCRIPT=$(CURDIR)/flow/event_builder/hold_fast.tcl \
	  RUN_LOG_NAME_STEM=4_2_hold run
	cp $(TOP_RESULTS)/4_2_hold.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_RESULTS)/4_2_hold.sdc $(TOP_RESULTS)/4_cts.sdc

event_builder-route:
	$(TOP_MAKE) route

# Detailed routing is most of the top's run time, and it runs at a thread count of its own, pinned
# like the others, so that it repeats exactly.
TOP_ROUTE_CORES := 12
event_builder-final: event_builder-cts
	$(TOP_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) route
	$(TOP_MAKE) final

# the GDS merged again, after the partition's layout changed under an unchanged abstract
event_builder-gds:
	$(TOP_MAKE) do-gds

# constraints on the netlist, or on a placed database given as TOP_EARLY_INPUT, with the
# partition's views written afresh from its latest database
event_builder-early: event_builder-abstract
	signoff run signoff/event_builder.toml --early $(TOP_EARLY_INPUT) --out $(TOP_WORK)/early

event_builder-function:
	signoff run signoff/event_builder.toml --only lock,design,bench --out $(TOP_WORK)/function

event_builder-signoff:
	signoff run signoff/event_builder.toml --out $(TOP_WORK)/signoff

# post-route repair
# Repair reads a routed variant with sign-off's parasitics of one corner and writes a new
# variant, whose results folder then holds the whole set of final files. With TOP_ECO_MEND set,
# a round mends only the pins that the round before left over their limits, and with
# TOP_ECO_SPACED set it also routes the long partition output nets again at twice the spacing.
# With TOP_ECO_LAST set, the pins to mend also include those that only scan times, since func
# holds the test enables, and register clock pins over 0.17 ns of slew at the slow corner, which
# keeps them under sign-off's 150 ps at the typical one.
TOP_ECO_FROM ?= base
TOP_ECO_VARIANT ?= eco
TOP_ECO_CORNER ?= slow
TOP_ECO_SPEF ?= $(TOP_WORK)/so/parasitics
TOP_ECO_MODE ?= func
TOP_ECO_SDC = $(CURDIR)/constraints/event_builder_$(TOP_ECO_MODE).sdc
TOP_ECO_OTHER_MODE = $(filter-out func,$(TOP_ECO_MODE))
TOP_ECO_SOURCE = $(TOP_WORK)/results/ihp-sg13g2/event_builder/$(TOP_ECO_FROM)
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/event_builder/$(TOP_ECO_VARIANT)
.PHONY: event_builder-eco
event_builder-eco: $(TOP_ECO_SOURCE)/6_final.odb
	$(call eco_round,$(TOP_MAKE),$(TOP_ECO_SOURCE),$(TOP_ECO_RESULTS),$(TOP_ECO_VARIANT),\
	  $(TOP_ECO_SDC),$(TOP_ECO_SPEF),$(TOP_ECO_MEND),\
	  CORNERS=$(TOP_ECO_CORNER) HOLD_SLACK_MARGIN=0.05 SETUP_SLACK_MARGIN=0.1 $(if $(TOP_ECO_OTHER_MODE),ECO_HOLD_ONLY=1) \
	  $(if $(TOP_ECO_SPACED),ECO_SPACED_OUTPUTS=1),$(CURDIR)/flow/event_builder/eco.tcl,\
	  $(if $(TOP_ECO_OTHER_MODE),$(TOP_ECO_SDC)),\
	  $(if $(TOP_ECO_LAST),ECO_FREE_CASE="test_mode scan_en" ECO_CLOCK_SLEW=0.17))

# the signed-off top
# The routed base gets ten rounds of post-route repair, one mode and corner a round, each on
# sign-off's extraction of the round before. The scan round repairs hold at the slow corner, where
# the axi registers read the counters across the scan tree's skew. A mending round sizes up or
# buffers the pins left over their limits, repairs setup and hold with cells sized in place and
# pins swapped, and buffers the ports that still meet logic, since repair_design no longer runs on
# the stored global routes after three rounds (RSZ-0074). The last scope buffers clock pins for
# slew, which delays registers' clocks after the rounds that timed them, so a hold round at the fast
# corner, a mending round at the slow corner and a hold round in scan at the fast corner follow it
# (run rel-7). The last round's extraction is the one that the own checks read.
# Each round is a target of its own that depends on the round it starts from. In one generated
# recipe, make -n would run every line after the first sub-make, the extractions too.
TOP_VARIANTS = $(TOP_WORK)/results/ihp-sg13g2/event_builder
TOP_SIGNED := eco10
top_extraction = $(TOP_WORK)/so$(if $(filter-out base,$(1)),_$(1))
top_extract = signoff run signoff/event_builder.toml -D top=$(TOP_VARIANTS)/$(1) --only parasitics --out $(call top_extraction,$(1))

.PHONY: event_builder-signed event_builder-signed-base
event_builder-signed: event_builder-signed-$(TOP_SIGNED)

event_builder-signed-base: event_builder-final
	$(call top_extract,base)

# The repair script repairs hold alone in another mode than func or away from the slow corner, so
# a hold scope sets nothing and is only checked against the mode and corner.
# $(call top_eco_round,VARIANT,SOURCE,MODE,CORNER,SCOPE)
define top_eco_round
ifneq ($(filter hold,$(5)),$(if $(filter-out func:slow,$(3):$(4)),hold))
$$(error round $(1) in $(3) at the $(4) corner cannot have the scope $(5))
endif
.PHONY: event_builder-signed-$(1)
event_builder-signed-$(1): event_builder-signed-$(2)
	$$(MAKE) --no-print-directory event_builder-eco TOP_ECO_FROM=$(2) TOP_ECO_VARIANT=$(1) TOP_ECO_MODE=$(3) \
	  TOP_ECO_CORNER=$(4) TOP_ECO_MEND=$(if $(filter mend spaced last,$(5)),1) TOP_ECO_SPACED=$(if $(filter spaced,$(5)),1) \
	  TOP_ECO_LAST=$(if $(filter last,$(5)),1) TOP_ECO_SPEF=$(call top_extraction,$(2))/parasitics
	$(call top_extract,$(1))
endef

# repair rounds
# Each row gives the variant, the variant it starts from, the mode, the corner and the scope (full,
# hold, mend, spaced, which mends and routes the long partition output nets at twice the spacing,
# or last, which mends what scan and the clock pins' slew leave too).
$(eval $(call top_eco_round,eco,base,func,slow,full))
$(eval $(call top_eco_round,eco2,eco,func,fast,hold))
$(eval $(call top_eco_round,eco3,eco2,scan,slow,hold))
$(eval $(call top_eco_round,eco4,eco3,func,slow,mend))
$(eval $(call top_eco_round,eco5,eco4,func,slow,mend))
$(eval $(call top_eco_round,eco6,eco5,func,slow,spaced))
$(eval $(call top_eco_round,eco7,eco6,func,slow,last))
$(eval $(call top_eco_round,eco8,eco7,func,fast,hold))
$(eval $(call top_eco_round,eco9,eco8,func,slow,mend))
$(eval $(call top_eco_round,eco10,eco9,scan,fast,hold))
