# beas_rre: synthesis, floorplan and placement

include tools/tools.mk

TOP := beas_rre
FLOW_DIR := build/flow
STAGE_DIR := build/beas_rre
VIEW_DIR := $(FLOW_DIR)/views

# one file list, kept by design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# kit and open tools, where this machine keeps them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export PDK_ROOT FLOW_HOME
KIT := $(PDK_ROOT)/sky130A
CELL_DIR := $(KIT)/libs.ref/sky130_fd_sc_hd
CELL_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_TYPICAL := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CELL_LIB_FAST := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
KIT_CELL_LEF := $(CELL_DIR)/lef/sky130_fd_sc_hd.lef
DONT_USE_FILE := $(KIT)/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells
TRACKS_FILE := $(KIT)/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(KIT)/libs.ref/sky130_sram_macros
RC_RULES := $(KIT)/libs.tech/openlane/rules.openrcx.sky130A
RC_RULES_MAX := $(RC_RULES).max.calibre
RC_RULES_NOM := $(RC_RULES).nom.calibre
RC_RULES_MIN := $(RC_RULES).min.calibre

# run-time views of the SRAM
SRAM_LIB := $(VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(VIEW_DIR)/$(SRAM).lef
CELL_LEF := $(VIEW_DIR)/sky130_fd_sc_hd.lef

FUNC_SDC := constraints/beas_rre_func.sdc
SHIFT_SDC := constraints/beas_rre_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/beas_rre_common.sdc

# The views and reports of a final layout read its mode constraints from here. A grade with other
# clocks keeps the same three files in a folder of its own and names it, for these rules alone.
MODE_SDC_DIR ?= constraints
MODE_SDC_FILES = $(MODE_SDC_DIR)/beas_rre_func.sdc $(MODE_SDC_DIR)/beas_rre_shift.sdc $(MODE_SDC_DIR)/beas_rre_common.sdc

FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/scan_stitch.tcl flow/report.tcl
VIEWS := $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF)

# wire estimates by corner after placement
LAYER_RC := $(FLOW_DIR)/layer_rc.tcl

export TOP FLOW_DIR STAGE_DIR CELL_LIB TECH_LEF CELL_LEF DONT_USE_FILE TRACKS_FILE SRAM_LIB SRAM_LEF FUNC_SDC
export CELL_LIB_TYPICAL CELL_LIB_FAST RC_RULES_MAX RC_RULES_NOM RC_RULES_MIN LAYER_RC

.PHONY: all ci ci-bench ci-eco1-bench ci-model ci-early synth synth-units floorplan place cts grt route finish eco congestion picture ci-flow equiv equiv-place check-floorplan check-floorplan-fails clean-flow FORCE
all: place
.PHONY: gds gds-fails views clock-report clock-report-fails hold-buffers hold-buffers-fails utilization \
	utilization-fails picture-route picture-congestion eco-check eco-fails layer-rc-fails checks-fail equiv-final signoff

$(FLOW_DIR) $(STAGE_DIR) $(VIEW_DIR):
	mkdir -p $@

# SRAM views. The Liberty's 0.04 ns limit on address and mask pins lies below what any sky130hd
# driver reaches at the slow corner, and its other inputs have none, so the timer held them to the
# SDC's 1.5 ns rather than the library's default of 0.5 ns. The copy gives every input pin 0.5 ns, so that
# repair drives each SRAM input within the macro's own default. Each input pin of the LEF gets a
# gate area, so that antenna repair sees the nets that end on the macro.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib | $(VIEW_DIR)
	awk '/max_transition *: *0\.04 *;/ { next } { print } /^ *direction *: *input *; *$$/ { print "        max_transition : 0.5 ;" }' \
	    $< > $@.tmp
	! grep -q 'max_transition *: *0\.04' $@.tmp
	test $$(grep -c 'max_transition : 0.5 ;' $@.tmp) -eq $$(grep -c 'direction *: *input' $<)
	test $$(grep -c 'direction *: *input' $<) -eq 9
	grep -q 'default_max_transition *: *0\.5 *;' $@.tmp
	mv $@.tmp $@

$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef | $(VIEW_DIR)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.tmp
	test $$(grep -c ANTENNAGATEAREA $@.tmp) -eq $$(grep -c 'DIRECTION INPUT' $@.tmp)
	mv $@.tmp $@

# The kit's LEF gives the diode's pin a gate area as well as its diffusion. Antenna repair then
# counted each diode as gate area that dilutes the net's ratio, and sign-off, which reads the
# diode as diffusion alone, found 53 nets over the met4 side-area limit. The copy drops it.
$(CELL_LEF): $(KIT_CELL_LEF) | $(VIEW_DIR)
	awk '/^MACRO sky130_fd_sc_hd__diode_2$$/ { diode = 1 } /^END sky130_fd_sc_hd__diode_2$$/ { diode = 0 } \
	    !(diode && /ANTENNAGATEAREA/)' $< > $@.tmp
	test $$(grep -c ANTENNAGATEAREA $@.tmp) -eq $$(($$(grep -c ANTENNAGATEAREA $<) - 1))
	mv $@.tmp $@

# synthesis
$(FLOW_DIR)/synth.sum: FORCE $(VIEWS) | $(FLOW_DIR)
	@flow/stamp.sh $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(VIEWS) $(CELL_LIB) -- $(RTL_FILES)

