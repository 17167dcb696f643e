# The metal-only change shown on revision C: spare delay cells wired in ahead of the worst hold
# endpoints of each mode at the fast corner, with every cell in place and only the touched nets
# routed again, on met1 to met3. It is a demonstration of the method, not a release.

REVC_METAL_DIR := build/revc_metal
REVC_METAL_FLOW := $(REVC_METAL_DIR)/flow
REVC_METAL_SCRIPTS := flow/revc/metal_settings.tcl flow/revc/metal_select.tcl flow/revc/metal_patch.tcl flow/revc/metal_route.tcl \
	flow/revc/metal_final.tcl scripts/def_splice.py
REVC_METAL_MODES := func shift
# tries of the route, each without the spares whose pins the held wires shut in before
REVC_METAL_TRIES := 1 2 3 4 5 6 7 8

# worst hold endpoints at the fast corner: $(call metal_select,DB,SPEF,STEM)
metal_select = status=0; for mode in $(REVC_METAL_MODES); do \
	  ECO_DB=$(1) ECO_SPEF=$(2) ECO_MODE=$$mode ECO_SDC=$(F83_SDC_DIR)/$(TOP)_$$mode.sdc ECO_OUT=$(3)_$$mode.txt \
	  $(PNR) -log $(3)_$$mode.log flow/revc/metal_select.tcl > /dev/null 2>&1 || { tail -5 $(3)_$$mode.log; status=1; }; \
	done; test $$status -eq 0

$(REVC_METAL_FLOW)/metal.sum: FORCE $(REVC_FINAL).odb | revc-views
	@mkdir -p $(REVC_METAL_FLOW)
	@flow/stamp.sh $@ $(REVC_FINAL).odb $(REVC_HANDOFF)/$(TOP)_fast.spef $(REVC_METAL_SCRIPTS) $(REVC_COMMON) \
	    $(F83_SDC_FILES) $(VIEWS)

$(REVC_METAL_DIR)/6_final.odb: $(REVC_METAL_FLOW)/metal.sum
	$(call metal_select,$(REVC_FINAL).odb,$(REVC_HANDOFF)/$(TOP)_fast.spef,$(REVC_METAL_FLOW)/before)
	rm -f $(REVC_METAL_FLOW)/excluded.txt; touch $(REVC_METAL_FLOW)/excluded.txt
	for try in $(REVC_METAL_TRIES); do \
	  ECO_DB=$(REVC_FINAL).odb ECO_ENDPOINTS="$(REVC_METAL_MODES:%=$(REVC_METAL_FLOW)/before_%.txt)" \
	  ECO_EXCLUDE=$(REVC_METAL_FLOW)/excluded.txt ECO_OUT=$(REVC_METAL_DIR)/1_patch \
	  $(PNR) -log $(REVC_METAL_FLOW)/1_patch.log flow/revc/metal_patch.tcl > /dev/null 2>&1 \
	    || { tail -20 $(REVC_METAL_FLOW)/1_patch.log; exit 1; }; \
	  ECO_DEF=$(REVC_METAL_DIR)/1_patch.def ECO_NETS=$(REVC_METAL_DIR)/1_patch.nets ECO_OUT=$(REVC_METAL_DIR)/2_route \
	  $(PNR) -log $(REVC_METAL_FLOW)/2_route.log flow/revc/metal_route.tcl > /dev/null 2>&1 && break; \
	  shut=$$(sed -n 's/.*No access point for \([^/ ]*\)\/.*/\1/p' $(REVC_METAL_FLOW)/2_route.log | sort -u); \
	  test -n "$$shut" || { tail -20 $(REVC_METAL_FLOW)/2_route.log; exit 1; }; \
	  echo "try $$try: $$shut shut in by held wires"; echo "$$shut" >> $(REVC_METAL_FLOW)/excluded.txt; \
	  test $$try -lt $(lastword $(REVC_METAL_TRIES)) || { echo "no spares routed in $$try tries"; exit 1; }; \
	done
	python3 scripts/def_splice.py --base $(REVC_METAL_DIR)/1_patch.def --routed $(REVC_METAL_DIR)/2_route.def \
	    --nets $(REVC_METAL_DIR)/1_patch.nets --out $(REVC_METAL_DIR)/3_splice.def
	ECO_DEF=$(REVC_METAL_DIR)/3_splice.def FLOW_DIR=$(REVC_METAL_FLOW) FLOW_OUT=$(REVC_METAL_DIR)/6_final \
	$(PNR) -log $(REVC_METAL_FLOW)/6_final.log flow/revc/metal_final.tcl > /dev/null 2>&1 \
	    || { tail -20 $(REVC_METAL_FLOW)/6_final.log; exit 1; }
	export ECO_CHANGED=$(REVC_METAL_DIR)/1_patch.txt; $(call metal_select,$@,$(REVC_METAL_DIR)/6_final_fast.spef,$(REVC_METAL_FLOW)/after)

