# Routed wires of the grade's clk_core and clk_cfg trees on the final layout: length by layer, vias
# and detour by tree level

F83_CLOCK_WIRES := $(F83_CLOCK_DIR)/wires.txt

.PHONY: f83-clock-wires f83-clock-wires-fails
f83-clock-wires: $(F83_CLOCK_WIRES)

$(F83_CLOCK_WIRES): $(F83_FINAL).odb scripts/clock_wires.tcl
	mkdir -p $(F83_CLOCK_DIR)
	REPORT_DB=$(F83_FINAL).odb REPORT_OUT=$@.tmp \
	$(PNR) -log $(F83_CLOCK_DIR)/wires.log scripts/clock_wires.tcl > /dev/null 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# the tree's database has no routed wire, so the report fails
f83-clock-wires-fails: $(F83_DIR)/4_cts.odb scripts/clock_wires.tcl
	mkdir -p $(F83_CLOCK_DIR)
	! REPORT_DB=$< REPORT_OUT=$(F83_CLOCK_DIR)/wires_tree.txt \
	$(PNR) -log $(F83_CLOCK_DIR)/wires_tree.log scripts/clock_wires.tcl > /dev/null 2>&1
	grep '^FAIL' $(F83_CLOCK_DIR)/wires_tree.txt

# the same on revision C, whose upper tree levels route at twice the spacing
REVC_CLOCK_WIRES := $(REVC_CLOCK_DIR)/wires.txt

.PHONY: revc-clock-wires
revc-clock-wires: $(REVC_CLOCK_WIRES)

$(REVC_CLOCK_WIRES): $(REVC_FINAL).odb scripts/clock_wires.tcl
	mkdir -p $(REVC_CLOCK_DIR)
	REPORT_DB=$(REVC_FINAL).odb REPORT_OUT=$@.tmp \
	$(PNR) -log $(REVC_CLOCK_DIR)/wires.log scripts/clock_wires.tcl > /dev/null 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@