$(STAGE_DIR)/1_synth.v: $(FLOW_DIR)/synth.sum | $(STAGE_DIR)
	rm -f $(FLOW_DIR)/synth.record.json
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_CELL_LIB=$(CELL_LIB) SYNTH_MACRO_LIB=$(SRAM_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEF=$(SRAM_LEF) \
	SYNTH_DONT_USE_FILE=$(DONT_USE_FILE) SYNTH_NETLIST=$@ \
	SYNTH_REFERENCE=$(FLOW_DIR)/equiv/in/reference.v SYNTH_STAGES_DIR=$(FLOW_DIR)/equiv/in/stages \
	SYNTH_REPORT_DIR=$(FLOW_DIR)/synth \
	$(SYNTH) > $(FLOW_DIR)/synth.log 2>&1 || { tail -30 $(FLOW_DIR)/synth.log; exit 1; }
	python3 flow/count_cells.py $@ $(CELL_LIB) $(SRAM_LIB) > $(FLOW_DIR)/synth/units.txt
	cat $(FLOW_DIR)/synth/units.txt

synth: $(STAGE_DIR)/1_synth.v

# cells by unit, from a build that keeps the modules
synth-units: $(FLOW_DIR)/synth_units/units.txt
$(FLOW_DIR)/synth_units/units.txt: $(FLOW_DIR)/synth.sum
	mkdir -p $(FLOW_DIR)/synth_units
	SYNTH_KEEP_MODULES=1 SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_CELL_LIB=$(CELL_LIB) SYNTH_MACRO_LIB=$(SRAM_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEF=$(SRAM_LEF) \
	SYNTH_DONT_USE_FILE=$(DONT_USE_FILE) SYNTH_NETLIST=$(FLOW_DIR)/synth_units/netlist.v \
	SYNTH_REFERENCE=$(FLOW_DIR)/synth_units/reference.v SYNTH_STAGES_DIR=$(FLOW_DIR)/synth_units/stages \
	SYNTH_REPORT_DIR=$(FLOW_DIR)/synth_units \
	$(SYNTH_UNITS) > $(FLOW_DIR)/synth_units/synth.log 2>&1 || { tail -30 $(FLOW_DIR)/synth_units/synth.log; exit 1; }
	python3 flow/count_cells.py $(FLOW_DIR)/synth_units/netlist.v $(CELL_LIB) $(SRAM_LIB) > $@
	cat $@

# layout stages, each from the checkpoint before it
define stage
$(FLOW_DIR)/$(1).sum: FORCE $(2) $(4) $(VIEWS) | $(FLOW_DIR)
	@flow/stamp.sh $$@ $(2) flow/$(3).tcl $(FLOW_COMMON) $(SDC_FILES) $(VIEWS) $(4)

$(STAGE_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum | $(STAGE_DIR)
	$(5) FLOW_IN=$(2) FLOW_OUT=$(STAGE_DIR)/$(1) \
	$(PNR) -log $(FLOW_DIR)/$(1).log flow/$(3).tcl > /dev/null 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call stage,2_1_floorplan,$(STAGE_DIR)/1_synth.v,floorplan))
$(eval $(call stage,2_2_scan,$(STAGE_DIR)/2_1_floorplan.odb,scan_swap))
$(eval $(call stage,2_3_pdn,$(STAGE_DIR)/2_2_scan.odb,pdn))
$(eval $(call stage,3_place,$(STAGE_DIR)/2_3_pdn.odb,place))

floorplan: $(STAGE_DIR)/2_3_pdn.odb
place: $(STAGE_DIR)/3_place.odb

$(LAYER_RC): flow/layer_rc.py $(RC_RULES_MAX) $(RC_RULES_NOM) $(RC_RULES_MIN) | $(FLOW_DIR)
	python3 flow/layer_rc.py --corner slow=$(RC_RULES_MAX) --corner typical=$(RC_RULES_NOM) \
	    --corner fast=$(RC_RULES_MIN) > $@.tmp
	mv $@.tmp $@

$(eval $(call stage,4_cts,$(STAGE_DIR)/3_place.odb,cts,$(LAYER_RC)))

$(eval $(call stage,5_1_grt,$(STAGE_DIR)/4_cts.odb,grt,$(LAYER_RC)))

$(eval $(call stage,5_2_route,$(STAGE_DIR)/5_1_grt.odb,drt,$(LAYER_RC)))

$(eval $(call stage,5_3_fill,$(STAGE_DIR)/5_2_route.odb,finish,$(LAYER_RC)))

# Parasitics of a routed stage as sign-off extracts them. The layout tool's own extraction from
# the same rules gives clock nets 10 to 20% less capacitance, so the ECO stage and the views read
# these (tools/README.rst).
RCX_DIR := $(FLOW_DIR)/rcx
EXTRACT = openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl

$(RCX_DIR)/5_3_fill_slow.spef $(RCX_DIR)/5_3_fill_fast.spef &: $(STAGE_DIR)/5_3_fill.odb flow/extract.tcl
	mkdir -p $(RCX_DIR)
	EXTRACT_DEF=$(STAGE_DIR)/5_3_fill.def EXTRACT_STEM=$(RCX_DIR)/5_3_fill \
	EXTRACT_CORNERS="slow $(RC_RULES_MAX) fast $(RC_RULES_MIN)" \
	$(EXTRACT) > $(RCX_DIR)/5_3_fill.log 2>&1 || { tail -20 $(RCX_DIR)/5_3_fill.log; exit 1; }

$(eval $(call stage,6_final,$(STAGE_DIR)/5_3_fill.odb,eco,$(LAYER_RC) $(RCX_DIR)/5_3_fill_slow.spef \
	$(RCX_DIR)/5_3_fill_fast.spef,FLOW_SPEF=$(RCX_DIR)/5_3_fill))

# GDS from the final DEF, with the kit's cell layouts and the SRAM's
CELL_GDS := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM).gds
LAYER_MAP := $(KIT)/libs.tech/klayout/tech/sky130A.map
GDS_INPUTS = --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --map $(LAYER_MAP)

$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(STAGE_DIR)/6_final.def $(GDS_INPUTS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --out $@.tmp > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	mv $@.tmp $@
	tail -1 $(FLOW_DIR)/gds.log

# the merge must refuse a DEF whose macros have no layout
gds-fails: $(STAGE_DIR)/6_final.odb
	! $(PYTHON_EXE) flow/gds.py --def $(STAGE_DIR)/6_final.def $(GDS_INPUTS) --gds $(CELL_GDS) \
	    --out $(FLOW_DIR)/no_sram.gds > $(FLOW_DIR)/gds_fails.log 2>&1
	grep 'no layout for 1 cells: $(SRAM)' $(FLOW_DIR)/gds_fails.log

# Hand-off views of the final layout, built into one folder for chip integration. Liberty is
# written one corner a session, because with several corners loaded the fast model takes the slow
# clock-to-output and hides hold at the top. Its constraints have no set_driving_cell, which would
# count the port driver into every arc. The mode SDCs keep the project's drivers and loads, since
# they describe the boundary that the port budgets assume.
HANDOFF_DIR ?= $(STAGE_DIR)/handoff
HANDOFF_WORK ?= $(FLOW_DIR)/handoff
HANDOFF_DB ?= $(STAGE_DIR)/6_final.odb
HANDOFF_DEF ?= $(basename $(HANDOFF_DB)).def
HANDOFF_GDS ?= $(STAGE_DIR)/6_final.gds
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SDC := $(HANDOFF_WORK)/sdc/beas_rre_func.sdc
VIEW_CHECK := python3 scripts/check_views.py
VIEW_RUN = $(PNR) -log $(HANDOFF_WORK)/$(1).log flow/views.tcl > /dev/null 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1).log; rm -f $(2); exit 1; }

