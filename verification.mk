VERIF_OUT := build/verif
VERIF_JOBS ?= 2
SCAN_FINDER_NETLIST ?= build/stub_finder/results/ihp-sg13g2/stub_finder/$(FINDER_SIGNED)/6_final.v
SCAN_TOP_NETLIST ?= build/event_builder/results/ihp-sg13g2/event_builder/$(TOP_SIGNED)/6_final.v

.PHONY: coverage four-state four-state-fault scan-shift-stub_finder scan-shift-event_builder scan-shift-fault wrap merger-wait \
  bench-fault secded mutant-proofs mutant-proofs-fault

coverage: tools
	$(SIGNOFF) run signoff/event_builder.toml --only coverage -j $(VERIF_JOBS) --out $(VERIF_OUT)/cov_top
	$(SIGNOFF) run signoff/stub_finder.toml --only coverage -j $(VERIF_JOBS) --out $(VERIF_OUT)/cov_finder

four-state: tools
	scripts/sim/four_state.sh $(VERIF_OUT)/four_state

four-state-fault: tools
	tests/cases/four_state_fault.sh $(VERIF_OUT)/four_state_fault

# the top's chains run through the partition netlist, placed four times
scan-shift-stub_finder: tools
	scripts/sim/scan_shift.sh $(VERIF_OUT)/scan_stub_finder stub_finder 2 $(SCAN_FINDER_NETLIST)

scan-shift-event_builder: tools
	scripts/sim/scan_shift.sh $(VERIF_OUT)/scan_event_builder event_builder 8 $(SCAN_TOP_NETLIST) $(SCAN_FINDER_NETLIST)

scan-shift-fault: tools
	tests/cases/scan_shift_fault.sh $(VERIF_OUT)/scan_shift_fault $(SCAN_FINDER_NETLIST)

# the block and crossing counters started just short of their wrap, with its planted fault
wrap: tools
	scripts/sim/wrap.sh $(VERIF_OUT)/wrap

# the merger's queue-full wait, driven through the merger's own ports, with its planted mutants
merger-wait: tools
	scripts/sim/merger_wait.sh $(VERIF_OUT)/merger_wait

# the bench on RTL copies with planted faults in the reset of two partition registers, the forward
# buffers and the correlator's window match, each of which must fail its run
bench-fault: tools
	tests/cases/bench_fault.sh $(VERIF_OUT)/bench_fault

# every single and double error through the ring's code, with mutant 10 of the partition's draw
secded: tools
	scripts/sim/secded.sh $(VERIF_OUT)/secded

# equivalence of the surviving mutants of a sign-off run with the RTL, one proof file each, against
# the mutants folder of the level that drew it
SIGNOFF_MUTANTS ?= build/signoff/event_builder/mutants
SIGNOFF_FINDER_MUTANTS ?= build/signoff/stub_finder/mutants
mutant-proofs: tools
	@failed=0; for proof in scripts/formal/proofs/*.cfg; do \
	  case $$(sed -n 's/^LEVEL=//p' $$proof) in \
	    event_builder) mutants=$(SIGNOFF_MUTANTS) ;; \
	    stub_finder)   mutants=$(SIGNOFF_FINDER_MUTANTS) ;; \
	    *)             echo "$$proof: no LEVEL"; failed=1; continue ;; \
	  esac; \
	  scripts/formal/mutant_equiv.sh $$proof $$mutants $(VERIF_OUT)/mutant_proofs || failed=1; \
	done; exit $$failed

mutant-proofs-fault: tools
	tests/cases/mutant_equiv_fault.sh $(VERIF_OUT)/mutant_proofs_fault $(SIGNOFF_MUTANTS) $(SIGNOFF_FINDER_MUTANTS)
