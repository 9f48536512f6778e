SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: help function mutants ci tools

help:
	@echo "make function   lock, design and bench checks of both levels"
	@echo "make mutants    mutation check of the top bench"
	@echo "make ci         everything that runs on each landing"

-include flow/stub_finder.mk
-include flow/event_builder.mk

tools:
	@for tool in $(SIGNOFF) openroad yosys verilator iverilog klayout; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

function: tools
	$(SIGNOFF) run signoff/event_builder.toml --only lock,design,bench --out $(CI_OUT)/event_builder_function
	$(SIGNOFF) run signoff/stub_finder.toml --only lock,design,bench --out $(CI_OUT)/stub_finder_function

mutants: tools
	$(SIGNOFF) run signoff/event_builder.toml --only mutants -j 6 --out $(CI_OUT)/event_builder_mutants

CI_STEPS := function mutants stub_finder-ci stub_finder-place stub_finder-check-floorplan \
  stub_finder-check-floorplan-fault stub_finder-check-logs-fault stub_finder-early event_builder-synth \
  event_builder-early

ci: tools
	scripts/ci.sh $(CI_STEPS)