$(VIEW_SDC): $(MODE_SDC_FILES)
	mkdir -p $(dir $@)
	cp $(MODE_SDC_FILES) $(dir $@)
	sed -i '/^set_driving_cell/d' $(dir $@)beas_rre_common.sdc
	! grep -q set_driving_cell $(dir $@)*.sdc

VIEW_SPEFS := $(VIEW_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.spef)

$(VIEW_SPEFS) &: $(HANDOFF_DB) flow/extract.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	EXTRACT_DEF=$(HANDOFF_DEF) EXTRACT_STEM=$(HANDOFF_DIR)/$(TOP) \
	EXTRACT_CORNERS="slow $(RC_RULES_MAX) typical $(RC_RULES_NOM) fast $(RC_RULES_MIN)" \
	$(EXTRACT) > $(HANDOFF_WORK)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract.log; rm -f $(VIEW_SPEFS); exit 1; }
	$(VIEW_CHECK) spef $(VIEW_SPEFS) || { rm -f $(VIEW_SPEFS); exit 1; }

# LEF abstract, routed netlist and the netlist with supply connections
VIEW_ABSTRACT := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_power.v

$(VIEW_ABSTRACT) &: $(HANDOFF_DB) flow/views.tcl $(VIEWS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	VIEW_PART=abstract VIEW_OUT=$(HANDOFF_DIR) FLOW_IN=$(HANDOFF_DB) $(call VIEW_RUN,abstract,$(VIEW_ABSTRACT))
	$(VIEW_CHECK) lef $(HANDOFF_DIR)/$(TOP).lef --def $(HANDOFF_DEF) --settings flow/settings.tcl \
	    || { rm -f $(VIEW_ABSTRACT); exit 1; }
	grep -q '^module $(TOP)' $(HANDOFF_DIR)/$(TOP).v || { rm -f $(VIEW_ABSTRACT); exit 1; }
	grep -q '\.VPWR(vccd1)' $(HANDOFF_DIR)/$(TOP)_power.v || { rm -f $(VIEW_ABSTRACT); exit 1; }

# Liberty at each corner, named for the corner of its cell library
view_library = $(subst sky130_fd_sc_hd__,,$(basename $(notdir $(1))))
VIEW_LIBRARIES := $(foreach lib,$(CELL_LIB) $(CELL_LIB_TYPICAL) $(CELL_LIB_FAST),$(call view_library,$(lib)))
VIEW_LIBERTY := $(VIEW_LIBRARIES:%=$(HANDOFF_DIR)/$(TOP)_%.lib)

define view_liberty
$(HANDOFF_DIR)/$(TOP)_$(2).lib: $(HANDOFF_DB) $(HANDOFF_DIR)/$(TOP)_$(1).spef $(VIEW_SDC) flow/views.tcl $(VIEWS)
	VIEW_PART=liberty VIEW_CORNER=$(1) VIEW_OUT=$(HANDOFF_DIR) VIEW_SDC=$(VIEW_SDC) \
	VIEW_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef FLOW_IN=$(HANDOFF_DB) $(call VIEW_RUN,liberty_$(1),$$@)
	$(VIEW_CHECK) liberty $$@ --corner $(2) --def $(HANDOFF_DEF) || { rm -f $$@; exit 1; }
endef

$(eval $(call view_liberty,slow,$(call view_library,$(CELL_LIB))))
$(eval $(call view_liberty,typical,$(call view_library,$(CELL_LIB_TYPICAL))))
$(eval $(call view_liberty,fast,$(call view_library,$(CELL_LIB_FAST))))

# each mode's constraints with the port budgets resolved on the final layout at all three corners
VIEW_MODE_SDCS := $(VIEW_MODES:%=$(HANDOFF_DIR)/$(TOP)_%.sdc)

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_DB) $(VIEW_SPEFS) $(HANDOFF_DIR)/$(TOP).v $(MODE_SDC_DIR)/$(TOP)_%.sdc $(MODE_SDC_FILES) \
	    flow/views.tcl $(VIEWS)
	VIEW_PART=constraints VIEW_MODE=$* VIEW_OUT=$(HANDOFF_DIR) VIEW_SDC=$(MODE_SDC_DIR)/$(TOP)_$*.sdc \
	VIEW_SPEF_STEM=$(HANDOFF_DIR)/$(TOP) FLOW_IN=$(HANDOFF_DB) $(call VIEW_RUN,sdc_$*,$@)
	$(VIEW_CHECK) sdc $@ --netlist $(HANDOFF_DIR)/$(TOP).v || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@.tmp
	$(VIEW_CHECK) gds $@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: handoff handoff-commit handoff-fails
views: $(VIEW_ABSTRACT) $(VIEW_LIBERTY) $(VIEW_SPEFS) $(VIEW_MODE_SDCS)

handoff: views $(HANDOFF_DIR)/$(TOP).gds
	$(VIEW_CHECK) folder $(HANDOFF_DIR) $(notdir $(VIEW_ABSTRACT) $(VIEW_LIBERTY) $(VIEW_SPEFS) $(VIEW_MODE_SDCS)) $(TOP).gds
	ls -l $(HANDOFF_DIR)

# The LEF and Liberty views are committed. The GDS, netlists and SPEF are rebuilt, never committed.
COMMITTED_VIEWS ?= views
handoff-commit: $(HANDOFF_DIR)/$(TOP).lef $(VIEW_LIBERTY)
	mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# the view checks refuse a LEF without pins, a Liberty cut off before its cell and an SDC that sources a file
