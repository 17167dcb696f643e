# Revision B (release 1.2): release 1.1's RTL laid out anew for power, in the outline and with the
# pins of release 1.0. Stages whose settings are 1.0's run 1.0's scripts; the others are in
# flow/revb/, whose settings.tcl holds the values that differ.

REVB_DIR := build/revb
REVB_FLOW := $(REVB_DIR)/flow
REVB_REPORTS := $(REVB_FLOW)/reports
REVB_SRC := $(REVB_DIR)/src
REVB_RTL_FILES := $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(RTL_FILES))

include tools/revb.mk

# Release 1.1's patched RTL with this revision's own patch for power (revb/rtl.patch) on top. The
# bench is release 1.1's.
.PHONY: revb-rtl
revb-rtl: $(REVB_SRC)/rtl/applied

$(REVB_DIR)/rtl.sum: FORCE $(ECO1_SRC)/rtl/applied
	@flow/stamp.sh $@ $(ECO1_RTL_FILES) revb/rtl.patch

$(REVB_SRC)/rtl/applied: $(REVB_DIR)/rtl.sum
	rm -rf $(REVB_SRC)/rtl
	mkdir -p $(REVB_SRC)
	cp -r $(ECO1_SRC)/rtl $(REVB_SRC)/
	rm -f $(REVB_SRC)/rtl/applied
	patch -d $(REVB_SRC) -p1 -s --no-backup-if-mismatch < revb/rtl.patch
	touch $@

# synthesis of the patched RTL with its own settings
$(REVB_FLOW)/synth.sum: FORCE $(REVB_SRC)/rtl/applied $(VIEWS)
	@flow/stamp.sh $@ $(REVB_RTL_FILES) $(REVB_SYNTH_SCRIPT) $(SDC_FILES) $(VIEWS) $(CELL_LIB) -- $(REVB_RTL_FILES)

