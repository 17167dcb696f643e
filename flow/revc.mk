# Revision C (release 1.4): the 83.2 MHz grade laid out anew with spare cell clusters for metal-only
# changes. Synthesis and the floorplan are the grade's (build/f83 up to 2_4_pdn); placement and the
# clock trees have scripts of their own in flow/revc/, whose settings.tcl holds what differs.

REVC_DIR := build/revc
REVC_FLOW := $(REVC_DIR)/flow
REVC_REPORTS := $(REVC_FLOW)/reports

# layout stages, each from the database before it: $(call revc_stage,NAME,INPUT,SCRIPT,MORE INPUTS,ENVIRONMENT)
REVC_COMMON := $(F83_COMMON) flow/revc/settings.tcl flow/revc/spares.tcl flow/revc/spare_cluster.tsv flow/revc/clock.tcl

define revc_stage
$(REVC_FLOW)/$(1).sum: FORCE $(2) $(4) $(VIEWS)
	@flow/stamp.sh $$@ $(2) $(3) $(REVC_COMMON) $(F83_SDC_FILES) $(VIEWS) $(4)

$(REVC_DIR)/$(1).odb: $(REVC_FLOW)/$(1).sum
	$(5) FUNC_SDC=$(F83_SDC_DIR)/beas_rre_func.sdc FLOW_DIR=$(REVC_FLOW) FLOW_IN=$(2) FLOW_OUT=$(REVC_DIR)/$(1) \
	$(PNR) -log $(REVC_FLOW)/$(1).log $(3) > /dev/null 2>&1 || { tail -30 $(REVC_FLOW)/$(1).log; exit 1; }
endef

$(eval $(call revc_stage,3_place,$(F83_DIR)/2_4_pdn.odb,flow/revc/place.tcl))
$(eval $(call revc_stage,4_cts,$(REVC_DIR)/3_place.odb,flow/revc/cts.tcl,$(LAYER_RC)))
$(eval $(call revc_stage,5_1_grt,$(REVC_DIR)/4_cts.odb,flow/revc/grt.tcl,$(LAYER_RC)))
$(eval $(call revc_stage,5_2_route,$(REVC_DIR)/5_1_grt.odb,flow/drt.tcl,$(LAYER_RC)))
$(eval $(call revc_stage,5_3_fill,$(REVC_DIR)/5_2_route.odb,flow/finish.tcl,$(LAYER_RC)))

REVC_RCX := $(REVC_FLOW)/rcx

$(REVC_RCX)/5_3_fill_slow.spef: $(REVC_DIR)/5_3_fill.odb flow/extract.tcl
	mkdir -p $(REVC_RCX)
	EXTRACT_DEF=$(REVC_DIR)/5_3_fill.def EXTRACT_STEM=$(REVC_RCX)/5_3_fill EXTRACT_CORNERS="slow $(RC_RULES_MAX)" \
	$(EXTRACT) > $(REVC_RCX)/5_3_fill.log 2>&1 || { tail -20 $(REVC_RCX)/5_3_fill.log; exit 1; }

$(eval $(call revc_stage,6_1_power,$(REVC_DIR)/5_3_fill.odb,flow/revc/eco.tcl,$(LAYER_RC) \
	$(REVC_RCX)/5_3_fill_slow.spef,FLOW_ECO=power FLOW_SPEF=$(REVC_RCX)/5_3_fill))

$(REVC_RCX)/6_1_power_fast.spef: $(REVC_DIR)/6_1_power.odb flow/extract.tcl
	mkdir -p $(REVC_RCX)
	EXTRACT_DEF=$(REVC_DIR)/6_1_power.def EXTRACT_STEM=$(REVC_RCX)/6_1_power EXTRACT_CORNERS="fast $(RC_RULES_MIN)" \
	$(EXTRACT) > $(REVC_RCX)/6_1_power.log 2>&1 || { tail -20 $(REVC_RCX)/6_1_power.log; exit 1; }

$(eval $(call revc_stage,6_final,$(REVC_DIR)/6_1_power.odb,flow/revc/eco.tcl,$(LAYER_RC) \
	$(REVC_RCX)/6_1_power_fast.spef,FLOW_ECO=hold FLOW_SPEF=$(REVC_RCX)/6_1_power))