HANDOFF_BAD := $(HANDOFF_WORK)/bad
handoff-fails: views
	mkdir -p $(HANDOFF_BAD)
	awk '/^  PIN / { pin = 1 } !pin { print } /^  END / && pin { pin = 0 }' $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_BAD)/$(TOP).lef
	! $(VIEW_CHECK) lef $(HANDOFF_BAD)/$(TOP).lef --def $(HANDOFF_DEF) --settings flow/settings.tcl > $(HANDOFF_BAD)/lef.txt
	grep '^FAIL  $(TOP).lef: 0 pins' $(HANDOFF_BAD)/lef.txt
	head -60 $(firstword $(VIEW_LIBERTY)) > $(HANDOFF_BAD)/$(notdir $(firstword $(VIEW_LIBERTY)))
	! $(VIEW_CHECK) liberty $(HANDOFF_BAD)/$(notdir $(firstword $(VIEW_LIBERTY))) --corner $(firstword $(VIEW_LIBRARIES)) \
	    --def $(HANDOFF_DEF) > $(HANDOFF_BAD)/liberty.txt
	grep '^FAIL  .*: 0 timing groups' $(HANDOFF_BAD)/liberty.txt
	{ cat $(HANDOFF_DIR)/$(TOP)_func.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(HANDOFF_BAD)/$(TOP)_func.sdc
	! $(VIEW_CHECK) sdc $(HANDOFF_BAD)/$(TOP)_func.sdc --netlist $(HANDOFF_DIR)/$(TOP).v > $(HANDOFF_BAD)/sdc.txt
	grep '^FAIL  $(TOP)_func.sdc: sources and reads no file' $(HANDOFF_BAD)/sdc.txt

# Clock skew and insertion delay after the tree, on estimated wires, and on the final layout with
# the views' extracted wires
CLOCK_DIR := $(FLOW_DIR)/reports/clock
VIEW_SPEF_STEM := $(HANDOFF_DIR)/$(TOP)
CLOCK_REPORT = REPORT_DB=$(1) REPORT_OUT=$(2) \
	$(PNR) -log $(basename $(2)).log scripts/clock_report.tcl > /dev/null 2>&1

$(CLOCK_DIR)/tree.txt: $(STAGE_DIR)/4_cts.odb scripts/clock_report.tcl $(LAYER_RC)
	mkdir -p $(CLOCK_DIR)
	$(call CLOCK_REPORT,$<,$@.tmp) || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

CLOCK_DB ?= $(STAGE_DIR)/6_final.odb

$(CLOCK_DIR)/final.txt: views scripts/clock_report.tcl
	mkdir -p $(CLOCK_DIR)
	REPORT_SPEF_STEM=$(VIEW_SPEF_STEM) $(call CLOCK_REPORT,$(CLOCK_DB),$@.tmp) || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

clock-report: $(CLOCK_DIR)/tree.txt $(CLOCK_DIR)/final.txt
	cat $^

# the placed design has no tree, so its skew fails the report
clock-report-fails: $(STAGE_DIR)/3_place.odb
	mkdir -p $(CLOCK_DIR)
	! $(call CLOCK_REPORT,$<,$(CLOCK_DIR)/placed.txt)
	grep '^FAIL' $(CLOCK_DIR)/placed.txt

# Hold buffers on the final layout, with the views' extracted wires, by mode and corner. Each mode
# is timed in a session of its own, with its data left beside the report, and a last short run
# joins the modes: $(call HOLD_BUFFERS,SPEF_STEM,WORK_STEM,REPORT,MODES).
HOLD_REPORT := $(FLOW_DIR)/reports/hold_buffers.txt
HOLD_DB ?= $(STAGE_DIR)/6_final.odb
HOLD_SPEF_STEM ?= $(HANDOFF_DIR)/$(TOP)
HOLD_MODES := func shift
HOLD_BUFFERS = { mkdir -p $(dir $(2)); for mode in $(4); do \
	  rm -f $(2)_$$mode.data; \
	  REPORT_DB=$(HOLD_DB) REPORT_SPEF_STEM=$(1) REPORT_MODE=$$mode REPORT_SDC=$(MODE_SDC_DIR)/$(TOP)_$$mode.sdc \
	  REPORT_DATA_STEM=$(2) $(PNR) -log $(2)_$$mode.log scripts/hold_buffers.tcl > /dev/null 2>&1; \
	done; \
	REPORT_MODES="$(4)" REPORT_DATA_STEM=$(2) REPORT_OUT=$(3) \
	$(PNR) -log $(2).log scripts/hold_buffers.tcl > /dev/null 2>&1; }

$(HOLD_REPORT): $(HOLD_DB) $(HOLD_SPEF_STEM)_slow.spef $(HOLD_SPEF_STEM)_typical.spef $(HOLD_SPEF_STEM)_fast.spef \
	    $(MODE_SDC_FILES) scripts/hold_buffers.tcl
	$(call HOLD_BUFFERS,$(HOLD_SPEF_STEM),$(basename $@),$@.tmp,$(HOLD_MODES)) || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

hold-buffers: $(HOLD_REPORT)
	cat $<

# Without parasitics, or in a mode without constraints, the report has nothing to judge and fails.
# The placed buffers then fail a limit of 0.01%.
HOLD_MISSING := $(FLOW_DIR)/reports/hold_missing
hold-buffers-fails: $(HOLD_DB)
	! $(call HOLD_BUFFERS,$(FLOW_DIR)/missing,$(HOLD_MISSING),$(HOLD_MISSING).txt,func none)
	grep '^FAIL no parasitics for func at slow' $(HOLD_MISSING).txt
	grep '^FAIL no constraints for none' $(HOLD_MISSING).txt
	! REPORT_MODES=func REPORT_DATA_STEM=$(HOLD_MISSING) REPORT_LIMIT_PCT=0.01 REPORT_OUT=$(HOLD_MISSING)_limit.txt \
	    $(PNR) -log $(HOLD_MISSING)_limit.log scripts/hold_buffers.tcl > /dev/null 2>&1
	grep '^FAIL placed: hold buffers take .* over 0.0' $(HOLD_MISSING)_limit.txt

# Slew at the SRAM inputs on the final layout, the worst of each pin class at the slow and fast
# corners, against the 0.5 ns that the run-time SRAM Liberty gives: $(call SRAM_PINS,SPEF_STEM,LIMIT,REPORT)
.PHONY: sram-pins sram-pins-fails
SRAM_PINS_REPORT := $(FLOW_DIR)/reports/sram_pins.txt
SRAM_PINS_DB ?= $(STAGE_DIR)/6_final.odb
SRAM_PINS_SPEF_STEM ?= $(HANDOFF_DIR)/$(TOP)
SRAM_SLEW_LIMIT ?= 0.5
SRAM_PINS = FUNC_SDC=$(MODE_SDC_DIR)/beas_rre_func.sdc REPORT_DB=$(SRAM_PINS_DB) REPORT_SPEF_STEM=$(1) REPORT_LIMIT=$(2) REPORT_OUT=$(3) \
	$(PNR) -log $(basename $(3:.tmp=)).log scripts/sram_pins.tcl > /dev/null 2>&1

$(SRAM_PINS_REPORT): $(SRAM_PINS_DB) $(SRAM_PINS_SPEF_STEM)_slow.spef $(SRAM_PINS_SPEF_STEM)_fast.spef \
	    $(MODE_SDC_FILES) scripts/sram_pins.tcl
	mkdir -p $(dir $@)
	$(call SRAM_PINS,$(SRAM_PINS_SPEF_STEM),$(SRAM_SLEW_LIMIT),$@.tmp) || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

sram-pins: $(SRAM_PINS_REPORT)
	cat $<

# a limit below every slew of the layout, and a layout without parasitics, must both fail
SRAM_PINS_FAILS := $(FLOW_DIR)/reports/sram_pins
sram-pins-fails: $(SRAM_PINS_DB) $(SRAM_PINS_SPEF_STEM)_slow.spef $(SRAM_PINS_SPEF_STEM)_fast.spef
	mkdir -p $(dir $(SRAM_PINS_FAILS))
	! $(call SRAM_PINS,$(SRAM_PINS_SPEF_STEM),0.001,$(SRAM_PINS_FAILS)_tight.txt)
	grep '^FAIL clk0 at slow: 8 pins over 0.001 ns' $(SRAM_PINS_FAILS)_tight.txt
	! $(call SRAM_PINS,$(FLOW_DIR)/missing,$(SRAM_SLEW_LIMIT),$(SRAM_PINS_FAILS)_missing.txt)
	grep '^FAIL no parasitics for slow' $(SRAM_PINS_FAILS)_missing.txt

# Window for clk_cfg's edge at the pins against clk_core's, one corner a session, and a copy with
# clk_cfg shifted 0.5 ns late, which leaves none
CLOCK_PAIR = REPORT_DB=$(STAGE_DIR)/6_final.odb REPORT_SPEF_STEM=$(VIEW_SPEF_STEM) REPORT_CORNER=$(1) REPORT_OUT=$(2) \
	$(PNR) -log $(basename $(2)).log scripts/clock_pair.tcl > /dev/null 2>&1
CLOCK_PAIR_REPORT := $(CLOCK_DIR)/pair.txt

$(CLOCK_PAIR_REPORT): views scripts/clock_pair.tcl
	mkdir -p $(CLOCK_DIR)
	status=0; for corner in slow typical fast; do \
	  $(call CLOCK_PAIR,$$corner,$(CLOCK_DIR)/pair_$$corner.txt) || status=1; \
	done; cat $(CLOCK_DIR)/pair_slow.txt $(CLOCK_DIR)/pair_typical.txt $(CLOCK_DIR)/pair_fast.txt > $@.tmp; \
	cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

.PHONY: clock-pair clock-pair-fails
clock-pair: $(CLOCK_PAIR_REPORT)

clock-pair-fails: views
	mkdir -p $(CLOCK_DIR)
	! REPORT_CFG_SHIFT=0.5 $(call CLOCK_PAIR,fast,$(CLOCK_DIR)/pair_shifted.txt)
	grep '^FAIL fast: no window left' $(CLOCK_DIR)/pair_shifted.txt

# utilization of each stage against the floorplan's start
UTILIZATION = python3 scripts/utilization.py --settings flow/settings.tcl

UTILIZATION_DB ?= $(STAGE_DIR)/6_final.odb
UTILIZATION_REPORT ?= $(FLOW_DIR)/reports/utilization.txt

utilization: $(UTILIZATION_DB)
	$(UTILIZATION) --lef $(CELL_LEF) $(SRAM_LEF) --def place=$(STAGE_DIR)/3_place.def cts=$(STAGE_DIR)/4_cts.def \
	    route=$(STAGE_DIR)/5_2_route.def final=$(basename $(UTILIZATION_DB)).def | tee $(UTILIZATION_REPORT)

# without the SRAM's LEF the macros have no size, and the report stops
utilization-fails: $(STAGE_DIR)/3_place.odb
	! $(UTILIZATION) --lef $(CELL_LEF) --def place=$(STAGE_DIR)/3_place.def

cts: $(STAGE_DIR)/4_cts.odb
grt: $(STAGE_DIR)/5_1_grt.odb
route: $(STAGE_DIR)/5_2_route.odb
finish: $(STAGE_DIR)/5_3_fill.odb
eco: $(STAGE_DIR)/6_final.odb
gds: $(STAGE_DIR)/6_final.gds

# global routing of the placed design, for its congestion alone
congestion: $(STAGE_DIR)/3_place.odb flow/congestion.tcl
	FLOW_IN=$< $(PNR) -log $(FLOW_DIR)/congestion.log flow/congestion.tcl > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/congestion.log; exit 1; }
	grep -E 'GRT-0(096|097|098|101|103|109|111)|overflow' $(FLOW_DIR)/congestion.log | tail -12

