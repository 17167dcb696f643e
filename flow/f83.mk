# The 83.2 MHz grade (release 1.3): release 1.2's RTL laid out anew for clk_core at 12.019 ns, in the
# outline and with the pins of release 1.0. Its stage scripts are release 1.2's, linked from
# flow/f83/, whose settings.tcl holds the values that differ. Its constraints are in constraints/f83.

F83_DIR := build/f83
F83_FLOW := $(F83_DIR)/flow
F83_REPORTS := $(F83_FLOW)/reports
F83_SDC_DIR := constraints/f83
F83_SDC_FILES := $(F83_SDC_DIR)/beas_rre_func.sdc $(F83_SDC_DIR)/beas_rre_shift.sdc $(F83_SDC_DIR)/beas_rre_common.sdc

include tools/f83.mk

# Synthesis of release 1.2's RTL at the new period. It reads the functional constraints as one file,
# since the common part is a link out of the grade's folder, which synthesis does not follow.
F83_SYNTH_SDC := $(F83_FLOW)/synth/beas_rre_func.sdc

$(F83_SYNTH_SDC): $(F83_SDC_FILES)
	mkdir -p $(dir $@)
	sed -e '/^source .*beas_rre_common.sdc/{r $(F83_SDC_DIR)/beas_rre_common.sdc' -e 'd}' $(F83_SDC_DIR)/beas_rre_func.sdc > $@
	! grep -q beas_rre_common.sdc $@

$(F83_FLOW)/synth.sum: FORCE $(REVB_SRC)/rtl/applied $(VIEWS)
	@flow/stamp.sh $@ $(REVB_RTL_FILES) $(F83_SYNTH_SCRIPT) $(F83_SDC_FILES) $(VIEWS) $(CELL_LIB) -- $(REVB_RTL_FILES)

$(F83_DIR)/1_synth.v: $(F83_FLOW)/synth.sum $(F83_SYNTH_SDC)
	rm -f $(F83_FLOW)/synth.record.json
	mkdir -p $(F83_FLOW)/synth
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(REVB_RTL_FILES)" SYNTH_SDC=$(F83_SYNTH_SDC) \
	SYNTH_CELL_LIB=$(CELL_LIB) SYNTH_MACRO_LIB=$(SRAM_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEF=$(SRAM_LEF) \
	SYNTH_DONT_USE_FILE=$(DONT_USE_FILE) SYNTH_NETLIST=$@ \
	SYNTH_REFERENCE=$(F83_FLOW)/equiv/in/reference.v SYNTH_STAGES_DIR=$(F83_FLOW)/equiv/in/stages \
	SYNTH_REPORT_DIR=$(F83_FLOW)/synth \
	$(F83_SYNTH) > $(F83_FLOW)/synth.log 2>&1 || { tail -30 $(F83_FLOW)/synth.log; exit 1; }
	python3 flow/count_cells.py $@ $(CELL_LIB) $(SRAM_LIB) > $(F83_FLOW)/synth/units.txt
	cat $(F83_FLOW)/synth/units.txt

# layout stages, each from the database before it: $(call f83_stage,NAME,INPUT,SCRIPT,MORE INPUTS,ENVIRONMENT)
F83_COMMON := $(FLOW_COMMON) flow/revb/settings.tcl flow/f83/settings.tcl

define f83_stage
$(F83_FLOW)/$(1).sum: FORCE $(2) $(4) $(VIEWS)
	@flow/stamp.sh $$@ $(2) $(3) $(F83_COMMON) $(F83_SDC_FILES) $(VIEWS) $(4)

$(F83_DIR)/$(1).odb: $(F83_FLOW)/$(1).sum
	$(5) FUNC_SDC=$(F83_SDC_DIR)/beas_rre_func.sdc FLOW_DIR=$(F83_FLOW) FLOW_IN=$(2) FLOW_OUT=$(F83_DIR)/$(1) \
	$(PNR) -log $(F83_FLOW)/$(1).log $(3) > /dev/null 2>&1 || { tail -30 $(F83_FLOW)/$(1).log; exit 1; }
endef

# The pins are those of release 1.0's floorplan, copied by name, so that the block is a drop-in.
$(eval $(call f83_stage,2_1_floorplan,$(F83_DIR)/1_synth.v,flow/floorplan.tcl))
$(eval $(call f83_stage,2_2_pins,$(F83_DIR)/2_1_floorplan.odb,flow/f83/pins.tcl,$(STAGE_DIR)/2_1_floorplan.odb,\
	FLOW_PINS=$(STAGE_DIR)/2_1_floorplan.def))
