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

CI_STEPS := function coverage four-state four-state-fault merger-wait mutants stub_finder-ci stub_finder-place stub_finder-check-floorplan \
  stub_finder-check-floorplan-fault stub_finder-check-logs-fault stub_finder-early event_builder-synth \
  event_builder-early

ci: tools
	scripts/ci.sh $(CI_STEPS)

# sign-off
# Both levels are built from the RTL, the partition first since the top reads its views. The
# sign-off runs exit with 1 on FAIL, so every step runs and the summary line counts them.
SIGNOFF_STEPS := stub_finder-signed event_builder-abstract event_builder-signed signoff-stub_finder \
  signoff-event_builder checks checks-faults scan-shift-stub_finder scan-shift-event_builder scan-shift-fault \
  four-state four-state-fault merger-wait wrap

.PHONY: signoff signoff-stub_finder signoff-event_builder
signoff: tools
	STEP_LOGS=build/signoff/steps STEP_LABEL=signoff scripts/ci.sh $(SIGNOFF_STEPS)

signoff-stub_finder:
	$(SIGNOFF) run signoff/stub_finder.toml --out build/signoff/stub_finder

signoff-event_builder:
	$(SIGNOFF) run signoff/event_builder.toml --out build/signoff/event_builder