# congestion map of the tree stage's placement, from the open global router, for the run records
picture-congestion: $(FLOW_DIR)/beas_rre_congestion.png
$(FLOW_DIR)/beas_rre_congestion.png: $(STAGE_DIR)/4_cts.odb flow/picture_congestion.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(STAGE_DIR)/4_cts.def FLOW_PNG=$@ FLOW_PNG_WIDTH=720 \
	openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture_congestion.tcl > $(FLOW_DIR)/picture_congestion.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture_congestion.log; exit 1; }

# picture of the latest placed stage, for the documents
PICTURE_DEF ?= $(STAGE_DIR)/3_place.def
picture: $(FLOW_DIR)/beas_rre_place.png
$(FLOW_DIR)/beas_rre_place.png: $(STAGE_DIR)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(PICTURE_DEF) FLOW_PNG=$@ \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# picture of the final layout, small enough for a run record
picture-route: $(FLOW_DIR)/beas_rre_route.png
$(FLOW_DIR)/beas_rre_route.png: $(STAGE_DIR)/6_final.odb flow/picture_route.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(STAGE_DIR)/6_final.def FLOW_PNG=$@ FLOW_PNG_WIDTH=720 \
	openroad -no_init -no_splash -exit flow/picture_route.tcl > $(FLOW_DIR)/picture_route.log 2>&1 || { tail -20 $(FLOW_DIR)/picture_route.log; exit 1; }

