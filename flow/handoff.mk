# hand-off views
# Each target checks its inputs first and stops on a missing one. Tool sessions run on one
# thread and sign-off's extraction on three, and the targets run one after the other.
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_SCRATCH := $(CURDIR)/build/handoff_scratch
HANDOFF_TOP_RESULTS ?= $(CURDIR)/build/event_builder/results/ihp-sg13g2/event_builder/$(TOP_SIGNED)
HANDOFF_FINDER_RESULTS ?= $(CURDIR)/build/stub_finder/results/ihp-sg13g2/stub_finder/$(FINDER_SIGNED)
# the partition's views that the top was built and signed off with
HANDOFF_FINDER_ABSTRACT ?= $(CURDIR)/build/event_builder/partition/results/ihp-sg13g2/stub_finder/base
HANDOFF_SIGNOFF ?= $(or $(SIGNOFF),signoff)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
HANDOFF_CORNERS := slow typ fast
HANDOFF_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
HANDOFF_COMPARE_PORTS := clk_ref pll_enable pll_config[0] pll_lock fe0_data[0] fc_resync ser_data[0] axi_wdata[0] axi_rdata[0]

# corners
# sign-off names its parasitics after the standard cells' corners, and the kit's fast sram view is at -55 C
handoff_pvt_slow := slow_1p08V_125C
handoff_pvt_typ := typ_1p20V_25C
handoff_pvt_fast := fast_1p32V_m40C
handoff_sram_pvt_slow := slow_1p08V_125C
handoff_sram_pvt_typ := typ_1p20V_25C
handoff_sram_pvt_fast := fast_1p32V_m55C
handoff_stdcell_lib = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(handoff_pvt_$(1)).lib
handoff_libs_event_builder = $(call handoff_stdcell_lib,$(1)) $(CURDIR)/views/clock_pll_$(1).lib \
  $(HANDOFF_FINDER_ABSTRACT)/stub_finder_$(1).lib
handoff_libs_stub_finder = $(call handoff_stdcell_lib,$(1)) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(HANDOFF_SRAM)_$(handoff_sram_pvt_$(1)).lib

# levels
handoff_results_event_builder = $(HANDOFF_TOP_RESULTS)
handoff_results_stub_finder = $(HANDOFF_FINDER_RESULTS)
handoff_cells_event_builder := --cell stub_finder=4 --cell $(HANDOFF_SRAM)=16 --cell clock_pll=1 --pll clock_pll views/clock_pll.lef
handoff_cells_stub_finder := --cell $(HANDOFF_SRAM)=4
handoff_vars_event_builder = -D top=$(HANDOFF_TOP_RESULTS) -D finder=$(HANDOFF_FINDER_RESULTS) -D abstract=$(HANDOFF_FINDER_ABSTRACT)
handoff_vars_stub_finder = -D finder=$(HANDOFF_FINDER_RESULTS)
handoff_supplies_event_builder := VDD VSS VDD_PLL VSS_PLL
handoff_supplies_stub_finder := VDD VSS
handoff_keepout_event_builder := clock_pll
handoff_keepout_stub_finder :=
handoff_sdc_event_builder := event_builder_func.sdc event_builder_bypass.sdc event_builder_scan.sdc
handoff_sdc_stub_finder := stub_finder_func.sdc stub_finder_bypass.sdc stub_finder_scan.sdc stub_finder_ports.sdc \
  stub_finder_budgets.tcl stub_finder_loads.sdc
# the files of each mode, in the order sign-off reads them
HANDOFF_MODES := func bypass scan
handoff_mode_event_builder = event_builder_$(1).sdc
handoff_mode_stub_finder = stub_finder_$(1).sdc stub_finder_ports.sdc

handoff_need = @for file in $(1); do test -s "$$file" || { echo "missing input: $$file"; exit 1; }; done

.PHONY: handoff handoff-event_builder handoff-stub_finder handoff-clock_pll handoff-compare handoff-clean
.NOTPARALLEL: handoff handoff-event_builder handoff-stub_finder

