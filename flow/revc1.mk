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

# The grade's synthesized netlist with the change's five gates added as new cells, by the same
# script: the netlist that sign-off proves the layout equal to (files.synth). A resynthesis of the
# mended RTL builds the lanes' partial products anew, which that proof leaves undecided.
$(REVC1_DIR)/1_synth.v: $(F83_DIR)/1_synth.v flow/revc1/settings.tcl flow/revc1/patch.tcl $(REVC_COMMON) $(VIEWS)
	mkdir -p $(REVC1_FLOW)
	ECO_NETLIST=$< ECO_OUT=$(REVC1_DIR)/1_synth \
	$(PNR) -log $(REVC1_FLOW)/1_synth.log flow/revc1/patch.tcl > /dev/null 2>&1 || { tail -20 $(REVC1_FLOW)/1_synth.log; exit 1; }
	cat $(REVC1_DIR)/1_synth.txt

# that netlist against the mended RTL
.PHONY: revc1-equiv-synth
revc1-equiv-synth: $(REVC1_DIR)/1_synth.v $(REVC1_SRC)/rtl/applied
	EQUIV_DIR=$(REVC1_FLOW)/equiv_synth EQUIV_NETLIST=$< EQUIV_TOP=$(TOP) EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIB)" \
	EQUIV_RTL="$(REVC1_RTL_FILES)" EQUIV_SCAN=1 $(EQUIV)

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

# The layout's own reports and checks on the final layout, through the variables of their rules,
# with the grade's constraints. Its hand-off views go to its own folder and give the reports their
# parasitics.
REVC1_FINAL := $(REVC1_DIR)/6_final
REVC1_REPORTS := $(REVC1_FLOW)/reports
REVC1_HANDOFF := $(REVC1_DIR)/handoff
REVC1_REPORT_VARS = MODE_SDC_DIR=$(F83_SDC_DIR) \
	HANDOFF_DB=$(REVC1_FINAL).odb HANDOFF_DIR=$(REVC1_HANDOFF) HANDOFF_WORK=$(REVC1_FLOW)/handoff \
	HANDOFF_GDS=$(REVC1_FINAL).gds \
	HOLD_DB=$(REVC1_FINAL).odb HOLD_SPEF_STEM=$(REVC1_HANDOFF)/$(TOP) HOLD_REPORT=$(REVC1_REPORTS)/hold_buffers.txt \
	SRAM_PINS_DB=$(REVC1_FINAL).odb SRAM_PINS_SPEF_STEM=$(REVC1_HANDOFF)/$(TOP) SRAM_PINS_REPORT=$(REVC1_REPORTS)/sram_pins.txt \
	SCAN_NETLIST=$(REVC1_FINAL).v STITCH_LOG=$(REVC_FLOW)/3_place.log DFT_DIR=$(REVC1_DIR)/dft \
	EQUIV_FINAL_DB=$(REVC1_FINAL).odb EQUIV_FINAL_DIR=$(REVC1_FLOW)/equiv_final EQUIV_FINAL_RTL="$(REVC1_RTL_FILES)" \
	SPARE_PREFIX=spare_

REVC1_CHECK_TARGETS := $(REVB_GENERIC_CHECKS:%=revc1-%)

.PHONY: revc1 revc1-views revc1-checks handoff-revc1 handoff-revc1-commit $(REVC1_CHECK_TARGETS)
$(REVC1_CHECK_TARGETS): revc1-%: $(REVC1_FINAL).odb $(REVC1_SRC)/rtl/applied
	mkdir -p $(REVC1_REPORTS)
	REPORT_SPARE_PCT=$(REVB_SPARE_HOLD_PCT) $(MAKE) --no-print-directory $* $(REVC1_REPORT_VARS)

revc1-views: $(REVC1_FINAL).gds
	$(MAKE) --no-print-directory handoff $(REVC1_REPORT_VARS)

handoff-revc1: revc1-views

handoff-revc1-commit: revc1-views
	$(MAKE) --no-print-directory handoff-commit COMMITTED_VIEWS=views/revc1 $(REVC1_REPORT_VARS)

# Clock skew and insertion delay on the final layout with the views' extracted wires, against the
# grade's limit of 3.5 ns at the slow corner. The trees are revision C's.
REVC1_CLOCK_DIR := $(REVC1_REPORTS)/clock

.PHONY: revc1-clock-report revc1-reset-crossings-final revc1-xcheck revc1-picture
revc1-clock-report: $(REVC1_FINAL).odb scripts/clock_report.tcl | revc1-views
	mkdir -p $(REVC1_CLOCK_DIR)
	FUNC_SDC=$(F83_SDC_DIR)/beas_rre_func.sdc REPORT_INSERTION_LIMIT=$(REVC_INSERTION_LIMIT) REPORT_SPEF_STEM=$(REVC1_HANDOFF)/$(TOP) \
	    $(call CLOCK_REPORT,$(REVC1_FINAL).odb,$(REVC1_CLOCK_DIR)/final.txt) || { cat $(REVC1_CLOCK_DIR)/final.txt; exit 1; }
	cat $(REVC1_CLOCK_DIR)/final.txt

# Reset-domain crossings of the final netlist, against revision B's table with the rows of the
# write channel's mend
REVC1_RESET_TABLE := constraints/reset_crossings_revc1.tsv

revc1-reset-crossings-final: $(REVC1_FINAL).odb $(SRAM_LIB) $(REVC1_RESET_TABLE)
	$(subst constraints/reset_crossings.tsv,$(REVC1_RESET_TABLE),$(RESET_CROSSINGS)) --netlist $(REVC1_FINAL).v --spares spare_ \
	    --report $(REVC1_REPORTS)/reset_crossings/final.txt

