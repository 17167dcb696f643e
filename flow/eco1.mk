# Functional ECO 1: synthesis of the patched RTL and the ECO stage on the released layout

include tools/eco1.mk

ECO1_REPORTS := $(ECO1_DIR)/reports

.PHONY: eco1-synth
eco1-synth: $(ECO1_DIR)/1_synth.v

# Release 1.0's synthesis is run again for the record of how it built each operator. Its netlist
# must be the released one, or the record would describe another build.
ECO1_RELEASED := $(ECO1_DIR)/released
ECO1_CHOICES := $(ECO1_RELEASED)/choices.txt
ECO1_SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_CELL_LIB=$(CELL_LIB) SYNTH_MACRO_LIB=$(SRAM_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEF=$(SRAM_LEF) \
	SYNTH_DONT_USE_FILE=$(DONT_USE_FILE)

$(ECO1_RELEASED)/choices.sum: FORCE $(VIEWS)
	@flow/stamp.sh $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(ECO1_CHOICES_SCRIPT) $(SDC_FILES) $(VIEWS) $(CELL_LIB) -- $(RTL_FILES)

$(ECO1_CHOICES): $(ECO1_RELEASED)/choices.sum $(STAGE_DIR)/1_synth.v
	mkdir -p $(ECO1_RELEASED)/synth
	$(ECO1_SYNTH_ENV) SYNTH_RTL="$(RTL_FILES)" SYNTH_NETLIST=$(ECO1_RELEASED)/1_synth.v \
	SYNTH_REFERENCE=$(ECO1_RELEASED)/reference.v SYNTH_STAGES_DIR=$(ECO1_RELEASED)/stages \
	SYNTH_REPORT_DIR=$(ECO1_RELEASED)/synth SYNTH_CHOICES=$@.tmp \
	$(ECO1_CHOICES_SYNTH) > $(ECO1_RELEASED)/synth.log 2>&1 || { tail -30 $(ECO1_RELEASED)/synth.log; exit 1; }
	cmp $(ECO1_RELEASED)/1_synth.v $(STAGE_DIR)/1_synth.v
	mv $@.tmp $@

# synthesis of the patched RTL, with release 1.0's settings and operator choices
$(ECO1_DIR)/synth.sum: FORCE $(ECO1_SRC)/rtl/applied $(VIEWS) $(ECO1_CHOICES)
	@flow/stamp.sh $@ $(ECO1_RTL_FILES) $(SYNTH_SCRIPT) $(ECO1_SYNTH_SCRIPT) $(ECO1_CHOICES) $(SDC_FILES) $(VIEWS) $(CELL_LIB) -- $(ECO1_RTL_FILES)

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/synth.sum
	rm -f $(ECO1_DIR)/synth.record.json
	mkdir -p $(ECO1_DIR)/synth
	$(ECO1_SYNTH_ENV) SYNTH_RTL="$(ECO1_RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_LIKE=$(ECO1_CHOICES) \
	SYNTH_REFERENCE=$(ECO1_DIR)/equiv/in/reference.v SYNTH_STAGES_DIR=$(ECO1_DIR)/equiv/in/stages \
	SYNTH_REPORT_DIR=$(ECO1_DIR)/synth \
	$(ECO1_SYNTH) > $(ECO1_DIR)/synth.log 2>&1 || { tail -30 $(ECO1_DIR)/synth.log; exit 1; }
	python3 flow/count_cells.py $@ $(CELL_LIB) $(SRAM_LIB) > $(ECO1_DIR)/synth/units.txt
	cat $(ECO1_DIR)/synth/units.txt

# The patch: which registers changed, by equivalence between the releases' netlists register by
# register, with the registers that only one of them has cut out, then the new netlist's cones of
# what differs, cut where a gate of the released layout computes the same. The registers of
# $(ECO1_REBUILT) take the new netlist's cones too, though their logic is unchanged. Cone nets whose
# function a net of the released layout has too, by simulation, are proposed as probes on both
# netlists, and those that the equivalence check finds equal are taken from the layout.
ECO1_PATCH_DIR := $(ECO1_DIR)/patch
ECO1_PATCH := $(ECO1_PATCH_DIR)/patch.tcl
ECO1_MATCH_DIR := $(ECO1_PATCH_DIR)/match
ECO1_LIBERTY := --liberty $(CELL_LIB) --liberty $(SRAM_LIB)
ECO1_REBUILT := flow/eco1_rebuilt.txt

.PHONY: eco1-patch
eco1-patch: $(ECO1_PATCH)

$(ECO1_PATCH): $(ECO1_DIR)/1_synth.v $(STAGE_DIR)/1_synth.v $(STAGE_DIR)/6_final.odb scripts/eco_patch.py \
	    $(ECO1_REBUILT) $(ECO1_EQUIV_NETLISTS) $(SRAM_LIB)
	mkdir -p $(ECO1_PATCH_DIR) $(ECO1_MATCH_DIR)
	python3 scripts/eco_patch.py cut --golden $(STAGE_DIR)/1_synth.v --candidate $(ECO1_DIR)/1_synth.v $(ECO1_LIBERTY) \
	    --out-golden $(ECO1_PATCH_DIR)/golden.v --out-candidate $(ECO1_PATCH_DIR)/candidate.v
	EQUIV_LIST=1 EQUIV_DIR=$(ECO1_PATCH_DIR)/equiv EQUIV_GOLDEN=$(ECO1_PATCH_DIR)/golden.v \
	EQUIV_CANDIDATE=$(ECO1_PATCH_DIR)/candidate.v EQUIV_TOP=$(TOP) EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIB)" \
	$(ECO1_EQUIV_NETLISTS) || test $$? -le 2
	python3 scripts/eco_patch.py match --golden $(STAGE_DIR)/1_synth.v --candidate $(ECO1_DIR)/1_synth.v $(ECO1_LIBERTY) \
	    --layout $(STAGE_DIR)/6_final.v --report $(ECO1_PATCH_DIR)/equiv/report.json \
	    --out-golden $(ECO1_MATCH_DIR)/golden.v --out-candidate $(ECO1_MATCH_DIR)/candidate.v \
	    --proposals $(ECO1_MATCH_DIR)/proposals.json
	EQUIV_LIST=1 EQUIV_SCAN=1 EQUIV_DIR=$(ECO1_MATCH_DIR)/equiv EQUIV_GOLDEN=$(ECO1_MATCH_DIR)/golden.v \
	EQUIV_CANDIDATE=$(ECO1_MATCH_DIR)/candidate.v EQUIV_TOP=$(TOP) EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIB)" \
	$(ECO1_EQUIV_NETLISTS) || test $$? -le 2
	python3 scripts/eco_patch.py patch --golden $(STAGE_DIR)/1_synth.v --candidate $(ECO1_DIR)/1_synth.v $(ECO1_LIBERTY) \
	    --layout $(STAGE_DIR)/6_final.v --report $(ECO1_PATCH_DIR)/equiv/report.json \
	    --matches $(ECO1_MATCH_DIR)/proposals.json --match-report $(ECO1_MATCH_DIR)/equiv/report.json \
	    --rebuild $(ECO1_REBUILT) --tcl $@.tmp --summary $(ECO1_PATCH_DIR)/summary.txt
	mv $@.tmp $@

