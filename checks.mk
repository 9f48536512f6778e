CHECKS_TOP ?= build/event_builder/results/ihp-sg13g2/event_builder/$(TOP_SIGNED)
CHECKS_FINDER ?= build/stub_finder/results/ihp-sg13g2/stub_finder/$(FINDER_SIGNED)
CHECKS_TOP_ODB ?= $(CHECKS_TOP)/6_final.odb
CHECKS_FINDER_ODB ?= $(CHECKS_FINDER)/6_final.odb
CHECKS_FINDER_PLACED ?= build/stub_finder/results/ihp-sg13g2/stub_finder/base/3_place.odb
# Parasitics are sign-off's own extraction of each level, one file a corner (max RC at the slow
# corner, min RC at the fast one), so that flat timing differs from sign-off's only where the
# partitions are read flat in place of their views. The flow's 6_final.spef has one RC corner.
# The top's is the one that make event_builder-signed takes of its last round, so that the checks
# need not wait for the top's whole sign-off run.
CHECKS_TOP_PARASITICS ?= build/event_builder/so_$(TOP_SIGNED)/parasitics
CHECKS_FINDER_PARASITICS ?= build/signoff/stub_finder/parasitics
checks_pvt = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m40C,$(error no corner $(1))))
CHECKS_SDC_DIR ?= constraints
CHECKS_MODES ?= func bypass scan
CHECKS_CORNERS ?= slow fast
CHECKS_OUT ?= build/checks
CHECKS_TOP_NETLIST ?= $(CHECKS_OUT)/netlist/event_builder.v
CHECKS_FINDER_NETLIST ?= $(CHECKS_OUT)/netlist/stub_finder.v

# a flat session takes about a minute; one that hangs on a loop in the clock network is stopped
CHECKS_TIMEOUT ?= 1800

CHECKS_SESSIONS := $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(mode)_$(corner)))
CHECKS_FLAT_LOGS := $(foreach session,$(CHECKS_SESSIONS),$(CHECKS_OUT)/flat/$(session)/session.log)
CHECKS_INSERTION_LOGS := $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/insertion/$(corner)/session.log)
CHECKS_FLAT_INPUTS := $(CHECKS_TOP_NETLIST) $(CHECKS_FINDER_NETLIST) scripts/check_flat_load.tcl \
  $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_TOP_PARASITICS)/$(call checks_pvt,$(corner)).spef \
    $(CHECKS_FINDER_PARASITICS)/$(call checks_pvt,$(corner)).spef)
checks_env = CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECKS_TOP_PARASITICS)/$(call checks_pvt,$(1)).spef \
  CHECK_FINDER_NETLIST=$(CHECKS_FINDER_NETLIST) CHECK_FINDER_SPEF=$(CHECKS_FINDER_PARASITICS)/$(call checks_pvt,$(1)).spef

.PHONY: checks checks-flat-timing checks-insertion checks-utilization checks-channels checks-pll checks-spares \
  checks-faults checks-flat-timing-fault checks-insertion-fault checks-utilization-fault checks-channels-fault \
  checks-pll-fault checks-spares-fault checks-budget-margins checks-budget-margins-fault

checks: checks-flat-timing checks-budget-margins checks-insertion checks-utilization checks-channels checks-pll checks-spares

# netlists for flat timing
$(CHECKS_OUT)/netlist/event_builder.v: $(CHECKS_TOP_ODB) scripts/check_flat_netlist.tcl
	mkdir -p $(@D)
	CHECK_NETLIST=$@ openroad -no_init -exit -db $< scripts/check_flat_netlist.tcl > $@.log 2>&1 || { tail -n 3 $@.log; rm -f $@; exit 1; }
	tail -n 1 $@.log

$(CHECKS_OUT)/netlist/stub_finder.v: $(CHECKS_FINDER_ODB) scripts/check_flat_netlist.tcl
	mkdir -p $(@D)
	CHECK_NETLIST=$@ openroad -no_init -exit -db $< scripts/check_flat_netlist.tcl > $@.log 2>&1 || { tail -n 3 $@.log; rm -f $@; exit 1; }
	tail -n 1 $@.log

# flat timing, one mode and corner a session
# a session that fails still leaves its log, which the summary judges
$(CHECKS_OUT)/flat/%/session.log: $(CHECKS_FLAT_INPUTS) scripts/check_flat_timing.tcl
	mkdir -p $(@D)
	$(call checks_env,$(word 2,$(subst _, ,$*))) CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CHECK_SDC=$(CHECKS_SDC_DIR)/event_builder_$(word 1,$(subst _, ,$*)).sdc CHECK_REPORTS=$(@D) \
	  timeout $(CHECKS_TIMEOUT) sta -no_init -exit -threads 1 scripts/check_flat_timing.tcl > $@.tmp 2>&1; \
	  mv $@.tmp $@; tail -n 1 $@

