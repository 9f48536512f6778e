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
	signoff run signoff/stub_finder.toml --early $(FINDER_PLACED) --out build/stub_finder/early

stub_finder-check-floorplan: $(FINDER_PLACED)
	openroad -no_init -exit -db $(FINDER_PLACED) scripts/check_floorplan_stub_finder.tcl

stub_finder-check-floorplan-fault: $(FINDER_PLACED)
	sh tests/cases/check_floorplan_stub_finder_fault.sh $(FINDER_PLACED)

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
	sh tests/cases/check_flow_logs_stub_finder_fault.sh $(FINDER_LOGS)