$(eval $(call f83_stage,2_3_scan,$(F83_DIR)/2_2_pins.odb,flow/scan_swap.tcl))
$(eval $(call f83_stage,2_4_pdn,$(F83_DIR)/2_3_scan.odb,flow/pdn.tcl))
$(eval $(call f83_stage,3_place,$(F83_DIR)/2_4_pdn.odb,flow/f83/place.tcl))
$(eval $(call f83_stage,4_cts,$(F83_DIR)/3_place.odb,flow/f83/cts.tcl,$(LAYER_RC)))
$(eval $(call f83_stage,5_1_grt,$(F83_DIR)/4_cts.odb,flow/f83/grt.tcl,$(LAYER_RC)))
$(eval $(call f83_stage,5_2_route,$(F83_DIR)/5_1_grt.odb,flow/drt.tcl,$(LAYER_RC)))
$(eval $(call f83_stage,5_3_fill,$(F83_DIR)/5_2_route.odb,flow/finish.tcl,$(LAYER_RC)))

F83_RCX := $(F83_FLOW)/rcx

$(F83_RCX)/5_3_fill_slow.spef: $(F83_DIR)/5_3_fill.odb flow/extract.tcl
	mkdir -p $(F83_RCX)
	EXTRACT_DEF=$(F83_DIR)/5_3_fill.def EXTRACT_STEM=$(F83_RCX)/5_3_fill EXTRACT_CORNERS="slow $(RC_RULES_MAX)" \
	$(EXTRACT) > $(F83_RCX)/5_3_fill.log 2>&1 || { tail -20 $(F83_RCX)/5_3_fill.log; exit 1; }

$(eval $(call f83_stage,6_1_power,$(F83_DIR)/5_3_fill.odb,flow/f83/eco.tcl,$(LAYER_RC) \
	$(F83_RCX)/5_3_fill_slow.spef,FLOW_ECO=power FLOW_SPEF=$(F83_RCX)/5_3_fill))

$(F83_RCX)/6_1_power_fast.spef: $(F83_DIR)/6_1_power.odb flow/extract.tcl
	mkdir -p $(F83_RCX)
	EXTRACT_DEF=$(F83_DIR)/6_1_power.def EXTRACT_STEM=$(F83_RCX)/6_1_power EXTRACT_CORNERS="fast $(RC_RULES_MIN)" \
	$(EXTRACT) > $(F83_RCX)/6_1_power.log 2>&1 || { tail -20 $(F83_RCX)/6_1_power.log; exit 1; }

$(eval $(call f83_stage,6_final,$(F83_DIR)/6_1_power.odb,flow/f83/eco.tcl,$(LAYER_RC) \
	$(F83_RCX)/6_1_power_fast.spef,FLOW_ECO=hold FLOW_SPEF=$(F83_RCX)/6_1_power))