$(REVB_DIR)/1_synth.v: $(REVB_FLOW)/synth.sum
	rm -f $(REVB_FLOW)/synth.record.json
	mkdir -p $(REVB_FLOW)/synth
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(REVB_RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_CELL_LIB=$(CELL_LIB) SYNTH_MACRO_LIB=$(SRAM_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEF=$(SRAM_LEF) \
	SYNTH_DONT_USE_FILE=$(DONT_USE_FILE) SYNTH_NETLIST=$@ \
	SYNTH_REFERENCE=$(REVB_FLOW)/equiv/in/reference.v SYNTH_STAGES_DIR=$(REVB_FLOW)/equiv/in/stages \
	SYNTH_REPORT_DIR=$(REVB_FLOW)/synth \
	$(REVB_SYNTH) > $(REVB_FLOW)/synth.log 2>&1 || { tail -30 $(REVB_FLOW)/synth.log; exit 1; }
	python3 flow/count_cells.py $@ $(CELL_LIB) $(SRAM_LIB) > $(REVB_FLOW)/synth/units.txt
	cat $(REVB_FLOW)/synth/units.txt

# layout stages, each from the database before it: $(call revb_stage,NAME,INPUT,SCRIPT,MORE INPUTS,ENVIRONMENT)
REVB_COMMON := $(FLOW_COMMON) flow/revb/settings.tcl

define revb_stage
$(REVB_FLOW)/$(1).sum: FORCE $(2) $(4) $(VIEWS)
	@flow/stamp.sh $$@ $(2) $(3) $(REVB_COMMON) $(SDC_FILES) $(VIEWS) $(4)

$(REVB_DIR)/$(1).odb: $(REVB_FLOW)/$(1).sum
	$(5) FLOW_DIR=$(REVB_FLOW) FLOW_IN=$(2) FLOW_OUT=$(REVB_DIR)/$(1) \
	$(PNR) -log $(REVB_FLOW)/$(1).log $(3) > /dev/null 2>&1 || { tail -30 $(REVB_FLOW)/$(1).log; exit 1; }
endef

# The pins are those of release 1.0's floorplan, copied by name, so that the block is a drop-in.
$(eval $(call revb_stage,2_1_floorplan,$(REVB_DIR)/1_synth.v,flow/floorplan.tcl))
$(eval $(call revb_stage,2_2_pins,$(REVB_DIR)/2_1_floorplan.odb,flow/revb/pins.tcl,$(STAGE_DIR)/2_1_floorplan.odb,\
	FLOW_PINS=$(STAGE_DIR)/2_1_floorplan.def))
$(eval $(call revb_stage,2_3_scan,$(REVB_DIR)/2_2_pins.odb,flow/scan_swap.tcl))
$(eval $(call revb_stage,2_4_pdn,$(REVB_DIR)/2_3_scan.odb,flow/pdn.tcl))
$(eval $(call revb_stage,3_place,$(REVB_DIR)/2_4_pdn.odb,flow/revb/place.tcl))
$(eval $(call revb_stage,4_cts,$(REVB_DIR)/3_place.odb,flow/revb/cts.tcl,$(LAYER_RC)))
$(eval $(call revb_stage,5_1_grt,$(REVB_DIR)/4_cts.odb,flow/revb/grt.tcl,$(LAYER_RC)))
$(eval $(call revb_stage,5_2_route,$(REVB_DIR)/5_1_grt.odb,flow/drt.tcl,$(LAYER_RC)))
$(eval $(call revb_stage,5_3_fill,$(REVB_DIR)/5_2_route.odb,flow/finish.tcl,$(LAYER_RC)))

REVB_RCX := $(REVB_FLOW)/rcx

$(REVB_RCX)/5_3_fill_slow.spef: $(REVB_DIR)/5_3_fill.odb flow/extract.tcl
	mkdir -p $(REVB_RCX)
	EXTRACT_DEF=$(REVB_DIR)/5_3_fill.def EXTRACT_STEM=$(REVB_RCX)/5_3_fill EXTRACT_CORNERS="slow $(RC_RULES_MAX)" \
	$(EXTRACT) > $(REVB_RCX)/5_3_fill.log 2>&1 || { tail -20 $(REVB_RCX)/5_3_fill.log; exit 1; }

$(eval $(call revb_stage,6_1_power,$(REVB_DIR)/5_3_fill.odb,flow/revb/eco.tcl,$(LAYER_RC) \
	$(REVB_RCX)/5_3_fill_slow.spef,FLOW_ECO=power FLOW_SPEF=$(REVB_RCX)/5_3_fill))

$(REVB_RCX)/6_1_power_fast.spef: $(REVB_DIR)/6_1_power.odb flow/extract.tcl
	mkdir -p $(REVB_RCX)
	EXTRACT_DEF=$(REVB_DIR)/6_1_power.def EXTRACT_STEM=$(REVB_RCX)/6_1_power EXTRACT_CORNERS="fast $(RC_RULES_MIN)" \
	$(EXTRACT) > $(REVB_RCX)/6_1_power.log 2>&1 || { tail -20 $(REVB_RCX)/6_1_power.log; exit 1; }

$(eval $(call revb_stage,6_final,$(REVB_DIR)/6_1_power.odb,flow/revb/eco.tcl,$(LAYER_RC) \
	$(REVB_RCX)/6_1_power_fast.spef,FLOW_ECO=hold FLOW_SPEF=$(REVB_RCX)/6_1_power))

$(REVB_DIR)/6_final.gds: $(REVB_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(REVB_DIR)/6_final.def $(GDS_INPUTS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --out $@.tmp > $(REVB_FLOW)/gds.log 2>&1 || { tail -20 $(REVB_FLOW)/gds.log; exit 1; }
	mv $@.tmp $@
	tail -1 $(REVB_FLOW)/gds.log

.PHONY: revb-synth revb-floorplan revb-place revb-cts revb-grt revb-route revb-layout revb-gds
revb-synth: $(REVB_DIR)/1_synth.v
revb-floorplan: $(REVB_DIR)/2_4_pdn.odb
revb-place: $(REVB_DIR)/3_place.odb
revb-cts: $(REVB_DIR)/4_cts.odb
revb-grt: $(REVB_DIR)/5_1_grt.odb
revb-route: $(REVB_DIR)/5_3_fill.odb
revb-layout: $(REVB_DIR)/6_final.odb
revb-gds: $(REVB_DIR)/6_final.gds

# Where the power goes: the clock trees of release 1.0, release 1.1 and this layout, on the
# views' typical parasitics. $(call CLOCK_TREE,DB,SPEF,REPORT)
REVB_MEASURE := $(REVB_REPORTS)/measure
CLOCK_TREE = mkdir -p $(dir $(3)) && REPORT_DB=$(1) REPORT_SPEF=$(2) REPORT_OUT=$(3) \
	$(PNR) -log $(basename $(3)).log scripts/clock_tree.tcl > /dev/null 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }

# Power by class and unit from each level's last sign-off run (make signoff), and the clock trees of
# the three final layouts
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --run build/signoff/$(1) --netlist build/signoff/$(1)/layout/final.v \
	--name "$(2)" --out $(REVB_MEASURE)/power_$(3).txt > /dev/null

.PHONY: revb-measure
revb-measure: scripts/clock_tree.tcl scripts/power_breakdown.py | revb-views
	mkdir -p $(REVB_MEASURE)
	$(call POWER_BREAKDOWN,beas_rre,release 1.0,1.0)
	$(call POWER_BREAKDOWN,beas_rre_eco1,release 1.1,1.1)
	$(call POWER_BREAKDOWN,beas_rre_revb,revision B,revb)
	$(call CLOCK_TREE,$(STAGE_DIR)/6_final.odb,$(HANDOFF_DIR)/$(TOP)_typical.spef,$(REVB_MEASURE)/clock_tree_1.0.txt)
	$(call CLOCK_TREE,$(ECO1_DIR)/6_final.odb,$(ECO1_HANDOFF)/$(TOP)_typical.spef,$(REVB_MEASURE)/clock_tree_1.1.txt)
	$(call CLOCK_TREE,$(REVB_FINAL).odb,$(REVB_HANDOFF)/$(TOP)_typical.spef,$(REVB_MEASURE)/clock_tree_revb.txt)
	cat $(REVB_MEASURE)/power_*.txt $(REVB_MEASURE)/clock_tree_*.txt

# The layout's own reports and checks on the final layout of revision B, through the variables of
# their rules. Its hand-off views go to its own folder and give the reports their parasitics.
REVB_FINAL := $(REVB_DIR)/6_final
REVB_HANDOFF := $(REVB_DIR)/handoff
REVB_REPORT_VARS = HANDOFF_DB=$(REVB_FINAL).odb HANDOFF_DIR=$(REVB_HANDOFF) HANDOFF_WORK=$(REVB_FLOW)/handoff \
	HANDOFF_GDS=$(REVB_FINAL).gds \
	HOLD_DB=$(REVB_FINAL).odb HOLD_SPEF_STEM=$(REVB_HANDOFF)/$(TOP) HOLD_REPORT=$(REVB_REPORTS)/hold_buffers.txt \
	SRAM_PINS_DB=$(REVB_FINAL).odb SRAM_PINS_SPEF_STEM=$(REVB_HANDOFF)/$(TOP) SRAM_PINS_REPORT=$(REVB_REPORTS)/sram_pins.txt \
	SCAN_NETLIST=$(REVB_FINAL).v STITCH_LOG=$(REVB_FLOW)/3_place.log DFT_DIR=$(REVB_DIR)/dft \
	EQUIV_FINAL_DB=$(REVB_FINAL).odb EQUIV_FINAL_DIR=$(REVB_FLOW)/equiv_final EQUIV_FINAL_RTL="$(REVB_RTL_FILES)"

# Hold buffers that no path needs at any corner of either mode may be at most this share of the placed ones.
REVB_SPARE_HOLD_PCT := 10
REVB_GENERIC_CHECKS := hold-buffers sram-pins equiv-final scan-shift
REVB_CHECK_TARGETS := $(REVB_GENERIC_CHECKS:%=revb-%)

.PHONY: revb revb-views revb-checks handoff-revb handoff-revb-commit $(REVB_CHECK_TARGETS)
$(REVB_CHECK_TARGETS): revb-%: $(REVB_FINAL).odb $(REVB_SRC)/rtl/applied
	mkdir -p $(REVB_REPORTS)
	REPORT_SPARE_PCT=$(REVB_SPARE_HOLD_PCT) $(MAKE) --no-print-directory $* $(REVB_REPORT_VARS)

revb-views: $(REVB_FINAL).gds
	$(MAKE) --no-print-directory handoff $(REVB_REPORT_VARS)

handoff-revb: revb-views

handoff-revb-commit: revb-views
	$(MAKE) --no-print-directory handoff-commit COMMITTED_VIEWS=views/revb $(REVB_REPORT_VARS)

# Clock skew and insertion delay after the tree on estimated wires, against release 1.0's limits, and
# on the final layout with the views' extracted wires, against the insertion delay that this
# revision aims at
REVB_INSERTION_LIMIT := 3.30
REVB_CLOCK_DIR := $(REVB_REPORTS)/clock

.PHONY: revb-clock-report revb-clock-pair revb-utilization
revb-clock-report: $(REVB_DIR)/4_cts.odb scripts/clock_report.tcl $(LAYER_RC) | revb-views
	mkdir -p $(REVB_CLOCK_DIR)
	$(call CLOCK_REPORT,$(REVB_DIR)/4_cts.odb,$(REVB_CLOCK_DIR)/tree.txt) || { cat $(REVB_CLOCK_DIR)/tree.txt; exit 1; }
	REPORT_INSERTION_LIMIT=$(REVB_INSERTION_LIMIT) REPORT_SPEF_STEM=$(REVB_HANDOFF)/$(TOP) \
	    $(call CLOCK_REPORT,$(REVB_FINAL).odb,$(REVB_CLOCK_DIR)/final.txt) || { cat $(REVB_CLOCK_DIR)/final.txt; exit 1; }
	cat $(REVB_CLOCK_DIR)/tree.txt $(REVB_CLOCK_DIR)/final.txt

# window for clk_cfg's edge at the pins against clk_core's, one corner a session
revb-clock-pair: $(REVB_FINAL).odb scripts/clock_pair.tcl | revb-views
	mkdir -p $(REVB_CLOCK_DIR)
	status=0; for corner in slow typical fast; do \
	  REPORT_DB=$(REVB_FINAL).odb REPORT_SPEF_STEM=$(REVB_HANDOFF)/$(TOP) REPORT_CORNER=$$corner \
	  REPORT_OUT=$(REVB_CLOCK_DIR)/pair_$$corner.txt \
	  $(PNR) -log $(REVB_CLOCK_DIR)/pair_$$corner.log scripts/clock_pair.tcl > /dev/null 2>&1 || status=1; \
	  cat $(REVB_CLOCK_DIR)/pair_$$corner.txt; \
	done; test $$status -eq 0

# Reset-domain crossings of the final netlist, against the revision's table, which adds the read
# port gates of the SRAMs
REVB_RESET_TABLE := constraints/reset_crossings_revb.tsv

.PHONY: revb-reset-crossings-final
revb-reset-crossings-final: $(REVB_FINAL).odb $(SRAM_LIB) $(REVB_RESET_TABLE)
	$(subst constraints/reset_crossings.tsv,$(REVB_RESET_TABLE),$(RESET_CROSSINGS)) --netlist $(REVB_FINAL).v \
	    --report $(REVB_REPORTS)/reset_crossings/final.txt

revb-utilization: $(REVB_FINAL).odb
	$(UTILIZATION) --lef $(CELL_LEF) $(SRAM_LEF) --def place=$(REVB_DIR)/3_place.def cts=$(REVB_DIR)/4_cts.def \
	    route=$(REVB_DIR)/5_2_route.def final=$(REVB_FINAL).def | tee $(REVB_REPORTS)/utilization.txt

revb-checks: $(REVB_FINAL).odb
	$(MAKE) -k --no-print-directory $(REVB_CHECK_TARGETS) revb-clock-report revb-clock-pair revb-utilization \
	    revb-reset-crossings-final; \
	    echo $$? > $(REVB_FLOW)/checks.status
	@test "$$(cat $(REVB_FLOW)/checks.status)" = 0

revb: eco1-sources revb-rtl revb-gds revb-views revb-checks

# The revision's limits must refuse bad inputs: release 1.0's hold buffers, almost all of them
# needed at no corner, fail the share of spare buffers, and the final layout fails an insertion
# delay limit of 1 ns.
.PHONY: revb-checks-fail
revb-checks-fail: $(REVB_FINAL).odb | revb-views
	test -f $(FLOW_DIR)/reports/hold_buffers_func.data || $(MAKE) --no-print-directory hold-buffers
	! REPORT_MODES="func shift" REPORT_DATA_STEM=$(FLOW_DIR)/reports/hold_buffers REPORT_SPARE_PCT=$(REVB_SPARE_HOLD_PCT) \
	    REPORT_OUT=$(REVB_REPORTS)/hold_spare_fails.txt $(PNR) -log $(REVB_REPORTS)/hold_spare_fails.log \
	    scripts/hold_buffers.tcl > /dev/null 2>&1
	grep '^FAIL .* hold buffers are needed in no mode at any corner' $(REVB_REPORTS)/hold_spare_fails.txt
	mkdir -p $(REVB_CLOCK_DIR)
	! REPORT_INSERTION_LIMIT=1.0 REPORT_SPEF_STEM=$(REVB_HANDOFF)/$(TOP) \
	    $(call CLOCK_REPORT,$(REVB_FINAL).odb,$(REVB_CLOCK_DIR)/tight.txt)
	grep '^FAIL clk_core at slow: insertion delay .* over 1.0' $(REVB_CLOCK_DIR)/tight.txt

# The read-port clock gates on the round store (review rows P1 and P3): each port 1 clock edge
# comes exactly at a read, the edge after it, a reset edge and every edge of scan shift. Copies of
# the patched RTL must fail it: a gate that never closes, a read row that is not closed after a
# read, one that a reset does not close, and a gate that scan does not open.
REVB_GATE_DIR := $(REVB_DIR)/read_gate
REVB_GATE_RTL := rre_clock_gate.sv rre_sram.sv rre_store.sv
REVB_GATE_TIMEOUT := 300
# $(call revb_gate_run,NAME,RTL FOLDER): the bench on that copy, passing only on its pass line
revb_gate_run = mkdir -p $(REVB_GATE_DIR)/$(1) && \
	timeout $(REVB_GATE_TIMEOUT) $(call SIM_RUN,tb_read_gate) $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODEL) \
	    $(addprefix $(2)/,$(REVB_GATE_RTL)) revb/tb/tb_read_gate.sv > $(REVB_GATE_DIR)/$(1)/sim.log 2>&1 && \
	grep '^read_gate: ' $(REVB_GATE_DIR)/$(1)/sim.log && grep -qx 'read_gate: PASS' $(REVB_GATE_DIR)/$(1)/sim.log
# $(call revb_gate_break,NAME,FILE,PERL EDIT): a copy with FILE edited, which the bench must refuse
# on mismatched clock edges, not on a crash
revb_gate_break = mkdir -p $(REVB_GATE_DIR)/$(1)/rtl && \
	cp $(addprefix $(REVB_SRC)/rtl/,$(REVB_GATE_RTL)) $(REVB_GATE_DIR)/$(1)/rtl/ && \
	perl -0pi -e '$(3)' $(REVB_GATE_DIR)/$(1)/rtl/$(2) && \
	! cmp -s $(REVB_SRC)/rtl/$(2) $(REVB_GATE_DIR)/$(1)/rtl/$(2) && \
	! ( $(call revb_gate_run,$(1),$(REVB_GATE_DIR)/$(1)/rtl) ) && \
	grep -Eq '^read_gate: .*, [1-9][0-9]* mismatches$$' $(REVB_GATE_DIR)/$(1)/sim.log && echo "refused: $(1)"

.PHONY: revb-read-gate revb-read-gate-fails
revb-read-gate: $(REVB_SRC)/rtl/applied revb/tb/tb_read_gate.sv
	$(call revb_gate_run,rtl,$(REVB_SRC)/rtl)

revb-read-gate-fails: $(REVB_SRC)/rtl/applied revb/tb/tb_read_gate.sv
	$(call revb_gate_break,open,rre_sram.sv,s/\.enable  \(cs1 \| close1\)/.enable  (1\x27b1)/)
	$(call revb_gate_break,no_close,rre_store.sv,s/assign read_close = read_pending \| /assign read_close = /)
	$(call revb_gate_break,no_reset_close,rre_store.sv,s/assign read_close = read_pending \| \{8\{~rst_n\}\}/assign read_close = read_pending/)
	$(call revb_gate_break,no_scan,rre_sram.sv,s/\.scan_en \(scan_en\)\x2c(\s+\.gclk    \(clk1\))/.scan_en (1\x27b0)\x2c$$1/)

# CI: the revision's lock and design checks, and its bench, mutants and coverage on its own RTL
.PHONY: ci-revb-bench
ci-revb-bench: eco1-sources revb-rtl
	signoff run signoff/beas_rre_revb.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-revb-bench -j $(CI_BENCH_JOBS)

# picture of the final layout, small enough for a run record and the README
.PHONY: revb-picture
revb-picture: $(REVB_DIR)/beas_rre_revb.png
$(REVB_DIR)/beas_rre_revb.png: $(REVB_FINAL).odb flow/picture_route.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(REVB_FINAL).def FLOW_PNG=$@ FLOW_PNG_WIDTH=720 \
	openroad -no_init -no_splash -exit flow/picture_route.tcl > $(REVB_FLOW)/picture_route.log 2>&1 \
	    || { tail -20 $(REVB_FLOW)/picture_route.log; exit 1; }