checks-flat-timing: $(CHECKS_FLAT_LOGS)
	sh scripts/check_flat_timing.sh $^ > $(CHECKS_OUT)/flat/summary.txt; \
	  status=$$?; cat $(CHECKS_OUT)/flat/summary.txt; exit $$status

# least margin to the partition port budgets, per session and placement, from the boundary.tsv of
# each flat timing session, as the RST table of the integration notes (Partition budgets)
CHECKS_RUN_NAME ?= the layouts in $(CHECKS_TOP) and $(CHECKS_FINDER)
checks-budget-margins: $(CHECKS_FLAT_LOGS) scripts/budget_margins.py
	$(or $(PYTHON_EXE),python3) scripts/budget_margins.py $(CHECKS_OUT)/budget_margins.rst "$(CHECKS_RUN_NAME)" \
	  $(foreach session,$(CHECKS_SESSIONS),$(CHECKS_OUT)/flat/$(session)/boundary.tsv)

# insertion delay from the pll output, in func
$(CHECKS_OUT)/insertion/%/session.log: $(CHECKS_FLAT_INPUTS) scripts/check_insertion.tcl
	mkdir -p $(@D)
	$(call checks_env,$*) CHECK_CORNER=$* CHECK_SDC=$(CHECKS_SDC_DIR)/event_builder_func.sdc CHECK_REPORTS=$(@D) \
	  timeout $(CHECKS_TIMEOUT) sta -no_init -exit -threads 1 scripts/check_insertion.tcl > $@.tmp 2>&1; \
	  mv $@.tmp $@; tail -n 1 $@

checks-insertion: $(CHECKS_INSERTION_LOGS)
	status=0; \
	for log in $^; do \
	  grep -E '^      |^(PASS|FAIL)' $$log; \
	  tail -n 1 $$log | grep -q '^PASS  insertion' || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS  insertion delay at $(words $^) corners"; \
	else echo "FAIL  insertion delay"; exit 1; fi

# partition utilization and top channels
# The budget is judged on the placed partition. The final database's figure, with the tree and
# the repairs, is printed beside it and not judged.
checks-utilization: $(CHECKS_FINDER_PLACED) $(CHECKS_FINDER_ODB)
	mkdir -p $(CHECKS_OUT)
	openroad -no_init -exit -db $(CHECKS_FINDER_PLACED) scripts/check_partition_utilization.tcl > $(CHECKS_OUT)/utilization.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|      )' $(CHECKS_OUT)/utilization.log; \
	  openroad -no_init -exit -db $(CHECKS_FINDER_ODB) scripts/check_partition_utilization.tcl > $(CHECKS_OUT)/utilization_final.log 2>&1; \
	  grep -E '^      standard cells' $(CHECKS_OUT)/utilization_final.log | sed -e 's/^      /      final database, not judged: /' -e 's/, limit .*//' || status=1; \
	  exit $$status

checks-channels: $(CHECKS_TOP_ODB)
	mkdir -p $(CHECKS_OUT)
	openroad -no_init -exit -db $< scripts/check_top_channels.tcl > $(CHECKS_OUT)/channels.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|      )' $(CHECKS_OUT)/channels.log; exit $$status

# spare clusters
# The placed partition's spare flops are still free, since they are held only once the tree is built.
include flow/common/spares.mk
checks-spares: $(CHECKS_FINDER_PLACED) $(CHECKS_FINDER_ODB) $(CHECKS_TOP_ODB)
	mkdir -p $(CHECKS_OUT)/spares
	status=0; \
	for entry in placed:$(CHECKS_FINDER_PLACED) final:$(CHECKS_FINDER_ODB) top:$(CHECKS_TOP_ODB); do \
	  name=$${entry%%:*}; odb=$${entry#*:}; \
	  SPARE_FLOPS_FREE=$$([ $$name = placed ] && echo 1 || echo 0) \
	    openroad -no_init -exit -db $$odb scripts/check_spares.tcl > $(CHECKS_OUT)/spares/$$name.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_OUT)/spares/$$name.log | tail -n 1 | grep . || { echo "FAIL  spares: no verdict in $$name.log"; status=1; }; \
	  grep -E '^FAIL  [a-z_]+:' $(CHECKS_OUT)/spares/$$name.log | sed 's/^/      /'; \
	done; \
	exit $$status