$(F83_DIR)/6_final.gds: $(F83_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(F83_DIR)/6_final.def $(GDS_INPUTS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --out $@.tmp > $(F83_FLOW)/gds.log 2>&1 || { tail -20 $(F83_FLOW)/gds.log; exit 1; }
	mv $@.tmp $@
	tail -1 $(F83_FLOW)/gds.log

.PHONY: f83-synth f83-floorplan f83-place f83-cts f83-grt f83-route f83-layout f83-gds
f83-synth: $(F83_DIR)/1_synth.v
f83-floorplan: $(F83_DIR)/2_4_pdn.odb
f83-place: $(F83_DIR)/3_place.odb
f83-cts: $(F83_DIR)/4_cts.odb
f83-grt: $(F83_DIR)/5_1_grt.odb
f83-route: $(F83_DIR)/5_3_fill.odb
f83-layout: $(F83_DIR)/6_final.odb
f83-gds: $(F83_DIR)/6_final.gds

# Release 1.2's final layout timed against this grade's functional constraints at the slow corner, on
# its extracted parasitics, before any layout of the grade: failing endpoints by unit and path class.
F83_MEASURE := $(F83_REPORTS)/measure

.PHONY: f83-measure
f83-measure: scripts/retime_measure.tcl scripts/path_classes.py $(F83_SDC_FILES) | revb-views
	mkdir -p $(F83_MEASURE)
	REPORT_DB=$(REVB_FINAL).odb REPORT_SDC=$(F83_SDC_DIR)/beas_rre_func.sdc REPORT_SPEF=$(REVB_HANDOFF)/$(TOP)_slow.spef \
	REPORT_CORNER=slow REPORT_DIR=$(F83_MEASURE) \
	$(PNR) -log $(F83_MEASURE)/measure.log scripts/retime_measure.tcl > /dev/null 2>&1 || { tail -20 $(F83_MEASURE)/measure.log; exit 1; }
	python3 scripts/path_classes.py $(F83_MEASURE)/paths.txt --more $(F83_MEASURE)/classes.txt > $(F83_MEASURE)/classes_table.txt
	cat $(F83_MEASURE)/summary.txt $(F83_MEASURE)/classes_table.txt

# The layout's own reports and checks on the final layout of the grade, through the variables of
# their rules, with the grade's constraints. Its hand-off views go to its own folder and give the
# reports their parasitics.
F83_FINAL := $(F83_DIR)/6_final
F83_HANDOFF := $(F83_DIR)/handoff
F83_REPORT_VARS = MODE_SDC_DIR=$(F83_SDC_DIR) \
	HANDOFF_DB=$(F83_FINAL).odb HANDOFF_DIR=$(F83_HANDOFF) HANDOFF_WORK=$(F83_FLOW)/handoff \
	HANDOFF_GDS=$(F83_FINAL).gds \
	HOLD_DB=$(F83_FINAL).odb HOLD_SPEF_STEM=$(F83_HANDOFF)/$(TOP) HOLD_REPORT=$(F83_REPORTS)/hold_buffers.txt \
	SRAM_PINS_DB=$(F83_FINAL).odb SRAM_PINS_SPEF_STEM=$(F83_HANDOFF)/$(TOP) SRAM_PINS_REPORT=$(F83_REPORTS)/sram_pins.txt \
	SCAN_NETLIST=$(F83_FINAL).v STITCH_LOG=$(F83_FLOW)/3_place.log DFT_DIR=$(F83_DIR)/dft \
	EQUIV_FINAL_DB=$(F83_FINAL).odb EQUIV_FINAL_DIR=$(F83_FLOW)/equiv_final EQUIV_FINAL_RTL="$(REVB_RTL_FILES)"

F83_CHECK_TARGETS := $(REVB_GENERIC_CHECKS:%=f83-%)

.PHONY: f83 f83-views f83-checks handoff-f83 handoff-f83-commit $(F83_CHECK_TARGETS)
$(F83_CHECK_TARGETS): f83-%: $(F83_FINAL).odb $(REVB_SRC)/rtl/applied
	mkdir -p $(F83_REPORTS)
	REPORT_SPARE_PCT=$(REVB_SPARE_HOLD_PCT) $(MAKE) --no-print-directory $* $(F83_REPORT_VARS)

f83-views: $(F83_FINAL).gds
	$(MAKE) --no-print-directory handoff $(F83_REPORT_VARS)

handoff-f83: f83-views

handoff-f83-commit: f83-views
	$(MAKE) --no-print-directory handoff-commit COMMITTED_VIEWS=views/f83 $(F83_REPORT_VARS)

# Clock skew and insertion delay after the tree on estimated wires, and on the final layout with the
# views' extracted wires, against the grade's limit of 3.5 ns at the slow corner
F83_INSERTION_LIMIT := 3.50
F83_CLOCK_DIR := $(F83_REPORTS)/clock

.PHONY: f83-clock-report f83-clock-pair f83-utilization f83-reset-crossings-final f83-picture
f83-clock-report: $(F83_DIR)/4_cts.odb scripts/clock_report.tcl $(LAYER_RC) | f83-views
	mkdir -p $(F83_CLOCK_DIR)
	FUNC_SDC=$(F83_SDC_DIR)/beas_rre_func.sdc $(call CLOCK_REPORT,$(F83_DIR)/4_cts.odb,$(F83_CLOCK_DIR)/tree.txt) \
	    || { cat $(F83_CLOCK_DIR)/tree.txt; exit 1; }
	FUNC_SDC=$(F83_SDC_DIR)/beas_rre_func.sdc REPORT_INSERTION_LIMIT=$(F83_INSERTION_LIMIT) REPORT_SPEF_STEM=$(F83_HANDOFF)/$(TOP) \
	    $(call CLOCK_REPORT,$(F83_FINAL).odb,$(F83_CLOCK_DIR)/final.txt) || { cat $(F83_CLOCK_DIR)/final.txt; exit 1; }
	cat $(F83_CLOCK_DIR)/tree.txt $(F83_CLOCK_DIR)/final.txt

# window for clk_cfg's edge at the pins against clk_core's, one corner a session
f83-clock-pair: $(F83_FINAL).odb scripts/clock_pair.tcl | f83-views
	mkdir -p $(F83_CLOCK_DIR)
	status=0; for corner in slow typical fast; do \
	  FUNC_SDC=$(F83_SDC_DIR)/beas_rre_func.sdc REPORT_DB=$(F83_FINAL).odb REPORT_SPEF_STEM=$(F83_HANDOFF)/$(TOP) \
	  REPORT_CORNER=$$corner REPORT_OUT=$(F83_CLOCK_DIR)/pair_$$corner.txt \
	  $(PNR) -log $(F83_CLOCK_DIR)/pair_$$corner.log scripts/clock_pair.tcl > /dev/null 2>&1 || status=1; \
	  cat $(F83_CLOCK_DIR)/pair_$$corner.txt; \
	done; test $$status -eq 0

f83-reset-crossings-final: $(F83_FINAL).odb $(SRAM_LIB) $(REVB_RESET_TABLE)
	$(subst constraints/reset_crossings.tsv,$(REVB_RESET_TABLE),$(RESET_CROSSINGS)) --netlist $(F83_FINAL).v \
	    --report $(F83_REPORTS)/reset_crossings/final.txt

f83-utilization: $(F83_FINAL).odb
	$(UTILIZATION) --lef $(CELL_LEF) $(SRAM_LEF) --def place=$(F83_DIR)/3_place.def cts=$(F83_DIR)/4_cts.def \
	    route=$(F83_DIR)/5_2_route.def final=$(F83_FINAL).def | tee $(F83_REPORTS)/utilization.txt

f83-checks: $(F83_FINAL).odb
	$(MAKE) -k --no-print-directory $(F83_CHECK_TARGETS) f83-clock-report f83-clock-pair f83-utilization \
	    f83-reset-crossings-final; \
	    echo $$? > $(F83_FLOW)/checks.status
	@test "$$(cat $(F83_FLOW)/checks.status)" = 0

f83: eco1-sources revb-rtl f83-gds f83-views f83-checks

# CI: the grade's lock and design checks, and the released bench once at 12.019 ns on its RTL, which is
# release 1.2's; mutants and coverage on that RTL are release 1.2's runs (ci-revb-bench).
.PHONY: ci-f83-bench
ci-f83-bench: eco1-sources revb-rtl
	signoff run signoff/beas_rre_f83.toml --only lock,design,bench --out build/signoff/ci-f83-bench -j $(CI_BENCH_JOBS)

# picture of the final layout, small enough for a run record and the README
f83-picture: $(F83_DIR)/beas_rre_f83.png
$(F83_DIR)/beas_rre_f83.png: $(F83_FINAL).odb flow/picture_route.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(F83_FINAL).def FLOW_PNG=$@ FLOW_PNG_WIDTH=720 \
	openroad -no_init -no_splash -exit flow/picture_route.tcl > $(F83_FLOW)/picture_route.log 2>&1 \
	    || { tail -20 $(F83_FLOW)/picture_route.log; exit 1; }

# Figures of this layout for its run record: sign-off's figures and worst paths, the router's final
# tables, the clock trees on typical parasitics, the clock report and the hold buffers.
F83_RECORD := $(F83_REPORTS)/record

.PHONY: f83-record
f83-record: scripts/run_record.py scripts/clock_tree.tcl | f83-views
	mkdir -p $(F83_RECORD)
	FUNC_SDC=$(F83_SDC_DIR)/beas_rre_func.sdc REPORT_DB=$(F83_FINAL).odb REPORT_SPEF=$(F83_HANDOFF)/$(TOP)_typical.spef \
	REPORT_OUT=$(F83_RECORD)/clock_tree.txt $(PNR) -log $(F83_RECORD)/clock_tree.log scripts/clock_tree.tcl > /dev/null 2>&1 \
	    || { tail -20 $(F83_RECORD)/clock_tree.log; exit 1; }
	python3 scripts/run_record.py --signoff build/signoff/beas_rre_f83 --grt-log $(F83_FLOW)/5_1_grt.log \
	    --clock $(F83_CLOCK_DIR)/final.txt --tree $(F83_RECORD)/clock_tree.txt --hold $(F83_REPORTS)/hold_buffers.txt \
	    > $(F83_RECORD)/figures.txt
	cat $(F83_RECORD)/figures.txt
