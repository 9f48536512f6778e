FINDER_WORK ?= $(CURDIR)/build/stub_finder
FINDER_RESULTS = $(FINDER_WORK)/results/ihp-sg13g2/stub_finder/base
FINDER_LOGS = $(FINDER_WORK)/logs/ihp-sg13g2/stub_finder/base
FINDER_PLACED ?= $(FINDER_RESULTS)/3_place.odb
FINDER_PYTHON ?= $(or $(PYTHON_EXE),python3)
NUM_CORES ?= 8
FINDER_FLOW = env TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/stub_finder/config.mk WORK_HOME=$(FINDER_WORK) NUM_CORES=$(NUM_CORES)

# flow stages
.PHONY: stub_finder-synth stub_finder-floorplan stub_finder-place stub_finder-cts stub_finder-route stub_finder-final
stub_finder-synth:
	$(FINDER_FLOW) synth

stub_finder-floorplan:
	$(FINDER_FLOW) floorplan

stub_finder-place:
	$(FINDER_FLOW) place

stub_finder-cts:
	$(FINDER_FLOW) cts

stub_finder-route:
	$(FINDER_FLOW) route

stub_finder-final:
	$(FINDER_FLOW) finish

# Post-route repair reads a routed variant with sign-off's parasitics and writes a new variant,
# whose results folder then holds the whole set of final files. The hold margin is 0.10 ns,
# because the rounds' view of input hold paths came out up to 10 ps above sign-off's (4 ps in run
# cand-2, from the choice of the input delays' reference register over three corners, and 10 ps
# in run pv2, where the scaled wire capacitance also slows the nets that repair changes).
FINDER_ECO_FROM ?= base
FINDER_ECO_VARIANT ?= eco
FINDER_ECO_SPEF ?= $(FINDER_WORK)/so/parasitics
FINDER_ECO_SOURCE = $(FINDER_WORK)/results/ihp-sg13g2/stub_finder/$(FINDER_ECO_FROM)
FINDER_ECO_RESULTS = $(FINDER_WORK)/results/ihp-sg13g2/stub_finder/$(FINDER_ECO_VARIANT)
.PHONY: stub_finder-eco
stub_finder-eco: $(FINDER_ECO_SOURCE)/6_final.odb
	$(call eco_round,$(FINDER_FLOW),$(FINDER_ECO_SOURCE),$(FINDER_ECO_RESULTS),$(FINDER_ECO_VARIANT),\
	  $(CURDIR)/constraints/stub_finder.sdc,$(FINDER_ECO_SPEF),$(FINDER_ECO_MEND),\
	  CORNERS="slow fast typ" HOLD_SLACK_MARGIN=0.10 SETUP_SLACK_MARGIN=0.1 \
	  LAYER_PARASITICS_FILE=$(CURDIR)/flow/stub_finder/eco_rc.tcl,$(CURDIR)/flow/stub_finder/eco.tcl)

# the signed-off partition
# The routed base gets three rounds of post-route repair, each on sign-off's extraction of the
# round before. The second and third rounds only mend the pins that the round before left over
# their limits, since a full repair on a repaired database stops on the stored guides. A mending
# round times the nets it changes without wires, and the detailed route of a resized register's
# scan net can load a neighbour's output with more than it saw (g_chip[1].u_ring.event_corrected[0]
# drove 152 fF after the second round, against 115 fF before, and its output missed its budget by
# 0.105 ns at sign-off), so the third round repairs what the second left on sign-off's wires.
FINDER_VARIANTS = $(FINDER_WORK)/results/ihp-sg13g2/stub_finder
FINDER_SIGNED := eco3
finder_extract = signoff run signoff/stub_finder.toml -D finder=$(FINDER_VARIANTS)/$(1) --only parasitics \
  --out $(FINDER_WORK)/so$(if $(filter-out base,$(1)),_$(1))

# $(call finder_mend_round,VARIANT,SOURCE): a mending round on sign-off's extraction of SOURCE
define finder_mend_round
	FINDER_ECO_MEND=1 $(MAKE) --no-print-directory stub_finder-eco \
	  FINDER_ECO_FROM=$(2) FINDER_ECO_VARIANT=$(1) FINDER_ECO_SPEF=$(FINDER_WORK)/so_$(2)/parasitics
endef

.PHONY: stub_finder-signed
stub_finder-signed:
	$(FINDER_FLOW) finish
	$(call finder_extract,base)
	$(MAKE) --no-print-directory stub_finder-eco
	$(call finder_extract,eco)
	$(call finder_mend_round,eco2,eco)
	$(call finder_extract,eco2)
	$(call finder_mend_round,$(FINDER_SIGNED),eco2)

.PHONY: stub_finder-clean
stub_finder-clean:
	$(FINDER_FLOW) clean_all

# checks
# The floorplan check needs legal placement, since global placement leaves cells in the sram halos.
.PHONY: stub_finder-ci stub_finder-early stub_finder-check-floorplan stub_finder-check-floorplan-fault
stub_finder-ci:
	$(FINDER_FLOW) $(FINDER_RESULTS)/3_3_place_gp.odb
	sh scripts/check_flow_logs_stub_finder.sh $(FINDER_LOGS)

stub_finder-early: $(FINDER_PLACED)
	signoff run signoff/stub_finder.toml --early $(FINDER_PLACED) --out $(FINDER_WORK)/early

stub_finder-check-floorplan: $(FINDER_PLACED)
	openroad -no_init -exit -db $(FINDER_PLACED) scripts/check_floorplan_stub_finder.tcl

stub_finder-check-floorplan-fault: $(FINDER_PLACED)
	sh tests/cases/check_floorplan_stub_finder_fault.sh $(FINDER_PLACED) $(FINDER_WORK)/fault

# placement picture
.PHONY: stub_finder-picture
stub_finder-picture: $(FINDER_PLACED)
	mkdir -p $(FINDER_WORK)/picture
	PICTURE_BOXES=$(FINDER_WORK)/picture/placed.boxes \
	  openroad -no_init -exit -db $(FINDER_PLACED) flow/stub_finder/picture.tcl
	$(FINDER_PYTHON) flow/stub_finder/picture.py $(FINDER_WORK)/picture/placed.boxes $(FINDER_WORK)/picture/placed.png

$(FINDER_RESULTS)/3_place.odb $(FINDER_RESULTS)/3_3_place_gp.odb:
	$(FINDER_FLOW) $@

.PHONY: stub_finder-check-logs-fault
stub_finder-check-logs-fault:
	sh tests/cases/check_flow_logs_stub_finder_fault.sh $(FINDER_LOGS) $(FINDER_WORK)/fault