# the partition handed off must be the one whose views the top was built with
handoff: handoff-event_builder handoff-stub_finder handoff-clock_pll handoff-compare
	$(call handoff_need,$(HANDOFF_FINDER_ABSTRACT)/stub_finder.lef $(HANDOFF)/stub_finder/stub_finder.lef)
	for lef in $(HANDOFF_FINDER_ABSTRACT)/stub_finder.lef $(HANDOFF)/stub_finder/stub_finder.lef; do \
	  { grep -m1 '^ *SIZE' $$lef; grep '^ *PIN ' $$lef | sort; } | md5sum; \
	done | uniq | test $$(wc -l) -eq 1 || { echo "stub_finder differs in size or pins from its views in the top"; exit 1; }
	cd $(HANDOFF) && { \
	  echo "top $(HANDOFF_TOP_RESULTS)"; \
	  echo "partition $(HANDOFF_FINDER_RESULTS)"; \
	  echo "partition views in the top $(HANDOFF_FINDER_ABSTRACT)"; \
	  echo "scripts $$(git -C $(CURDIR) describe --always --dirty)"; \
	  echo; \
	  find . -type f ! -name MANIFEST.txt | sort | xargs sha256sum | while read sum file; do \
	    echo "$$file $$(stat -c %s $$file) $$sum"; \
	  done; \
	} > MANIFEST.txt
	@echo "hand-off views in $(HANDOFF), listed in MANIFEST.txt"

handoff-clean:
	rm -rf $(HANDOFF) $(HANDOFF_SCRATCH)

# one level
# LEVEL is event_builder or stub_finder
define handoff_level
.PHONY: handoff-$(1)-gds handoff-$(1)-spef handoff-$(1)-sdc handoff-$(1)-lef handoff-$(1)-netlist handoff-$(1)-lib \
  handoff-$(1)-sources
handoff-$(1): handoff-$(1)-gds handoff-$(1)-spef handoff-$(1)-sdc handoff-$(1)-lef handoff-$(1)-netlist handoff-$(1)-lib

handoff-$(1)-gds:
	$$(call handoff_need,$$(handoff_results_$(1))/6_final.gds)
	mkdir -p $(HANDOFF)/$(1)
	cp $$(handoff_results_$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	$(HANDOFF_PYTHON) scripts/handoff/gds_contents.py $(HANDOFF)/$(1)/$(1).gds $(1) $(HANDOFF_LAYER_MAP) \
	  $(HANDOFF)/$(1)/$(1)_gds.txt $$(handoff_cells_$(1))

# parasitics from sign-off's own extraction of the final layout
handoff-$(1)-spef:
	$$(call handoff_need,$$(handoff_results_$(1))/6_final.odb)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_SCRATCH)
	$(HANDOFF_SIGNOFF) run signoff/$(1).toml $$(handoff_vars_$(1)) --only parasitics -j 3 --out $(HANDOFF_SCRATCH)/$(1)_parasitics
	$(HANDOFF_PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")' \
	  $(HANDOFF_SCRATCH)/$(1)_parasitics/report.json
	for corner in $(HANDOFF_CORNERS); do \
	  case $$$$corner in slow) pvt=$(handoff_pvt_slow);; typ) pvt=$(handoff_pvt_typ);; fast) pvt=$(handoff_pvt_fast);; esac; \
	  test -s $(HANDOFF_SCRATCH)/$(1)_parasitics/parasitics/$$$$pvt.spef || { echo "no $$$$pvt.spef from sign-off"; exit 1; }; \
	  cp $(HANDOFF_SCRATCH)/$(1)_parasitics/parasitics/$$$$pvt.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef; \
	done

# every file that the mode constraints source from their folder is in the list that is copied
handoff-$(1)-sources:
	$(HANDOFF_PYTHON) scripts/check_handoff_sources.py $(1) constraints $$(handoff_sdc_$(1))

# mode constraints, with the sign-off helper that they source copied beside them
handoff-$(1)-sdc: handoff-$(1)-sources
	$$(call handoff_need,$$(addprefix constraints/,$$(handoff_sdc_$(1))) /opt/signoff/sdc.tcl)
	rm -rf $(HANDOFF)/$(1)/sdc
	mkdir -p $(HANDOFF)/$(1)/sdc $(HANDOFF_SCRATCH)
	cp $$(addprefix constraints/,$$(handoff_sdc_$(1))) /opt/signoff/sdc.tcl $(HANDOFF)/$(1)/sdc/
	sed -i 's|^source /opt/signoff/sdc.tcl$$$$|source [file join [file dirname [info script]] sdc.tcl]|' $(HANDOFF)/$(1)/sdc/*.sdc
	! grep -n '^ *source */\|/opt/\|::env' $(HANDOFF)/$(1)/sdc/*.sdc
	$$(foreach mode,$(HANDOFF_MODES),\
	  HANDOFF_DB=$$(handoff_results_$(1))/6_final.odb HANDOFF_LIBS="$$(call handoff_libs_$(1),slow)" \
	    HANDOFF_SDC="$$(addprefix $(HANDOFF)/$(1)/sdc/,$$(call handoff_mode_$(1),$$(mode)))" \
	    $(HANDOFF_OPENROAD) scripts/handoff/sdc_check.tcl > $(HANDOFF_SCRATCH)/$(1)_sdc_$$(mode).log 2>&1 || \
	    { tail -5 $(HANDOFF_SCRATCH)/$(1)_sdc_$$(mode).log; exit 1; }$$(newline)\
	  tail -1 $(HANDOFF_SCRATCH)/$(1)_sdc_$$(mode).log$$(newline))

