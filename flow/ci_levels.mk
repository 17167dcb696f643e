# CI of every level: the early sign-off run, and the placed checks of the delivered level

# $(call ci_early,LEVEL,INPUT). A run that exits 0 with another verdict than SIGNOFF PARTIAL, such
# as SIGNOFF OPEN, fails as well.
ci_early = signoff run signoff/$(1).toml --early $(2) --out build/signoff/ci-early-$(1) && \
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PARTIAL")' \
	    build/signoff/ci-early-$(1)/report.json || { echo "$(1): the early run is not SIGNOFF PARTIAL"; exit 1; }

.PHONY: ci-early-eco1 ci-early-revb ci-early-f83 ci-early-revc ci-early-revc-metal ci-early-revc1 ci-revc1-flow ci-revc1-equiv

# levels that CI does not place, on their synthesized netlists
ci-early-eco1: $(ECO1_DIR)/1_synth.v
	$(call ci_early,beas_rre_eco1,$<)

ci-early-revb: $(REVB_DIR)/1_synth.v
	$(call ci_early,beas_rre_revb,$<)

ci-early-f83: $(F83_DIR)/1_synth.v
	$(call ci_early,beas_rre_f83,$<)

ci-early-revc-metal: $(F83_DIR)/1_synth.v
	$(call ci_early,beas_rre_revc_metal,$<)

# levels that CI places
ci-early-revc: $(REVC_DIR)/3_place.odb
	$(call ci_early,beas_rre_revc,$(REVC_DIR)/3_place.def)

ci-early-revc1: $(REVC1_CI)/1_patch.odb
	$(call ci_early,beas_rre_revc1,$(REVC1_CI)/1_patch.def)

# revision C1 on revision C's placed layout
REVC1_CI_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl flow/revc/settings.tcl \
	--limits signoff/beas_rre_revc.limits.toml --lef $(CELL_LEF) $(SRAM_LEF)

ci-revc1-flow: $(REVC1_CI)/1_patch.odb
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_SDC=$(F83_SDC_DIR)/beas_rre_$$mode.sdc CHECK_SPARES=spare_ FLOW_IN=$< \
	  $(PNR) -log $(REVC1_CI)/ci_checks_$$mode.log flow/ci_checks.tcl > /dev/null 2>&1 \
	    || { grep -E 'ci_checks|ERROR|Error' $(REVC1_CI)/ci_checks_$$mode.log | tail -40; exit 1; }; \
	  grep 'ci_checks:' $(REVC1_CI)/ci_checks_$$mode.log; \
	done
	$(REVC1_CI_FLOORPLAN) --def $(REVC1_CI)/1_patch.def

# equivalence of the placed netlist with the mended RTL
ci-revc1-equiv: $(REVC1_CI)/1_patch.odb $(REVC1_SRC)/rtl/applied
	EQUIV_DIR=$(REVC1_CI)/equiv EQUIV_NETLIST=$(REVC1_CI)/1_patch.v EQUIV_TOP=$(TOP) EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIB)" \
	EQUIV_RTL="$(REVC1_RTL_FILES)" EQUIV_SCAN=1 $(EQUIV)
