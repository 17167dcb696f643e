# EDGE_FRAC across resets and the further flag against the timestamp jobs, on release 1.2's RTL

SURVIVOR_DIR := build/survivors
SURVIVOR_CASE := $(SURVIVOR_DIR)/case
SURVIVOR_BENCH := revb/tb/tb_survivors.sv
SURVIVOR_TIMEOUT := 120

$(SURVIVOR_CASE)/meta.hex: scripts/survivor_case.py model/gen_cases.py model/rre_model.py
	python3 scripts/survivor_case.py $(SURVIVOR_CASE)

# $(call survivor_run,NAME,RTL FOLDER): passes only when the run ends on its PASS line
survivor_run = mkdir -p $(SURVIVOR_DIR)/$(1) && \
	{ timeout $(SURVIVOR_TIMEOUT) $(call SIM_RUN,tb_survivors) $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODEL) \
	    $(patsubst rtl/%,$(2)/%,$(RTL_FILES)) $(SURVIVOR_BENCH) +case=$(SURVIVOR_CASE)/ \
	    > $(SURVIVOR_DIR)/$(1)/sim.log 2>&1; echo $$? > $(SURVIVOR_DIR)/$(1)/sim.status; } && \
	{ grep '^survivors: ' $(SURVIVOR_DIR)/$(1)/sim.log || tail -20 $(SURVIVOR_DIR)/$(1)/sim.log; } && \
	test "$$(cat $(SURVIVOR_DIR)/$(1)/sim.status)" = 0 && grep -qx 'survivors: PASS' $(SURVIVOR_DIR)/$(1)/sim.log

# $(call survivor_copy,NAME,FILE,PERL EDIT): release 1.2's RTL in NAME/rtl with FILE edited
survivor_copy = rm -rf $(SURVIVOR_DIR)/$(1) && mkdir -p $(SURVIVOR_DIR)/$(1) && cp -r $(REVB_SRC)/rtl $(SURVIVOR_DIR)/$(1)/ && \
	perl -0pi -e '$(3)' $(SURVIVOR_DIR)/$(1)/rtl/$(2) && ! cmp -s $(REVB_SRC)/rtl/$(2) $(SURVIVOR_DIR)/$(1)/rtl/$(2)

# $(call survivor_break,NAME,FILE,PERL EDIT): the run must reach its end and count records that
# differ from the model
survivor_break = $(call survivor_copy,$(1),$(2),$(3)) && \
	! ( $(call survivor_run,$(1),$(SURVIVOR_DIR)/$(1)/rtl) ) > /dev/null && \
	test "$$(cat $(SURVIVOR_DIR)/$(1)/sim.status)" = 0 && \
	grep -E '^survivors: [0-9]+ records checked, [1-9][0-9]* mismatches$$' $(SURVIVOR_DIR)/$(1)/sim.log && \
	echo "refused: $(1)"

# $(call survivor_same,NAME,FILE,PERL EDIT): the run must pass as on the design
survivor_same = $(call survivor_copy,$(1),$(2),$(3)) && \
	( $(call survivor_run,$(1),$(SURVIVOR_DIR)/$(1)/rtl) ) > /dev/null && echo "unchanged: $(1)"

# edits of the EDGE_FRAC shadow
SHADOW_RESET = s/\n\s*edge_frac\s*<= 8\x27h80;//
SHADOW_LOAD = s/\n\s*edge_frac\s*<= cfg_edge_frac;//
SHADOW_ALONE = s/(?=\n  assign scale_recip)/\n  always_ff \@(posedge shadow_clk) begin\n    edge_frac <= cfg_edge_frac;\n  end\n/
SHADOW_AFTER_FIRST = s/(?=\n  assign scale_recip)/\n  always_ff \@(posedge shadow_clk) begin\n    if (takes != 4\x27d0) begin\n      edge_frac <= cfg_edge_frac;\n    end\n  end\n/
SHADOW_KEPT = s/edge_frac(\s*)<= cfg_edge_frac;/edge_frac$$1<= edge_frac;/

# edits of the timestamp unit's further flag
FURTHER_IF_RESOLVE := end else if \(resolve\) begin
FURTHER_ELSE = s/($(FURTHER_IF_RESOLVE)\n\s*waiting <= 1\x27b1;\n)(\s*)further <= resolve_further;\n(\s*)end\n/$$1$$3end else begin\n$$2further <= resolve_further;\n$$3end\n/
FURTHER_BOTH = s/$(FURTHER_IF_RESOLVE)/end else if (!resolve) begin/
FURTHER_HELD = s/\(resolve \? resolve_further : further\)/further/

.PHONY: survivor-tests survivor-tests-fails survivor-mutants
survivor-tests: $(REVB_SRC)/rtl/applied $(SURVIVOR_CASE)/meta.hex $(SURVIVOR_BENCH)
	$(call survivor_run,rtl,$(REVB_SRC)/rtl)

# A shadow that a take never loads, and one that keeps its value from before rst_core_n through
# the first take after it. A timestamp unit that pushes each record as soon as its job is done
# with the flag of the cycle before, and one whose record at a resolve takes the flag of the
# resolve before.
survivor-tests-fails: $(REVB_SRC)/rtl/applied $(SURVIVOR_CASE)/meta.hex $(SURVIVOR_BENCH)
	$(call survivor_break,edge_frac_kept,rre_sequencer.sv,$(SHADOW_KEPT))
	$(call survivor_break,edge_frac_stale,rre_sequencer.sv,$(SHADOW_RESET);$(SHADOW_LOAD);$(SHADOW_AFTER_FIRST))
	$(call survivor_break,further_unwaited,rre_timestamp.sv,$(FURTHER_BOTH))
	$(call survivor_break,further_held,rre_timestamp.sv,$(FURTHER_HELD))

# Sign-off's two survivors as it draws them: the shadow without its reset, loaded on every
# shadow_clk edge, and the further register loaded in each cycle without a resolve or a push.
# Neither changes a record here, and the bench's own checks say why: every job follows a take
# since rst_core_n, and every resolve finds its job waiting in DONE.
survivor-mutants: $(REVB_SRC)/rtl/applied $(SURVIVOR_CASE)/meta.hex $(SURVIVOR_BENCH)
	$(call survivor_same,edge_frac_no_reset,rre_sequencer.sv,$(SHADOW_RESET);$(SHADOW_LOAD);$(SHADOW_ALONE))
	$(call survivor_same,further_without_resolve,rre_timestamp.sv,$(FURTHER_ELSE))