# pll keep-out, supply and interface timing
checks-pll: $(CHECKS_TOP_ODB) $(CHECKS_FLAT_LOGS)
	sh scripts/check_pll.sh $(CHECKS_TOP_ODB) $(foreach session,$(CHECKS_SESSIONS),$(CHECKS_OUT)/flat/$(session)/pll.tsv) \
	  > $(CHECKS_OUT)/pll.txt; status=$$?; cat $(CHECKS_OUT)/pll.txt; exit $$status

# fault cases: each passes only if its check fails on the planted fault
checks-faults: checks-flat-timing-fault checks-budget-margins-fault checks-insertion-fault checks-utilization-fault \
  checks-channels-fault checks-pll-fault checks-spares-fault checks-antenna-fault checks-sram-diodes-fault

# planted boundary tables, no layout needed
checks-budget-margins-fault:
	sh tests/cases/budget_margins_fault.sh $(CHECKS_OUT)/fault/budget_margins

checks-flat-timing-fault: $(CHECKS_FLAT_INPUTS)
	$(call checks_env,slow) sh tests/cases/check_flat_timing_fault.sh $(CHECKS_OUT)/fault/flat_timing

checks-insertion-fault: $(CHECKS_FLAT_INPUTS)
	$(call checks_env,slow) sh tests/cases/check_insertion_fault.sh $(CHECKS_OUT)/fault/insertion

checks-utilization-fault: $(CHECKS_FINDER_PLACED)
	sh tests/cases/check_partition_utilization_fault.sh $< $(CHECKS_OUT)/fault/utilization

checks-spares-fault: $(CHECKS_FINDER_ODB)
	sh tests/cases/check_spares_fault.sh $< $(CHECKS_OUT)/fault/spares

checks-channels-fault: $(CHECKS_TOP_ODB)
	sh tests/cases/check_top_channels_fault.sh $< $(CHECKS_OUT)/fault/channels

checks-pll-fault: $(CHECKS_TOP_ODB) $(CHECKS_FLAT_LOGS)
	sh tests/cases/check_pll_fault.sh $< $(CHECKS_OUT)/fault/pll \
	  $(foreach session,$(CHECKS_SESSIONS),$(CHECKS_OUT)/flat/$(session)/pll.tsv)

# the stricter antenna deck on each level's final GDS, with the nets behind each gate over the bar
# signoff's antenna check reads the kit's deck, which takes any diffusion on a net as protection,
# even a driver that only a higher metal joins. make signoff runs each level's deck in the lane
# of that level's checks. The top's GDS holds the partitions, so its run judges them in place too
# (about 20 minutes); the partition's alone takes about 5.
CHECKS_TOP_GDS ?= $(CHECKS_TOP)/6_final.gds
CHECKS_FINDER_GDS ?= $(CHECKS_FINDER)/6_final.gds
.PHONY: checks-antenna checks-antenna-stub_finder checks-antenna-event_builder checks-antenna-fault
checks-antenna:
	status=0; \
	$(MAKE) --no-print-directory checks-antenna-stub_finder || status=1; \
	$(MAKE) --no-print-directory checks-antenna-event_builder || status=1; \
	exit $$status

checks-antenna-stub_finder: $(CHECKS_FINDER_GDS) $(CHECKS_FINDER_ODB)
	scripts/check_antenna_strict.sh $(CHECKS_FINDER_GDS) stub_finder $(CHECKS_OUT)/antenna/stub_finder \
	  "stub_finder=$(CHECKS_FINDER_ODB)"

checks-antenna-event_builder: $(CHECKS_TOP_GDS) $(CHECKS_TOP_ODB) $(CHECKS_FINDER_ODB)
	scripts/check_antenna_strict.sh $(CHECKS_TOP_GDS) event_builder $(CHECKS_OUT)/antenna/event_builder \
	  "event_builder=$(CHECKS_TOP_ODB) stub_finder=$(CHECKS_FINDER_ODB)"

# the judge on planted reports: it fails each fault and passes the clean and the tolerated report
checks-antenna-fault:
	sh tests/cases/check_antenna_strict_fault.sh $(CHECKS_OUT)/fault/antenna

# a diode on the net at every far-driven sram input of the signed partition
.PHONY: checks-sram-diodes checks-sram-diodes-fault
checks-sram-diodes: $(CHECKS_FINDER_ODB)
	mkdir -p $(CHECKS_OUT)
	openroad -no_init -exit -db $< scripts/check_sram_diodes.tcl > $(CHECKS_OUT)/sram_diodes.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|      )' $(CHECKS_OUT)/sram_diodes.log; \
	  grep -q '^PASS  sram diodes' $(CHECKS_OUT)/sram_diodes.log || status=1; exit $$status