# The ECO stage on a copy with delay cells on the worst setup paths, which it must mend and
# route again without a violation
ECO_CHECK_DIR := $(FLOW_DIR)/eco_check
eco-check: $(STAGE_DIR)/5_3_fill.odb $(RCX_DIR)/5_3_fill_slow.spef
	mkdir -p $(ECO_CHECK_DIR)
	FLOW_SPEF=$(RCX_DIR)/5_3_fill FLOW_IN=$< FLOW_OUT=$(ECO_CHECK_DIR)/eco_damaged $(PNR) \
	    -log $(ECO_CHECK_DIR)/damage.log scripts/eco_damage.tcl > /dev/null 2>&1 || { tail -20 $(ECO_CHECK_DIR)/damage.log; exit 1; }
	FLOW_DIR=$(ECO_CHECK_DIR) FLOW_SPEF=$(ECO_CHECK_DIR)/eco_damaged FLOW_IN=$(ECO_CHECK_DIR)/eco_damaged.odb \
	    FLOW_OUT=$(ECO_CHECK_DIR)/6_final $(PNR) -log $(ECO_CHECK_DIR)/eco.log flow/eco.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_CHECK_DIR)/eco.log; exit 1; }
	grep -E 'FLW-01(6|7)' $(ECO_CHECK_DIR)/damage.log $(ECO_CHECK_DIR)/eco.log
	! grep -q 'FLW-0160' $(ECO_CHECK_DIR)/eco.log
	grep -E '^(setup|hold)_worst' $(ECO_CHECK_DIR)/reports/final/summary.txt

# the final checks refuse a copy with one flop laid over another
eco-fails: $(STAGE_DIR)/5_3_fill.odb $(RCX_DIR)/5_3_fill_slow.spef
	mkdir -p $(ECO_CHECK_DIR)/overlap
	ECO_DAMAGE=overlap FLOW_SPEF=$(RCX_DIR)/5_3_fill FLOW_IN=$< FLOW_OUT=$(ECO_CHECK_DIR)/overlap/eco_damaged $(PNR) \
	    -log $(ECO_CHECK_DIR)/overlap/damage.log scripts/eco_damage.tcl > /dev/null 2>&1
	! FLOW_DIR=$(ECO_CHECK_DIR)/overlap FLOW_SPEF=$(ECO_CHECK_DIR)/overlap/eco_damaged \
	    FLOW_IN=$(ECO_CHECK_DIR)/overlap/eco_damaged.odb \
	    FLOW_OUT=$(ECO_CHECK_DIR)/overlap/6_final $(PNR) -log $(ECO_CHECK_DIR)/overlap/eco.log flow/eco.tcl > /dev/null 2>&1
	grep -E 'FLW-0171|ERROR' $(ECO_CHECK_DIR)/overlap/damage.log $(ECO_CHECK_DIR)/overlap/eco.log

# the wire estimates stop on a file that holds no extraction rules
layer-rc-fails:
	! python3 flow/layer_rc.py --corner slow=$(TECH_LEF)

# every check of the layout shown failing on its bad input
checks-fail: gds-fails clock-report-fails clock-pair-fails hold-buffers-fails sram-pins-fails utilization-fails eco-fails layer-rc-fails \
	handoff-fails reset-crossings-fails

# Sign-off from a clean checkout: every level's layout, views and own checks, one level after the
# other, since they share the stages and views they start from, and beside them the sign-off runs,
# which only read what make built, one at a time, each into its own folder and each as soon as its
# level's own checks have ended: release 1.0, the ECO of release 1.1 on its layout, revision B
# (release 1.2), the 83.2 MHz grade (release 1.3), revision C (release 1.4), the metal-only
# change shown on revision C and revision C1 (release 1.5). A sign-off run takes up to 30 GB; three side by side were killed for
# memory on this 48 GB machine.
OWN_CHECKS := clock-report clock-pair hold-buffers sram-pins utilization equiv-final scan-shift xcheck reset-crossings-final
SIGNOFF_LEVELS := beas_rre beas_rre_eco1 beas_rre_revb beas_rre_f83 beas_rre_revc beas_rre_revc_metal beas_rre_revc1
LEVEL_CHECKS := eco1 revb f83 revc revc-spare-report revc-metal-eco revc1
# each level and the goal whose end it waits for
SIGNOFF_AFTER := beas_rre:own beas_rre_eco1:eco1 beas_rre_revb:revb beas_rre_f83:f83 beas_rre_revc:revc \
	beas_rre_revc_metal:revc-metal-eco beas_rre_revc1:revc1

# The builds' make calls are inside the script, so that make -n only prints it.
signoff: $(STAGE_DIR)/6_final.gds handoff
	sh scripts/release_signoff.sh $(FLOW_DIR) "$(OWN_CHECKS)" "$(LEVEL_CHECKS)" "$(SIGNOFF_AFTER)" $(SIGNOFF_ARGS)
	@for goal in own $(LEVEL_CHECKS); do echo "own checks $$goal: exit $$(cat $(FLOW_DIR)/$${goal}_checks.status 2>/dev/null || cat $(FLOW_DIR)/$${goal}_own_checks.status)"; done
	@for level in $(SIGNOFF_LEVELS); do echo "sign-off $$level: exit $$(cat $(FLOW_DIR)/$${level}_signoff.status), $$(tail -1 $(FLOW_DIR)/$${level}_signoff.log)"; done
	@test "$$(cat $(FLOW_DIR)/own_checks.status $(LEVEL_CHECKS:%=$(FLOW_DIR)/%_own_checks.status) $(SIGNOFF_LEVELS:%=$(FLOW_DIR)/%_signoff.status) | tr -d '\n')" = \
	    "$$(printf '0%.0s' own $(LEVEL_CHECKS) $(SIGNOFF_LEVELS))"

