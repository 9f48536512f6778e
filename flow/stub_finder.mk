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
# whose results folder then holds the whole set of final files.
FINDER_ECO_FROM ?= base
FINDER_ECO_VARIANT ?= eco
FINDER_ECO_SPEF ?= $(FINDER_WORK)/so/parasitics
FINDER_ECO_SOURCE = $(FINDER_WORK)/results/ihp-sg13g2/stub_finder/$(FINDER_ECO_FROM)
FINDER_ECO_RESULTS = $(FINDER_WORK)/results/ihp-sg13g2/stub_finder/$(FINDER_ECO_VARIANT)
.PHONY: stub_finder-eco
stub_finder-eco: $(FINDER_ECO_SOURCE)/6_final.odb
	mkdir -p $(FINDER_ECO_RESULTS)
	cp $(FINDER_ECO_SOURCE)/6_final.odb $(FINDER_ECO_RESULTS)/5_eco.odb
	cp $(FINDER_ECO_SOURCE)/6_final.sdc $(FINDER_ECO_RESULTS)/5_eco.sdc
	cp $(FINDER_ECO_SOURCE)/6_final.sdc $(FINDER_ECO_RESULTS)/6_final.sdc
	cp $(FINDER_ECO_SOURCE)/1_2_yosys.v $(FINDER_ECO_SOURCE)/1_2_yosys.sdc $(FINDER_ECO_RESULTS)/
	$(if $(FINDER_ECO_MEND),$(FINDER_FLOW) FLOW_VARIANT=$(FINDER_ECO_VARIANT) CORNERS="slow fast typ" \
	  ECO_SDC=$(CURDIR)/constraints/stub_finder.sdc ECO_SPEF=$(abspath $(FINDER_ECO_SPEF)) \
	  ECO_VIOLATORS=$(FINDER_ECO_RESULTS)/violators.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_violators.tcl RUN_LOG_NAME_STEM=6_0_violators run)
	$(FINDER_FLOW) FLOW_VARIANT=$(FINDER_ECO_VARIANT) FINDER_ECO_SPEF=$(abspath $(FINDER_ECO_SPEF)) \
	  ECO_VIOLATORS=$(FINDER_ECO_RESULTS)/violators.txt \
	  CORNERS="slow fast typ" HOLD_SLACK_MARGIN=0.08 SETUP_SLACK_MARGIN=0.1 \
	  RUN_SCRIPT=$(CURDIR)/flow/stub_finder/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(FINDER_ECO_RESULTS)/6_1_fill.odb
	$(FINDER_FLOW) FLOW_VARIANT=$(FINDER_ECO_VARIANT) do-6_report do-gds

# the signed-off partition
# The routed base gets two rounds of post-route repair, each on sign-off's extraction of the
# round before. The second round only mends the pins that the first left over their limits,
# since a full repair on a repaired database stops on the stored guides.
FINDER_VARIANTS = $(FINDER_WORK)/results/ihp-sg13g2/stub_finder
.PHONY: stub_finder-signed
stub_finder-signed:
	$(FINDER_FLOW) finish
	signoff run signoff/stub_finder.toml -D finder=$(FINDER_VARIANTS)/base --only parasitics --out $(FINDER_WORK)/so
	$(MAKE) --no-print-directory stub_finder-eco
	signoff run signoff/stub_finder.toml -D finder=$(FINDER_VARIANTS)/eco --only parasitics --out $(FINDER_WORK)/so_eco
	FINDER_ECO_MEND=1 $(MAKE) --no-print-directory stub_finder-eco \
	  FINDER_ECO_FROM=eco FINDER_ECO_VARIANT=eco2 FINDER_ECO_SPEF=$(FINDER_WORK)/so_eco/parasitics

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