# Antenna values come from the final database. At the top, the partition's values are those of
# the abstract that the top was built with, and the PLL's are its stand-in views' own.
handoff-$(1)-lef:
	$$(call handoff_need,$$(handoff_results_$(1))/6_final.odb $(HANDOFF_TECH_LEF) \
	  $(if $(filter event_builder,$(1)),$(HANDOFF_FINDER_ABSTRACT)/stub_finder.lef))
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_SCRATCH)
	HANDOFF_DB=$$(handoff_results_$(1))/6_final.odb HANDOFF_LEF=$(HANDOFF_SCRATCH)/$(1)_raw.lef \
	  HANDOFF_FACTS=$(HANDOFF_SCRATCH)/$(1)_facts.txt HANDOFF_ANTENNA=$(HANDOFF_SCRATCH)/$(1)_antenna.txt \
	  HANDOFF_KEEPOUT_MASTER=$$(handoff_keepout_$(1)) $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl
	$(HANDOFF_PYTHON) scripts/antenna_lef.py $(HANDOFF_SCRATCH)/$(1)_raw.lef $(HANDOFF_SCRATCH)/$(1)_antenna.txt \
	  $(HANDOFF_SCRATCH)/$(1)_antenna.lef $(HANDOFF_SCRATCH)/$(1)_antenna_summary.txt \
	  $(if $(filter event_builder,$(1)),--lef $(HANDOFF_FINDER_ABSTRACT)/stub_finder.lef --stand-in clock_pll)
	$(HANDOFF_PYTHON) scripts/handoff/abstract_lef.py $(HANDOFF_SCRATCH)/$(1)_antenna.lef $(HANDOFF_SCRATCH)/$(1)_facts.txt \
	  $(HANDOFF_TECH_LEF) $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_lef.txt --supplies $$(handoff_supplies_$(1))
	HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef HANDOFF_FACTS=$(HANDOFF_SCRATCH)/$(1)_facts.txt \
	  $(HANDOFF_OPENROAD) scripts/handoff/lef_check.tcl
	$$(call antenna_readback,$(HANDOFF)/$(1)/$(1).lef,$(HANDOFF_SCRATCH),$(HANDOFF_SCRATCH)/$(1)_antenna_readback.log,\
	  $(HANDOFF_TECH_LEF))
	tail -1 $(HANDOFF_SCRATCH)/$(1)_antenna_readback.log

handoff-$(1)-netlist:
	$$(call handoff_need,$$(handoff_results_$(1))/6_final.odb)
	mkdir -p $(HANDOFF)/$(1)
	HANDOFF_DB=$$(handoff_results_$(1))/6_final.odb HANDOFF_VERILOG=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_PG_VERILOG=$(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF_OPENROAD) scripts/handoff/netlist.tcl

