# post-route repair round, shared by both levels
# A round reads a routed variant with sign-off's parasitics and writes a new variant, whose results
# folder then holds the whole set of final files. With ECO_MEND given, a session of its own first
# lists the pins that the round before left over their limits, and the round mends only those.
# A round in another mode loads its own SDC (LOAD_SDC) in place of the routed variant's, since
# constraints once read cannot be removed in the session. Its database is then written with that
# mode's constraints, which the final report and the next round must not read: the routed
# variant's SDC replaces them. In scan the report's metrics never ended (run ev-r6).
# $(call eco_round,FLOW,FROM,TO,VARIANT,SDC,SPEF,MEND,SETTINGS,SCRIPT[,LOAD_SDC[,LIST_SETTINGS]])
define eco_round
	mkdir -p $(3)
	cp $(2)/6_final.odb $(3)/5_eco.odb
	cp $(or $(strip $(10)),$(2)/6_final.sdc) $(3)/5_eco.sdc
	cp $(2)/6_final.sdc $(3)/6_final.sdc
	cp $(2)/1_2_yosys.v $(2)/1_2_yosys.sdc $(3)/
	$(if $(strip $(7)),$(1) FLOW_VARIANT=$(4) CORNERS="slow fast typ" ECO_SDC=$(strip $(5)) ECO_SPEF=$(abspath $(strip $(6))) \
	  ECO_VIOLATORS=$(3)/violators.txt $(strip $(11)) RUN_SCRIPT=$(CURDIR)/flow/common/eco_violators.tcl \
	  RUN_LOG_NAME_STEM=6_0_violators run)
	$(1) FLOW_VARIANT=$(4) ECO_SDC=$(strip $(5)) ECO_SPEF=$(abspath $(strip $(6))) ECO_VIOLATORS=$(3)/violators.txt \
	  $(if $(strip $(7)),ECO_MEND=1) $(strip $(8)) RUN_SCRIPT=$(9) RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(3)/6_1_fill.odb
	$(if $(strip $(10)),cp $(2)/6_final.sdc $(3)/6_1_fill.sdc)
	$(1) FLOW_VARIANT=$(4) do-6_report do-gds
endef