# layout steps of the ECO stage, each from the database before it
ECO1_LOGS := $(ECO1_DIR)/logs
ECO1_COMMON := $(FLOW_COMMON) flow/eco1_settings.tcl flow/eco1_hold.tcl

define eco1_step
$(ECO1_DIR)/$(1).sum: FORCE $(2) $(4) $(VIEWS)
	@flow/stamp.sh $$@ $(2) flow/$(3).tcl $(ECO1_COMMON) $(SDC_FILES) $(VIEWS) $(4)

$(ECO1_DIR)/$(1).odb: $(ECO1_DIR)/$(1).sum
	mkdir -p $(ECO1_LOGS)
	$(5) FLOW_DIR=$(ECO1_DIR) FLOW_IN=$(2) FLOW_OUT=$(ECO1_DIR)/$(1) \
	$(PNR) -log $(ECO1_LOGS)/$(1).log flow/$(3).tcl > /dev/null 2>&1 || { tail -30 $(ECO1_LOGS)/$(1).log; exit 1; }
endef

ECO1_RCX := $(ECO1_DIR)/rcx

# parasitics of the released layout as sign-off extracts them, for the clock arrivals that place
# the new flops on the tree
$(ECO1_RCX)/released_slow.spef $(ECO1_RCX)/released_fast.spef &: $(STAGE_DIR)/6_final.odb flow/extract.tcl
	mkdir -p $(ECO1_RCX)
	EXTRACT_DEF=$(STAGE_DIR)/6_final.def EXTRACT_STEM=$(ECO1_RCX)/released \
	EXTRACT_CORNERS="slow $(RC_RULES_MAX) fast $(RC_RULES_MIN)" \
	$(EXTRACT) > $(ECO1_RCX)/released.log 2>&1 || { tail -20 $(ECO1_RCX)/released.log; exit 1; }

$(eval $(call eco1_step,6_1_patch,$(STAGE_DIR)/6_final.odb,eco1_patch,$(LAYER_RC) $(ECO1_PATCH) \
	$(ECO1_RCX)/released_slow.spef $(ECO1_RCX)/released_fast.spef,ECO1_PATCH=$(ECO1_PATCH) ECO1_SPEF=$(ECO1_RCX)/released))