# timing models, one corner a session with that corner's parasitics, from the func constraints
# without driving cells
# With several corners loaded the fast model gets the slow delays, and a driving cell on the
# clock would put its delay into every arc. The top's model carries the forwarded clock
# clk_axi_out as an arc from that output to itself, which OpenSTA drops with warning 1212 on
# reading, so the read-back lets that warning alone through.
handoff-$(1)-lib:
	$$(call handoff_need,$$(handoff_results_$(1))/6_final.odb $$(foreach corner,$(HANDOFF_CORNERS),\
	  $(HANDOFF)/$(1)/$(1)_$$(corner).spef $$(call handoff_libs_$(1),$$(corner))) \
	  $$(addprefix $(HANDOFF)/$(1)/sdc/,$$(call handoff_mode_$(1),func)))
	rm -rf $(HANDOFF_SCRATCH)/$(1)_model_sdc
	cp -r $(HANDOFF)/$(1)/sdc $(HANDOFF_SCRATCH)/$(1)_model_sdc
	sed -i '/^set_driving_cell/d' $(HANDOFF_SCRATCH)/$(1)_model_sdc/*.sdc
	! grep -n 'set_driving_cell' $(HANDOFF_SCRATCH)/$(1)_model_sdc/*.sdc
	$$(foreach corner,$(HANDOFF_CORNERS),\
	  HANDOFF_DB=$$(handoff_results_$(1))/6_final.odb HANDOFF_LIBS="$$(call handoff_libs_$(1),$$(corner))" \
	    HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$$(corner).spef \
	    HANDOFF_SDC="$$(addprefix $(HANDOFF_SCRATCH)/$(1)_model_sdc/,$$(call handoff_mode_$(1),func))" \
	    HANDOFF_CELL=$(1) HANDOFF_CORNER=$$(corner) HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$$(corner).lib \
	    $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_SCRATCH)/$(1)_model_$$(corner).log 2>&1 || \
	    { tail -5 $(HANDOFF_SCRATCH)/$(1)_model_$$(corner).log; exit 1; }$$(newline))
	HANDOFF_LIBS="$$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$$(corner).lib)" \
	  sta -no_init -exit scripts/handoff/read_liberty.tcl > $(HANDOFF_SCRATCH)/$(1)_read_liberty.log 2>&1
	! grep -i 'error\|warning' $(HANDOFF_SCRATCH)/$(1)_read_liberty.log | grep -v '^Warning 1212: .*timing group from output port'
	$(HANDOFF_PYTHON) scripts/handoff/liberty.py $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$$(corner).lib) \
	  > $(HANDOFF)/$(1)/$(1)_lib.txt
	cat $(HANDOFF)/$(1)/$(1)_lib.txt
endef

define newline


endef

$(eval $(call handoff_level,event_builder))
$(eval $(call handoff_level,stub_finder))

# pll stand-ins
handoff-clock_pll:
	$(call handoff_need,views/clock_pll.lef $(foreach corner,$(HANDOFF_CORNERS),views/clock_pll_$(corner).lib) \
	  views/clock_pll_model.sv)
	rm -rf $(HANDOFF)/clock_pll
	mkdir -p $(HANDOFF)/clock_pll
	cp views/clock_pll.lef $(foreach corner,$(HANDOFF_CORNERS),views/clock_pll_$(corner).lib) views/clock_pll_model.sv \
	  $(HANDOFF)/clock_pll/
	cp scripts/handoff/clock_pll_README.txt $(HANDOFF)/clock_pll/README.txt

# the top's slow model against flat timing of the routed top
handoff-compare:
	$(call handoff_need,$(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF)/event_builder/event_builder_slow.lib \
	  $(HANDOFF)/event_builder/event_builder_slow.spef $(call handoff_libs_event_builder,slow) \
	  $(HANDOFF_SCRATCH)/event_builder_model_sdc/event_builder_func.sdc)
	HANDOFF_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_LIBS="$(call handoff_libs_event_builder,slow)" \
	  HANDOFF_SPEF=$(HANDOFF)/event_builder/event_builder_slow.spef \
	  HANDOFF_SDC=$(HANDOFF_SCRATCH)/event_builder_model_sdc/event_builder_func.sdc \
	  HANDOFF_PORTS="$(HANDOFF_COMPARE_PORTS)" HANDOFF_ABSTRACTS=stub_finder HANDOFF_OUT=$(HANDOFF_SCRATCH)/compare_flat.tsv \
	  $(HANDOFF_OPENROAD) scripts/handoff/compare_flat.tcl > $(HANDOFF_SCRATCH)/compare_flat.log 2>&1 || \
	  { tail -5 $(HANDOFF_SCRATCH)/compare_flat.log; exit 1; }
	$(HANDOFF_PYTHON) scripts/handoff/compare.py $(HANDOFF)/event_builder/event_builder_slow.lib \
	  $(HANDOFF_SCRATCH)/compare_flat.tsv $(HANDOFF_SCRATCH)/event_builder_model_sdc/event_builder_func.sdc \
	  $(HANDOFF)/event_builder/model_compare.txt

# the sourced-files check of both levels (no layout needed), and the check failing on the
# partition's list without its output loads
.PHONY: handoff-sources handoff-sources-fault
handoff-sources: handoff-stub_finder-sources handoff-event_builder-sources

handoff-sources-fault:
	@if $(HANDOFF_PYTHON) scripts/check_handoff_sources.py stub_finder constraints \
	    $(filter-out stub_finder_loads.sdc,$(handoff_sdc_stub_finder)); then \
	  echo "FAIL  handoff sources fault: a list without stub_finder_loads.sdc passed"; exit 1; \
	else echo "PASS  handoff sources fault: a list without stub_finder_loads.sdc fails"; fi