checks-sram-diodes-fault: $(CHECKS_FINDER_ODB)
	sh tests/cases/check_sram_diodes_fault.sh $< $(CHECKS_OUT)/fault/sram_diodes

# the LEF's antenna values on a small block with planted faults
.PHONY: checks-antenna-lef-fault
checks-antenna-lef-fault:
	sh tests/cases/check_antenna_lef_fault.sh $(CHECKS_OUT)/fault/antenna_lef

# output loads of the partition's view, from the top's routed load at every placement
# The generated file is committed and read by the flow, so the top's folders are needed only to
# write it again.
LOADS_TOP ?= build/event_builder
LOADS_RUN ?= $(LOADS_TOP)
LOADS_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib views/clock_pll_slow.lib \
  $(LOADS_TOP)/partition/results/ihp-sg13g2/stub_finder/base/stub_finder_slow.lib
partition_loads = LOADS_SPEF=$(LOADS_TOP)/$(2)/parasitics/slow_1p08V_125C.spef LOADS_LIBS="$(LOADS_LIBS)" \
  LOADS_TABLE=$(CHECKS_OUT)/loads/$(1).tsv openroad -no_init -exit -threads 1 \
  -db $(LOADS_TOP)/results/ihp-sg13g2/event_builder/$(1)/6_final.odb scripts/partition_loads.tcl \
  > $(CHECKS_OUT)/loads/$(1).log 2>&1 || { tail -n 3 $(CHECKS_OUT)/loads/$(1).log; exit 1; }
.PHONY: partition-loads
partition-loads:
	mkdir -p $(CHECKS_OUT)/loads
	$(call partition_loads,$(TOP_SIGNED),so_$(TOP_SIGNED))
	$(call partition_loads,base,so)
	tclsh scripts/partition_loads_sdc.tcl constraints/stub_finder_loads.sdc \
	  "$(LOADS_RUN), event_builder $(TOP_SIGNED) and base on sign-off's slow extraction" \
	  $(CHECKS_OUT)/loads/$(TOP_SIGNED).tsv $(CHECKS_OUT)/loads/base.tsv

# routed layouts with the spare clusters marked
# The inputs are not prerequisites, so that a missing database fails here and does not start a flow.
PICTURES_FINDER ?= $(CHECKS_FINDER)
PICTURES_TOP ?= $(CHECKS_TOP)
PICTURES_OUT ?= build/pictures
.PHONY: pictures pictures-stub_finder pictures-event_builder pictures-fault
pictures:
	status=0; \
	$(MAKE) --no-print-directory pictures-stub_finder || status=1; \
	$(MAKE) --no-print-directory pictures-event_builder || status=1; \
	exit $$status

pictures-stub_finder:
	scripts/spare_picture.sh $(PICTURES_FINDER) stub_finder $(PICTURES_OUT)/stub_finder_routed_spares.png

pictures-event_builder:
	scripts/spare_picture.sh $(PICTURES_TOP) event_builder $(PICTURES_OUT)/event_builder_routed_spares.png

pictures-fault:
	sh tests/cases/spare_picture_fault.sh $(PICTURES_FINDER) $(PICTURES_OUT)/fault

# one path of the flat top with its clock paths expanded, for tracing a slack to its parts
# make trace-path TRACE_MODE=scan TRACE_CORNER=fast TRACE_NAME=reset TRACE_ARGS="-path_delay min -to PIN"
TRACE_MODE ?= func
TRACE_CORNER ?= slow
TRACE_NAME ?= path
.PHONY: trace-path
trace-path: $(CHECKS_FLAT_INPUTS) scripts/trace_path.tcl
	$(call checks_env,$(TRACE_CORNER)) CHECK_MODE=$(TRACE_MODE) CHECK_CORNER=$(TRACE_CORNER) \
	  CHECK_SDC=$(CHECKS_SDC_DIR)/event_builder_$(TRACE_MODE).sdc TRACE_ARGS="$(TRACE_ARGS)" \
	  TRACE_REPORT=$(CHECKS_OUT)/trace/$(TRACE_NAME)_$(TRACE_MODE)_$(TRACE_CORNER).rpt \
	  timeout $(CHECKS_TIMEOUT) sta -no_init -exit -threads 1 scripts/trace_path.tcl