$(REVC_METAL_DIR)/6_final.gds: $(REVC_METAL_DIR)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(REVC_METAL_DIR)/6_final.def $(GDS_INPUTS) --gds $(CELL_GDS) $(SRAM_GDS) \
	    --out $@.tmp > $(REVC_METAL_FLOW)/gds.log 2>&1 || { tail -20 $(REVC_METAL_FLOW)/gds.log; exit 1; }
	mv $@.tmp $@
	tail -1 $(REVC_METAL_FLOW)/gds.log

.PHONY: revc-metal-eco revc-metal-signoff
revc-metal-eco: $(REVC_METAL_DIR)/6_final.gds
	cat $(REVC_METAL_DIR)/1_patch.txt
	cat $(REVC_METAL_MODES:%=$(REVC_METAL_FLOW)/before_%.txt) $(REVC_METAL_MODES:%=$(REVC_METAL_FLOW)/after_%.txt)

revc-metal-signoff: revc-metal-eco
	signoff run signoff/beas_rre_revc_metal.toml $(SIGNOFF_ARGS)

# picture of the changed area: the spares taken and the endpoints they now drive
.PHONY: revc-metal-picture
revc-metal-picture: $(REVC_METAL_DIR)/beas_rre_revc_metal.png
$(REVC_METAL_DIR)/beas_rre_revc_metal.png: $(REVC_METAL_DIR)/6_final.odb flow/picture_route.tcl scripts/eco_area.py
	area=$$(python3 scripts/eco_area.py --def $(REVC_METAL_DIR)/6_final.def \
	    $$(awk '{ print $$4; sub(/\/[^\/]*$$/, "", $$2); print $$2 }' $(REVC_METAL_DIR)/1_patch.txt)) && \
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(REVC_METAL_DIR)/6_final.def FLOW_PNG=$@ FLOW_PNG_WIDTH=720 FLOW_PNG_AREA="$$area" \
	openroad -no_init -no_splash -exit flow/picture_route.tcl > $(REVC_METAL_FLOW)/picture_route.log 2>&1 \
	    || { tail -20 $(REVC_METAL_FLOW)/picture_route.log; exit 1; }

# the change's wires extracted as the views of revision C were
$(REVC_METAL_FLOW)/rcx/6_final_fast.spef: $(REVC_METAL_DIR)/6_final.odb flow/extract.tcl
	mkdir -p $(dir $@)
	EXTRACT_DEF=$(REVC_METAL_DIR)/6_final.def EXTRACT_STEM=$(REVC_METAL_FLOW)/rcx/6_final EXTRACT_CORNERS="fast $(RC_RULES_MIN)" \
	$(EXTRACT) > $(REVC_METAL_FLOW)/rcx/extract.log 2>&1 || { tail -20 $(REVC_METAL_FLOW)/rcx/extract.log; exit 1; }

# hold at the fast corner from each AXI4-Lite input, before and after the change, each mode alone
.PHONY: revc-metal-port-hold
revc-metal-port-hold: $(REVC_METAL_DIR)/6_final.odb $(REVC_METAL_FLOW)/rcx/6_final_fast.spef scripts/port_hold.tcl | revc-views
	status=0; for stage in before after; do for mode in $(REVC_METAL_MODES); do \
	  if [ $$stage = before ]; then db=$(REVC_FINAL).odb; spef=$(REVC_HANDOFF)/$(TOP)_fast.spef; \
	  else db=$(REVC_METAL_DIR)/6_final.odb; spef=$(REVC_METAL_FLOW)/rcx/6_final_fast.spef; fi; \
	  REPORT_DB=$$db REPORT_SPEF=$$spef REPORT_MODE=$$mode REPORT_SDC=$(F83_SDC_DIR)/$(TOP)_$$mode.sdc \
	  REPORT_PORTS='s_axil_*' REPORT_OUT=$(REVC_METAL_FLOW)/port_hold_$${stage}_$$mode.txt \
	  $(PNR) -log $(REVC_METAL_FLOW)/port_hold_$${stage}_$$mode.log scripts/port_hold.tcl > /dev/null 2>&1 || status=1; \
	done; done; test $$status -eq 0
	paste -d ' ' $(REVC_METAL_FLOW)/port_hold_before_func.txt $(REVC_METAL_FLOW)/port_hold_after_func.txt \
	    $(REVC_METAL_FLOW)/port_hold_before_shift.txt $(REVC_METAL_FLOW)/port_hold_after_shift.txt \
	    | awk '{ printf "%-20s func %+.4f -> %+.4f  shift %+.4f -> %+.4f\n", $$2, $$3, $$7, $$11, $$15 }' \
	    > $(REVC_METAL_FLOW)/port_hold.txt
	cat $(REVC_METAL_FLOW)/port_hold.txt