# floorplan targets on the placed design, and a turned macro and a grown die that the check must refuse
check-floorplan: $(STAGE_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(STAGE_DIR)/3_place.def --settings flow/settings.tcl --limits signoff/beas_rre.limits.toml --lef $(CELL_LEF) $(SRAM_LEF)

check-floorplan-fails: $(STAGE_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --turn-macro $(FLOW_DIR)/turned.def --def $(STAGE_DIR)/3_place.def --settings flow/settings.tcl --limits signoff/beas_rre.limits.toml --lef $(CELL_LEF) $(SRAM_LEF)
	! python3 scripts/check_floorplan.py --def $(FLOW_DIR)/turned.def --settings flow/settings.tcl --limits signoff/beas_rre.limits.toml --lef $(CELL_LEF) $(SRAM_LEF)
	python3 scripts/check_floorplan.py --grow-die $(FLOW_DIR)/grown.def --def $(STAGE_DIR)/3_place.def --settings flow/settings.tcl --limits signoff/beas_rre.limits.toml --lef $(CELL_LEF) $(SRAM_LEF)
	! python3 scripts/check_floorplan.py --def $(FLOW_DIR)/grown.def --settings flow/settings.tcl --limits signoff/beas_rre.limits.toml --lef $(CELL_LEF) $(SRAM_LEF) > $(FLOW_DIR)/grown.txt
	grep 'FAIL  die .* fixed at' $(FLOW_DIR)/grown.txt

# CI: the bench, its mutants and coverage, the model's own test, the flow through placement with its checks,
# equivalence of the placed netlist, and the early sign-off run of every level (flow/ci_levels.mk)
SIGNOFF_CONFIG := signoff/beas_rre.toml
# The three levels' bench runs and the flow go side by side: CI_JOBS make jobs, each bench run with
# CI_BENCH_JOBS workers, the layout stages with THREADS.
CI_JOBS ?= 4
CI_BENCH_JOBS ?= 4
CI_PARTS := ci-bench ci-eco1-bench ci-revb-bench ci-f83-bench ci-revc ci-revc-spares revb-read-gate revb-read-gate-fails \
	peak-magnitude peak-magnitude-fails peak-sum-mutant peak-sum-mutant-fails rst-rx-last rst-rx-last-fails \
	survivor-tests survivor-tests-fails survivor-mutants \
	ci-model ci-flow equiv-place ci-early reset-crossings reset-crossings-fails \
	ci-early-eco1 ci-early-revb ci-early-f83 ci-early-revc ci-early-revc-metal ci-early-revc1 ci-revc1-flow ci-revc1-equiv \
	ci-revc1-bench revc1-rst-cfg-write revc1-rst-cfg-write-fails

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(CI_PARTS)

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-bench -j $(CI_BENCH_JOBS)

# the ECO's bench, mutants and coverage on the patched sources
ECO1_SIGNOFF_CONFIG := signoff/beas_rre_eco1.toml
ci-eco1-bench: eco1-sources
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-eco1-bench -j $(CI_BENCH_JOBS)

ci-model:
	python3 -m pytest -q tests/test_model.py tests/test_boundary_limits.py

ci-early: $(STAGE_DIR)/3_place.odb
	$(call ci_early,beas_rre,$(STAGE_DIR)/3_place.def)

# synthesis through placement, failing on open constraints, illegal macros and a broken grid
ci-flow: $(STAGE_DIR)/3_place.odb
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_SDC=constraints/beas_rre_$$mode.sdc FLOW_IN=$< \
	  $(PNR) -log $(FLOW_DIR)/ci_checks_$$mode.log flow/ci_checks.tcl > /dev/null 2>&1 \
	    || { grep -E 'ci_checks|ERROR|Error' $(FLOW_DIR)/ci_checks_$$mode.log | tail -40; exit 1; }; \
	  grep 'ci_checks:' $(FLOW_DIR)/ci_checks_$$mode.log; \
	done
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fails

# equivalence with the RTL: the synthesized netlist, and the placed one with its scan chains
equiv: $(STAGE_DIR)/1_synth.v
	EQUIV_DIR=$(FLOW_DIR)/equiv EQUIV_NETLIST=$< EQUIV_TOP=$(TOP) EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIB)" $(EQUIV)

equiv-place: $(STAGE_DIR)/3_place.odb
	EQUIV_DIR=$(FLOW_DIR)/equiv EQUIV_NETLIST=$(STAGE_DIR)/3_place.v EQUIV_TOP=$(TOP) EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIB)" \
	EQUIV_RTL="$(RTL_FILES)" EQUIV_SCAN=1 $(EQUIV)

EQUIV_FINAL_DB ?= $(STAGE_DIR)/6_final.odb
EQUIV_FINAL_DIR ?= $(FLOW_DIR)/equiv_final
EQUIV_FINAL_RTL ?= $(RTL_FILES)

equiv-final: $(EQUIV_FINAL_DB)
	EQUIV_DIR=$(EQUIV_FINAL_DIR) EQUIV_NETLIST=$(basename $(EQUIV_FINAL_DB)).v EQUIV_TOP=$(TOP) \
	EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIB)" EQUIV_RTL="$(EQUIV_FINAL_RTL)" EQUIV_SCAN=1 $(EQUIV)

clean-flow:
	rm -rf $(FLOW_DIR) $(STAGE_DIR)

# Scan shift through the eight chains of the routed netlist (SCAN_NETLIST selects another), and a
# copy with one chain broken, which the shift must refuse. Chain lengths come from the stitch
# report in the placement log.
DFT_DIR := build/dft
SCAN_NETLIST ?= $(STAGE_DIR)/6_final.v
STITCH_LOG := $(FLOW_DIR)/3_place.log
CELL_MODELS := $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := tb/models/$(SRAM).v
# Flops switch 1 ns after their clock, so that a clock buffer without delay can't race the data.
CELL_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=\#1
SCAN_SHIFT = python3 scripts/scan_shift.py run --stitch-log $(STITCH_LOG) \
	--sim "$(call SIM_RUN,tb_scan_shift) $(CELL_DEFINES)"
SCAN_WORK = $(DFT_DIR)/shift/$(notdir $(basename $(SCAN_NETLIST)))

.PHONY: scan-shift scan-shift-fails xcheck xcheck-fails
scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: $(SCAN_NETLIST) is missing"; exit 1; }
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SCAN_WORK) $(if $(SPARE_PREFIX),--spares $(SPARE_PREFIX)) \
	    $(CELL_MODELS) $(SRAM_MODEL) $(SCAN_NETLIST) tb/scan/tb_scan_shift.sv