$(REVC_DIR)/6_final.gds: $(REVC_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(REVC_DIR)/6_final.def $(GDS_INPUTS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --out $@.tmp > $(REVC_FLOW)/gds.log 2>&1 || { tail -20 $(REVC_FLOW)/gds.log; exit 1; }
	mv $@.tmp $@
	tail -1 $(REVC_FLOW)/gds.log

.PHONY: revc-place revc-cts revc-grt revc-route revc-layout revc-gds
revc-place: $(REVC_DIR)/3_place.odb
revc-cts: $(REVC_DIR)/4_cts.odb
revc-grt: $(REVC_DIR)/5_1_grt.odb
revc-route: $(REVC_DIR)/5_3_fill.odb
revc-layout: $(REVC_DIR)/6_final.odb
revc-gds: $(REVC_DIR)/6_final.gds

# The layout's own reports and checks on the final layout of the grade, through the variables of
# their rules, with the grade's constraints. Its hand-off views go to its own folder and give the
# reports their parasitics.
REVC_FINAL := $(REVC_DIR)/6_final
REVC_HANDOFF := $(REVC_DIR)/handoff
REVC_REPORT_VARS = MODE_SDC_DIR=$(F83_SDC_DIR) \
	HANDOFF_DB=$(REVC_FINAL).odb HANDOFF_DIR=$(REVC_HANDOFF) HANDOFF_WORK=$(REVC_FLOW)/handoff \
	HANDOFF_GDS=$(REVC_FINAL).gds \
	HOLD_DB=$(REVC_FINAL).odb HOLD_SPEF_STEM=$(REVC_HANDOFF)/$(TOP) HOLD_REPORT=$(REVC_REPORTS)/hold_buffers.txt \
	SRAM_PINS_DB=$(REVC_FINAL).odb SRAM_PINS_SPEF_STEM=$(REVC_HANDOFF)/$(TOP) SRAM_PINS_REPORT=$(REVC_REPORTS)/sram_pins.txt \
	SCAN_NETLIST=$(REVC_FINAL).v STITCH_LOG=$(REVC_FLOW)/3_place.log DFT_DIR=$(REVC_DIR)/dft \
	EQUIV_FINAL_DB=$(REVC_FINAL).odb EQUIV_FINAL_DIR=$(REVC_FLOW)/equiv_final EQUIV_FINAL_RTL="$(REVB_RTL_FILES)" \
	SPARE_PREFIX=spare_

REVC_CHECK_TARGETS := $(REVB_GENERIC_CHECKS:%=revc-%)

.PHONY: revc revc-views revc-checks handoff-revc handoff-revc-commit $(REVC_CHECK_TARGETS)
$(REVC_CHECK_TARGETS): revc-%: $(REVC_FINAL).odb $(REVB_SRC)/rtl/applied
	mkdir -p $(REVC_REPORTS)
	REPORT_SPARE_PCT=$(REVB_SPARE_HOLD_PCT) $(MAKE) --no-print-directory $* $(REVC_REPORT_VARS)

revc-views: $(REVC_FINAL).gds
	$(MAKE) --no-print-directory handoff $(REVC_REPORT_VARS)

handoff-revc: revc-views

handoff-revc-commit: revc-views
	$(MAKE) --no-print-directory handoff-commit COMMITTED_VIEWS=views/revc $(REVC_REPORT_VARS)

# Clock skew and insertion delay after the tree on estimated wires, and on the final layout with the
# views' extracted wires, against the grade's limit of 3.5 ns at the slow corner
REVC_INSERTION_LIMIT := 3.50
REVC_CLOCK_DIR := $(REVC_REPORTS)/clock

.PHONY: revc-clock-report revc-clock-pair revc-utilization revc-reset-crossings-final revc-picture
revc-clock-report: $(REVC_DIR)/4_cts.odb scripts/clock_report.tcl $(LAYER_RC) | revc-views
	mkdir -p $(REVC_CLOCK_DIR)
	FUNC_SDC=$(F83_SDC_DIR)/beas_rre_func.sdc $(call CLOCK_REPORT,$(REVC_DIR)/4_cts.odb,$(REVC_CLOCK_DIR)/tree.txt) \
	    || { cat $(REVC_CLOCK_DIR)/tree.txt; exit 1; }
	FUNC_SDC=$(F83_SDC_DIR)/beas_rre_func.sdc REPORT_INSERTION_LIMIT=$(REVC_INSERTION_LIMIT) REPORT_SPEF_STEM=$(REVC_HANDOFF)/$(TOP) \
	    $(call CLOCK_REPORT,$(REVC_FINAL).odb,$(REVC_CLOCK_DIR)/final.txt) || { cat $(REVC_CLOCK_DIR)/final.txt; exit 1; }
	cat $(REVC_CLOCK_DIR)/tree.txt $(REVC_CLOCK_DIR)/final.txt

# window for clk_cfg's edge at the pins against clk_core's, one corner a session
revc-clock-pair: $(REVC_FINAL).odb scripts/clock_pair.tcl | revc-views
	mkdir -p $(REVC_CLOCK_DIR)
	status=0; for corner in slow typical fast; do \
	  FUNC_SDC=$(F83_SDC_DIR)/beas_rre_func.sdc REPORT_DB=$(REVC_FINAL).odb REPORT_SPEF_STEM=$(REVC_HANDOFF)/$(TOP) \
	  REPORT_CORNER=$$corner REPORT_OUT=$(REVC_CLOCK_DIR)/pair_$$corner.txt \
	  $(PNR) -log $(REVC_CLOCK_DIR)/pair_$$corner.log scripts/clock_pair.tcl > /dev/null 2>&1 || status=1; \
	  cat $(REVC_CLOCK_DIR)/pair_$$corner.txt; \
	done; test $$status -eq 0

revc-reset-crossings-final: $(REVC_FINAL).odb $(SRAM_LIB) $(REVB_RESET_TABLE)
	$(subst constraints/reset_crossings.tsv,$(REVB_RESET_TABLE),$(RESET_CROSSINGS)) --netlist $(REVC_FINAL).v --spares spare_ \
	    --report $(REVC_REPORTS)/reset_crossings/final.txt

revc-utilization: $(REVC_FINAL).odb
	$(UTILIZATION) --lef $(CELL_LEF) $(SRAM_LEF) --def place=$(REVC_DIR)/3_place.def cts=$(REVC_DIR)/4_cts.def \
	    route=$(REVC_DIR)/5_2_route.def final=$(REVC_FINAL).def | tee $(REVC_REPORTS)/utilization.txt

revc-checks: $(REVC_FINAL).odb
	$(MAKE) -k --no-print-directory $(REVC_CHECK_TARGETS) revc-clock-report revc-clock-pair revc-utilization \
	    revc-reset-crossings-final; \
	    echo $$? > $(REVC_FLOW)/checks.status
	@test "$$(cat $(REVC_FLOW)/checks.status)" = 0

revc: eco1-sources revb-rtl revc-gds revc-views revc-checks

# CI: the level's lock and design checks. Its RTL is release 1.2's, whose bench, mutants and coverage
# are release 1.2's runs (ci-revb-bench); the grade's bench at 12.019 ns is ci-f83-bench.
.PHONY: ci-revc
ci-revc: eco1-sources revb-rtl
	signoff run signoff/beas_rre_revc.toml --only lock,design --out build/signoff/ci-revc

# picture of the final layout, small enough for a run record and the README
revc-picture: $(REVC_DIR)/beas_rre_revc.png
$(REVC_DIR)/beas_rre_revc.png: $(REVC_FINAL).odb flow/picture_route.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(REVC_FINAL).def FLOW_PNG=$@ FLOW_PNG_WIDTH=720 \
	openroad -no_init -no_splash -exit flow/picture_route.tcl > $(REVC_FLOW)/picture_route.log 2>&1 \
	    || { tail -20 $(REVC_FLOW)/picture_route.log; exit 1; }

# Figures of this layout for its run record: sign-off's figures and worst paths, the router's final
# tables, the clock trees on typical parasitics, the clock report and the hold buffers.
REVC_RECORD := $(REVC_REPORTS)/record

.PHONY: revc-record
revc-record: scripts/run_record.py scripts/clock_tree.tcl | revc-views
	mkdir -p $(REVC_RECORD)
	FUNC_SDC=$(F83_SDC_DIR)/beas_rre_func.sdc REPORT_DB=$(REVC_FINAL).odb REPORT_SPEF=$(REVC_HANDOFF)/$(TOP)_typical.spef \
	REPORT_OUT=$(REVC_RECORD)/clock_tree.txt $(PNR) -log $(REVC_RECORD)/clock_tree.log scripts/clock_tree.tcl > /dev/null 2>&1 \
	    || { tail -20 $(REVC_RECORD)/clock_tree.log; exit 1; }
	python3 scripts/run_record.py --signoff build/signoff/beas_rre_revc --grt-log $(REVC_FLOW)/5_1_grt.log \
	    --clock $(REVC_CLOCK_DIR)/final.txt --tree $(REVC_RECORD)/clock_tree.txt --hold $(REVC_REPORTS)/hold_buffers.txt \
	    > $(REVC_RECORD)/figures.txt
	cat $(REVC_RECORD)/figures.txt
