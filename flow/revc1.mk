# Revision C1 (release 1.5): a metal-only change on revision C's layout. The register write channel
# stays shut from the assertion of rst_cfg_n until the synchronous copy of the reset has released,
# and BVALID is held low over the same span. The RTL is revision C's with revc1/rtl.patch applied
# to a copy, the bench release 1.1's with revc1/tb.patch.

REVC1_DIR := build/revc1
REVC1_FLOW := $(REVC1_DIR)/flow
REVC1_SRC := $(REVC1_DIR)/src
REVC1_RTL_FILES := $(patsubst rtl/%,$(REVC1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: revc1-sources revc1-rtl revc1-tb
revc1-sources: revc1-rtl revc1-tb
revc1-rtl: $(REVC1_SRC)/rtl/applied
revc1-tb: $(REVC1_SRC)/tb/applied

$(REVC1_DIR)/rtl.sum: FORCE $(REVB_SRC)/rtl/applied
	@mkdir -p $(REVC1_DIR)
	@flow/stamp.sh $@ $(REVB_RTL_FILES) revc1/rtl.patch

$(REVC1_DIR)/tb.sum: FORCE $(ECO1_SRC)/tb/applied
	@mkdir -p $(REVC1_DIR)
	@flow/stamp.sh $@ $(ECO1_TB_FILES:%=$(ECO1_SRC)/%) revc1/tb.patch

$(REVC1_SRC)/rtl/applied: $(REVC1_DIR)/rtl.sum
	rm -rf $(REVC1_SRC)/rtl
	mkdir -p $(REVC1_SRC)
	cp -r $(REVB_SRC)/rtl $(REVC1_SRC)/
	rm -f $(REVC1_SRC)/rtl/applied
	patch -d $(REVC1_SRC) -p1 -s --no-backup-if-mismatch < revc1/rtl.patch
	touch $@

$(REVC1_SRC)/tb/applied: $(REVC1_DIR)/tb.sum
	rm -rf $(REVC1_SRC)/tb
	mkdir -p $(REVC1_SRC)
	cp -r $(ECO1_SRC)/tb $(REVC1_SRC)/
	rm -f $(REVC1_SRC)/tb/applied
	patch -d $(REVC1_SRC) -p1 -s --no-backup-if-mismatch < revc1/tb.patch
	touch $@

include tools/revc1.mk

# synthesis of the mended RTL, for the equivalence of the changed layout
$(REVC1_FLOW)/synth.sum: FORCE $(REVC1_SRC)/rtl/applied $(VIEWS)
	@flow/stamp.sh $@ $(REVC1_RTL_FILES) $(F83_SYNTH_SCRIPT) $(F83_SDC_FILES) $(VIEWS) $(CELL_LIB) -- $(REVC1_RTL_FILES)

$(REVC1_DIR)/1_synth.v: $(REVC1_FLOW)/synth.sum $(F83_SYNTH_SDC)
	rm -f $(REVC1_FLOW)/synth.record.json
	mkdir -p $(REVC1_FLOW)/synth
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(REVC1_RTL_FILES)" SYNTH_SDC=$(F83_SYNTH_SDC) \
	SYNTH_CELL_LIB=$(CELL_LIB) SYNTH_MACRO_LIB=$(SRAM_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEF=$(SRAM_LEF) \
	SYNTH_DONT_USE_FILE=$(DONT_USE_FILE) SYNTH_NETLIST=$@ \
	SYNTH_REFERENCE=$(REVC1_FLOW)/equiv/in/reference.v SYNTH_STAGES_DIR=$(REVC1_FLOW)/equiv/in/stages \
	SYNTH_REPORT_DIR=$(REVC1_FLOW)/synth \
	$(REVC1_SYNTH) > $(REVC1_FLOW)/synth.log 2>&1 || { tail -30 $(REVC1_FLOW)/synth.log; exit 1; }
	python3 flow/count_cells.py $@ $(CELL_LIB) $(SRAM_LIB) > $(REVC1_FLOW)/synth/units.txt
	cat $(REVC1_FLOW)/synth/units.txt

# The change on revision C's final layout: the spare gates wired in, their nets routed on met1 to
# met3 with every other wire held, the routed nets spliced into the patched DEF, then checked and
# extracted as a database of its own.
REVC1_SCRIPTS := flow/revc1/settings.tcl flow/revc1/patch.tcl flow/revc/metal_settings.tcl flow/revc/metal_route.tcl \
	flow/revc/metal_final.tcl scripts/def_splice.py

$(REVC1_FLOW)/layout.sum: FORCE $(REVC_FINAL).odb
	@mkdir -p $(REVC1_FLOW)
	@flow/stamp.sh $@ $(REVC_FINAL).odb $(REVC1_SCRIPTS) $(REVC_COMMON) $(F83_SDC_FILES) $(VIEWS)

$(REVC1_DIR)/6_final.odb: $(REVC1_FLOW)/layout.sum
	ECO_DB=$(REVC_FINAL).odb ECO_OUT=$(REVC1_DIR)/1_patch \
	$(PNR) -log $(REVC1_FLOW)/1_patch.log flow/revc1/patch.tcl > /dev/null 2>&1 || { tail -20 $(REVC1_FLOW)/1_patch.log; exit 1; }
	ECO_DEF=$(REVC1_DIR)/1_patch.def ECO_NETS=$(REVC1_DIR)/1_patch.nets ECO_OUT=$(REVC1_DIR)/2_route \
	$(PNR) -log $(REVC1_FLOW)/2_route.log flow/revc/metal_route.tcl > /dev/null 2>&1 || { tail -20 $(REVC1_FLOW)/2_route.log; exit 1; }
	python3 scripts/def_splice.py --base $(REVC1_DIR)/1_patch.def --routed $(REVC1_DIR)/2_route.def \
	    --nets $(REVC1_DIR)/1_patch.nets --out $(REVC1_DIR)/3_splice.def
	ECO_DEF=$(REVC1_DIR)/3_splice.def FLOW_DIR=$(REVC1_FLOW) FLOW_OUT=$(REVC1_DIR)/6_final \
	$(PNR) -log $(REVC1_FLOW)/6_final.log flow/revc/metal_final.tcl > /dev/null 2>&1 || { tail -20 $(REVC1_FLOW)/6_final.log; exit 1; }
	cat $(REVC1_DIR)/1_patch.txt

$(REVC1_DIR)/6_final.gds: $(REVC1_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(REVC1_DIR)/6_final.def $(GDS_INPUTS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --out $@.tmp > $(REVC1_FLOW)/gds.log 2>&1 || { tail -20 $(REVC1_FLOW)/gds.log; exit 1; }
	mv $@.tmp $@
	tail -1 $(REVC1_FLOW)/gds.log

.PHONY: revc1-layout revc1-gds
revc1-layout: $(REVC1_DIR)/6_final.odb
revc1-gds: $(REVC1_DIR)/6_final.gds

# The same change on revision C's placed layout, which CI builds: a placed database of revision C1
# for the early sign-off run, the placed checks and the equivalence with the mended RTL
REVC1_CI := $(REVC1_DIR)/ci

$(REVC1_CI)/1_patch.odb: $(REVC_DIR)/3_place.odb flow/revc1/settings.tcl flow/revc1/patch.tcl $(REVC_COMMON)
	mkdir -p $(REVC1_CI)
	ECO_DB=$< ECO_OUT=$(REVC1_CI)/1_patch \
	$(PNR) -log $(REVC1_CI)/1_patch.log flow/revc1/patch.tcl > /dev/null 2>&1 || { tail -20 $(REVC1_CI)/1_patch.log; exit 1; }
	cat $(REVC1_CI)/1_patch.txt

.PHONY: revc1-ci-patch
revc1-ci-patch: $(REVC1_CI)/1_patch.odb
