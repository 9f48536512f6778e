SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: help function mutants ci tools

help:
	@echo "make function   lock, design and bench checks of both levels"
	@echo "make mutants    mutation check of the top bench"
	@echo "make ci         everything that runs on each landing"
	@echo "make signoff    both levels from the RTL to GDS, the sign-off runs and the project's own checks"

include flow/common/eco.mk
include flow/common/antenna.mk
-include flow/stub_finder.mk
-include flow/event_builder.mk
-include checks.mk
-include verification.mk
-include flow/handoff.mk

tools:
	@for tool in $(SIGNOFF) openroad yosys verilator iverilog klayout; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

function: tools
	$(SIGNOFF) run signoff/event_builder.toml --only lock,design,bench --out $(CI_OUT)/event_builder_function
	$(SIGNOFF) run signoff/stub_finder.toml --only lock,design,bench --out $(CI_OUT)/stub_finder_function

mutants: tools
	$(SIGNOFF) run signoff/event_builder.toml --only mutants -j 6 --out $(CI_OUT)/event_builder_mutants

CI_STEPS := function coverage four-state four-state-fault merger-wait bench-fault secded mutants stub_finder-ci stub_finder-place stub_finder-check-floorplan \
  stub_finder-check-floorplan-fault stub_finder-check-logs-fault stub_finder-early event_builder-synth \
  event_builder-early checks-antenna-fault checks-antenna-lef-fault handoff-sources handoff-sources-fault \
  checks-budget-margins-fault

ci: tools
	scripts/ci.sh $(CI_STEPS)

# sign-off
# Both levels are built from the RTL, the partition first since the top reads its views, and the
# hand-off views are written from the final layouts. scripts/signoff.sh runs the steps in lanes, the
# simulations and the partition's sign-off beside the top's layout. The sign-off runs exit with 1 on
# FAIL, so every step runs and the summary line counts them; step logs are in build/signoff/steps.
.PHONY: signoff signoff-stub_finder signoff-event_builder
signoff: tools
	scripts/signoff.sh

# the partition's run shares the machine with the top's flow, the top's with its own checks; a
# release passes SIGNOFF_FLAGS=--release, under which an open item fails
SIGNOFF_FLAGS ?=
signoff-stub_finder:
	$(SIGNOFF) run signoff/stub_finder.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/stub_finder

signoff-event_builder:
	$(SIGNOFF) run signoff/event_builder.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/event_builder

# the figures of runs/signoff.csv, renewed from the layouts in build/ (--record cannot be combined
# with --release); one level after the other, since both write the same file
.PHONY: record
record: tools
	status=0; \
	$(SIGNOFF) run signoff/stub_finder.toml -j 4 --record --out build/signoff/stub_finder_record || status=1; \
	$(SIGNOFF) run signoff/event_builder.toml -j 12 --record --out build/signoff/event_builder_record || status=1; \
	exit $$status