scan-shift-fails:
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-fails: $(SCAN_NETLIST) is missing"; exit 1; }
	python3 scripts/scan_shift.py break --netlist $(SCAN_NETLIST) --chain 3 --out $(DFT_DIR)/broken/netlist.v
	! $(SCAN_SHIFT) --netlist $(DFT_DIR)/broken/netlist.v --work $(DFT_DIR)/broken \
	    $(CELL_MODELS) $(SRAM_MODEL) $(DFT_DIR)/broken/netlist.v tb/scan/tb_scan_shift.sv
	grep -E '^chain 3: .* FAIL$$' $(DFT_DIR)/broken/shift.log

# Control outputs known after each reset, in the RTL and in the synthesized netlist, and a netlist
# copy in which the flop behind m_raw_tvalid has no reset, which the check must refuse
XCHECK = python3 scripts/xcheck.py run --sim "$(call SIM_RUN,tb_xcheck) $(CELL_DEFINES)"

xcheck: $(STAGE_DIR)/1_synth.v
	status=0; \
	$(XCHECK) --name rtl --work $(DFT_DIR)/xcheck/rtl \
	    $(CELL_MODELS) $(SRAM_MODEL) $(RTL_FILES) tb/xcheck/tb_xcheck.sv || status=1; \
	$(XCHECK) --name synth --work $(DFT_DIR)/xcheck/synth \
	    $(CELL_MODELS) $(SRAM_MODEL) $< tb/xcheck/tb_xcheck.sv || status=1; \
	exit $$status

xcheck-fails: $(STAGE_DIR)/1_synth.v
	python3 scripts/xcheck.py cut-reset --netlist $< --output m_raw_tvalid --out $(DFT_DIR)/xcheck/no_reset/netlist.v
	! $(XCHECK) --name no_reset --work $(DFT_DIR)/xcheck/no_reset \
	    $(CELL_MODELS) $(SRAM_MODEL) $(DFT_DIR)/xcheck/no_reset/netlist.v tb/xcheck/tb_xcheck.sv
	grep '^output m_raw_tvalid: unknown' $(DFT_DIR)/xcheck/no_reset/xcheck.log

# Reset-domain crossings of the synthesized and the final netlist, judged against the table of
# accepted ones, and a copy in which ev_drop keeps an asynchronous core reset, which the check
# must refuse
RESET_CROSSINGS_DIR := $(FLOW_DIR)/reports/reset_crossings
RESET_CROSSINGS = python3 scripts/reset_crossings.py check --liberty $(CELL_LIB) --liberty $(SRAM_LIB) \
	--table constraints/reset_crossings.tsv --reset-inputs rst_core_n,rst_cfg_n,rst_rx_n,rst_fab_n \
	--hold test_mode=0 --hold scan_en=0

.PHONY: reset-crossings reset-crossings-final reset-crossings-fails
reset-crossings: $(STAGE_DIR)/1_synth.v $(SRAM_LIB)
	$(RESET_CROSSINGS) --netlist $< --report $(RESET_CROSSINGS_DIR)/synth.txt

RESET_CROSSINGS_DB ?= $(STAGE_DIR)/6_final.odb

reset-crossings-final: $(RESET_CROSSINGS_DB) $(SRAM_LIB)
	$(RESET_CROSSINGS) --netlist $(basename $(RESET_CROSSINGS_DB)).v --report $(RESET_CROSSINGS_DIR)/final.txt

reset-crossings-fails: $(STAGE_DIR)/1_synth.v $(SRAM_LIB)
	python3 scripts/reset_crossings.py break --netlist $< --register u_ingest.ev_drop \
	    --neighbour u_ingest.drop_event --out $(RESET_CROSSINGS_DIR)/broken/netlist.v
	! $(RESET_CROSSINGS) --netlist $(RESET_CROSSINGS_DIR)/broken/netlist.v \
	    --report $(RESET_CROSSINGS_DIR)/broken/report.txt > /dev/null
	grep '^UNTABLED rst_core_n u_ingest\.ev_drop -> u_regs\.events\[\*\]' $(RESET_CROSSINGS_DIR)/broken/report.txt

# Functional ECO 1 (release 1.1). The 1.0 sources stay as they are; make copies them into the
# build folder and applies the patches of eco/ there. The ECO's layout stages are in flow/eco1.mk.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_TB_FILES := $(wildcard tb/*.sv tb/*/*.sv)

.PHONY: eco1-sources eco1-rtl eco1-tb
eco1-sources: eco1-rtl eco1-tb
eco1-rtl: $(ECO1_SRC)/rtl/applied
eco1-tb: $(ECO1_SRC)/tb/applied

$(ECO1_DIR)/rtl.sum: FORCE
	@flow/stamp.sh $@ $(RTL_FILES) eco/rtl.patch

$(ECO1_DIR)/tb.sum: FORCE
	@flow/stamp.sh $@ $(ECO1_TB_FILES) eco/tb.patch

$(ECO1_SRC)/rtl/applied: $(ECO1_DIR)/rtl.sum
	rm -rf $(ECO1_SRC)/rtl
	mkdir -p $(ECO1_SRC)
	cp -r rtl $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(ECO1_SRC)/tb/applied: $(ECO1_DIR)/tb.sum
	rm -rf $(ECO1_SRC)/tb
	mkdir -p $(ECO1_SRC)
	cp -r tb $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < eco/tb.patch
	touch $@

include flow/eco1.mk
include flow/revb.mk

# hand-off views of release 1.1, built and committed as those of release 1.0
.PHONY: handoff-eco1 handoff-eco1-commit
handoff-eco1: eco1-views

handoff-eco1-commit: eco1-views
	$(MAKE) --no-print-directory handoff-commit COMMITTED_VIEWS=views/eco1 $(ECO1_REPORT_VARS)

# picture of the ECO's final layout with the cells that the ECO added marked
.PHONY: picture-eco1
picture-eco1: $(ECO1_DIR)/beas_rre_eco1.png
$(ECO1_DIR)/beas_rre_eco1.png: $(ECO1_DIR)/6_final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(STAGE_DIR)/6_final.def --final $(ECO1_DIR)/6_final.def \
	    --lef $(SRAM_LEF) --out $@
include flow/f83.mk
include flow/revc.mk
include flow/revc_spares.mk
include flow/revc_metal.mk
include flow/revc1.mk
include flow/ci_levels.mk
include flow/clock_wires.mk
include flow/peak_test.mk
include flow/rst_rx_test.mk
include flow/survivor_tests.mk
