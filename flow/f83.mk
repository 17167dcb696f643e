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