$(eval $(call eco1_step,6_2_route,$(ECO1_DIR)/6_1_patch.odb,eco1_route,$(LAYER_RC)))
$(eval $(call eco1_step,6_3_fill,$(ECO1_DIR)/6_2_route.odb,eco1_fill,$(LAYER_RC)))

# parasitics of the filled layout as sign-off extracts them, for timing repair
$(ECO1_RCX)/6_3_fill_slow.spef $(ECO1_RCX)/6_3_fill_fast.spef &: $(ECO1_DIR)/6_3_fill.odb flow/extract.tcl
	mkdir -p $(ECO1_RCX)
	EXTRACT_DEF=$(ECO1_DIR)/6_3_fill.def EXTRACT_STEM=$(ECO1_RCX)/6_3_fill \
	EXTRACT_CORNERS="slow $(RC_RULES_MAX) fast $(RC_RULES_MIN)" \
	$(EXTRACT) > $(ECO1_RCX)/6_3_fill.log 2>&1 || { tail -20 $(ECO1_RCX)/6_3_fill.log; exit 1; }

$(eval $(call eco1_step,6_final,$(ECO1_DIR)/6_3_fill.odb,eco1_repair,$(LAYER_RC) $(ECO1_RCX)/6_3_fill_slow.spef \
	$(ECO1_RCX)/6_3_fill_fast.spef,FLOW_SPEF=$(ECO1_RCX)/6_3_fill))

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO1_DIR)/6_final.def $(GDS_INPUTS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --out $@.tmp > $(ECO1_LOGS)/gds.log 2>&1 || { tail -20 $(ECO1_LOGS)/gds.log; exit 1; }
	mv $@.tmp $@
	tail -1 $(ECO1_LOGS)/gds.log

.PHONY: eco1-layout eco1-gds
eco1-layout: $(ECO1_DIR)/6_final.odb
eco1-gds: $(ECO1_DIR)/6_final.gds

# The layout's own reports and checks on the ECO's final layout, through the variables of their
# rules. The hand-off views of the ECO go to its own folder and give the reports their parasitics.
ECO1_FINAL := $(ECO1_DIR)/6_final
ECO1_HANDOFF := $(ECO1_DIR)/handoff
ECO1_REPORT_VARS = HANDOFF_DB=$(ECO1_FINAL).odb HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_WORK=$(ECO1_DIR)/handoff_work \
	HANDOFF_GDS=$(ECO1_FINAL).gds \
	CLOCK_DB=$(ECO1_FINAL).odb CLOCK_DIR=$(ECO1_REPORTS)/clock \
	HOLD_DB=$(ECO1_FINAL).odb HOLD_SPEF_STEM=$(ECO1_HANDOFF)/$(TOP) HOLD_REPORT=$(ECO1_REPORTS)/hold_buffers.txt \
	SRAM_PINS_DB=$(ECO1_FINAL).odb SRAM_PINS_SPEF_STEM=$(ECO1_HANDOFF)/$(TOP) SRAM_PINS_REPORT=$(ECO1_REPORTS)/sram_pins.txt \
	UTILIZATION_DB=$(ECO1_FINAL).odb UTILIZATION_REPORT=$(ECO1_REPORTS)/utilization.txt \
	SCAN_NETLIST=$(ECO1_FINAL).v STITCH_LOG=$(ECO1_LOGS)/6_1_patch.log DFT_DIR=$(ECO1_DIR)/dft \
	EQUIV_FINAL_DB=$(ECO1_FINAL).odb EQUIV_FINAL_DIR=$(ECO1_DIR)/equiv_final EQUIV_FINAL_RTL="$(ECO1_RTL_FILES)" \
	RESET_CROSSINGS_DB=$(ECO1_FINAL).odb RESET_CROSSINGS_DIR=$(ECO1_REPORTS)/reset_crossings

ECO1_CHECKS := clock-report hold-buffers sram-pins utilization equiv-final scan-shift reset-crossings-final
ECO1_CHECK_TARGETS := $(ECO1_CHECKS:%=eco1-%)

.PHONY: eco1 eco1-views eco1-checks $(ECO1_CHECK_TARGETS)
$(ECO1_CHECK_TARGETS): eco1-%: $(ECO1_FINAL).odb $(ECO1_DIR)/src/rtl/applied
	mkdir -p $(ECO1_REPORTS)
	$(MAKE) --no-print-directory $* $(ECO1_REPORT_VARS)

eco1-views: $(ECO1_FINAL).gds
	$(MAKE) --no-print-directory handoff $(ECO1_REPORT_VARS)

eco1-checks: $(ECO1_FINAL).odb
	$(MAKE) -k --no-print-directory $(ECO1_CHECK_TARGETS); echo $$? > $(ECO1_DIR)/checks.status
	@test "$$(cat $(ECO1_DIR)/checks.status)" = 0

eco1: eco1-sources eco1-gds eco1-views eco1-checks eco1-timing eco1-figures eco1-clock-wiring eco1-equiv-netlist

# worst setup and hold by mode and corner, of release 1.0 and of the ECO, on parasitics extracted
# as sign-off extracts them
ECO1_TIMING := $(ECO1_REPORTS)/timing.txt
ECO1_TIMING_RUN = REPORT_NAME=$(1) REPORT_DB=$(2) REPORT_SPEF_STEM=$(3) REPORT_MODE=$(4) \
	REPORT_SDC=constraints/$(TOP)_$(4).sdc REPORT_OUT=$(ECO1_REPORTS)/timing_$(1)_$(4).txt \
	$(PNR) -log $(ECO1_REPORTS)/timing_$(1)_$(4).log flow/eco1_timing.tcl > /dev/null 2>&1 \
	|| { tail -20 $(ECO1_REPORTS)/timing_$(1)_$(4).log; exit 1; }

.PHONY: eco1-timing
eco1-timing: $(ECO1_TIMING)
	cat $<

$(ECO1_TIMING): $(ECO1_FINAL).odb $(ECO1_RCX)/released_slow.spef $(ECO1_RCX)/released_fast.spef \
	    flow/eco1_timing.tcl $(SDC_FILES) | eco1-views
	mkdir -p $(ECO1_REPORTS)
	$(call ECO1_TIMING_RUN,release_1.0,$(STAGE_DIR)/6_final.odb,$(ECO1_RCX)/released,func)
	$(call ECO1_TIMING_RUN,release_1.0,$(STAGE_DIR)/6_final.odb,$(ECO1_RCX)/released,shift)
	$(call ECO1_TIMING_RUN,eco1,$(ECO1_FINAL).odb,$(ECO1_HANDOFF)/$(TOP),func)
	$(call ECO1_TIMING_RUN,eco1,$(ECO1_FINAL).odb,$(ECO1_HANDOFF)/$(TOP),shift)
	{ printf '%-20s %-6s %-6s %8s %9s %6s   %8s %9s %6s\n' layout mode corner setup_wns setup_tns fails hold_wns hold_tns fails; \
	  cat $(ECO1_REPORTS)/timing_release_1.0_func.txt $(ECO1_REPORTS)/timing_release_1.0_shift.txt \
	      $(ECO1_REPORTS)/timing_eco1_func.txt $(ECO1_REPORTS)/timing_eco1_shift.txt; } > $@.tmp
	mv $@.tmp $@

# cells and nets that the ECO changed, against the released layout
ECO1_FIGURES := $(ECO1_REPORTS)/figures.txt

.PHONY: eco1-figures
eco1-figures: $(ECO1_FIGURES)

$(ECO1_FIGURES): $(ECO1_FINAL).odb $(STAGE_DIR)/6_final.odb scripts/eco_patch.py
	mkdir -p $(ECO1_REPORTS)
	python3 scripts/eco_patch.py compare --before $(STAGE_DIR)/6_final.def --after $(ECO1_FINAL).def --out $@

# Clock nets of release 1.0 whose wiring the ECO changed: only those that gained pins may take
# new wire.
ECO1_CLOCK_WIRING := $(ECO1_REPORTS)/clock_wiring.txt

.PHONY: eco1-clock-wiring
eco1-clock-wiring: $(ECO1_CLOCK_WIRING)

$(ECO1_CLOCK_WIRING): $(ECO1_FINAL).odb $(STAGE_DIR)/6_final.odb scripts/eco_patch.py
	mkdir -p $(ECO1_REPORTS)
	python3 scripts/eco_patch.py clocks --before $(STAGE_DIR)/6_final.def --after $(ECO1_FINAL).def --out $@.tmp \
	    || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# the final netlist against the new synthesized one, register by register, with scan_en held at 0
.PHONY: eco1-equiv-netlist
eco1-equiv-netlist: $(ECO1_FINAL).odb $(ECO1_DIR)/1_synth.v
	EQUIV_SCAN=1 EQUIV_DIR=$(ECO1_DIR)/equiv_netlist EQUIV_GOLDEN=$(ECO1_DIR)/1_synth.v \
	EQUIV_CANDIDATE=$(ECO1_FINAL).v EQUIV_TOP=$(TOP) EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIB)" $(ECO1_EQUIV_NETLISTS)