# control outputs known after each reset, in the mended RTL and its synthesized netlist
revc1-xcheck: $(REVC1_DIR)/1_synth.v
	status=0; \
	$(XCHECK) --name rtl --work $(REVC1_DIR)/dft/xcheck/rtl \
	    $(CELL_MODELS) $(SRAM_MODEL) $(REVC1_RTL_FILES) tb/xcheck/tb_xcheck.sv || status=1; \
	$(XCHECK) --name synth --work $(REVC1_DIR)/dft/xcheck/synth \
	    $(CELL_MODELS) $(SRAM_MODEL) $< tb/xcheck/tb_xcheck.sv || status=1; \
	exit $$status

revc1-checks: $(REVC1_FINAL).odb
	$(MAKE) -k --no-print-directory $(REVC1_CHECK_TARGETS) revc1-equiv-synth revc1-clock-report revc1-reset-crossings-final revc1-xcheck \
	    revc1-rst-cfg-write revc1-rst-cfg-write-fails; \
	    echo $$? > $(REVC1_FLOW)/checks.status
	@test "$$(cat $(REVC1_FLOW)/checks.status)" = 0

revc1: revc1-sources revc1-gds revc1-views revc1-checks
	cat $(REVC1_DIR)/1_patch.txt

revc1-signoff: revc1
	signoff run signoff/beas_rre_revc1.toml $(SIGNOFF_ARGS)

# picture of the changed area: the spares taken and the cells they now drive
revc1-picture: $(REVC1_DIR)/beas_rre_revc1.png
$(REVC1_DIR)/beas_rre_revc1.png: $(REVC1_FINAL).odb flow/picture_route.tcl scripts/eco_area.py
	area=$$(python3 scripts/eco_area.py --def $(REVC1_FINAL).def \
	    $$(awk '$$1 == "gate" { print $$3 } $$1 == "move" { sub(/\/[^\/]*$$/, "", $$2); print $$2 }' $(REVC1_DIR)/1_patch.txt)) && \
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(REVC1_FINAL).def FLOW_PNG=$@ FLOW_PNG_WIDTH=720 FLOW_PNG_AREA="$$area" \
	openroad -no_init -no_splash -exit flow/picture_route.tcl > $(REVC1_FLOW)/picture_route.log 2>&1 \
	    || { tail -20 $(REVC1_FLOW)/picture_route.log; exit 1; }

# The write channel's reset run (+test=rst_cfg_write, also part of the regs run that sign-off's bench
# takes) at both clk_core periods: it passes on the mended RTL and must refuse revision C's RTL with
# its own verdict, the write after a short pulse lost, not on a crash or a timeout.
REVC1_WRITE_DIR := $(REVC1_DIR)/rst_cfg_write
REVC1_WRITE_PERIODS := 12.019 13.333
REVC1_BENCH_FILES = $(SRAM_MODEL:tb/%=$(REVC1_SRC)/tb/%) $(REVC1_SRC)/tb/tb_stream_check.sv $(REVC1_SRC)/tb/tb_beas_rre.sv

# $(call revc1_write_run,NAME,RTL FOLDER,PERIOD): the run's log and exit status in its own folder
revc1_write_run = mkdir -p $(REVC1_WRITE_DIR)/$(1)_$(3) && \
	{ timeout 600 $(call SIM_RUN,tb_beas_rre) $(CELL_DEFINES) $(CELL_MODELS) $(patsubst rtl/%,$(2)/%,$(RTL_FILES)) \
	    $(REVC1_BENCH_FILES) +test=rst_cfg_write +period_ns=$(3) > $(REVC1_WRITE_DIR)/$(1)_$(3)/sim.log 2>&1; \
	  echo $$? > $(REVC1_WRITE_DIR)/$(1)_$(3)/sim.status; }

.PHONY: revc1-rst-cfg-write revc1-rst-cfg-write-fails
revc1-rst-cfg-write: $(REVC1_SRC)/rtl/applied $(REVC1_SRC)/tb/applied
	for period in $(REVC1_WRITE_PERIODS); do \
	  $(call revc1_write_run,revc1,$(REVC1_SRC)/rtl,$$period); \
	  grep -E '^(BENCH|rst_cfg_n around)' $(REVC1_WRITE_DIR)/revc1_$$period/sim.log; \
	  test "$$(cat $(REVC1_WRITE_DIR)/revc1_$$period/sim.status)" = 0 || exit 1; \
	  grep -qx 'BENCH PASS' $(REVC1_WRITE_DIR)/revc1_$$period/sim.log || exit 1; \
	done

revc1-rst-cfg-write-fails: $(REVB_SRC)/rtl/applied $(REVC1_SRC)/tb/applied
	for period in $(REVC1_WRITE_PERIODS); do \
	  $(call revc1_write_run,revc,$(REVB_SRC)/rtl,$$period); \
	  ! grep -q 'BENCH PASS' $(REVC1_WRITE_DIR)/revc_$$period/sim.log || exit 1; \
	  grep '^BENCH FAIL rst_cfg_n pulse with no clk_cfg edge, .* access in cycle 1: the write after the release: 0x10 reads 0x00001000, expected 0x00000100' \
	    $(REVC1_WRITE_DIR)/revc_$$period/sim.log || exit 1; \
	done

# CI: the level's lock, design and bench checks on the mended RTL with its bench. Its mutant and
# coverage runs are left to the whole sign-off run, to keep CI near 20 minutes.
.PHONY: ci-revc1-bench
ci-revc1-bench: revc1-sources
	signoff run signoff/beas_rre_revc1.toml --only lock,design,bench --out build/signoff/ci-revc1-bench -j $(CI_BENCH_JOBS)
