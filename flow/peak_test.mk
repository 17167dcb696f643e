# Magnitude stages of the peak unit on release 1.2's RTL, by bench and by the equivalence check

PEAK_TEST_DIR := build/peak_test
PEAK_VECTORS := $(PEAK_TEST_DIR)/peak_vectors.hex
PEAK_RTL := rre_clock_gate.sv rre_peak.sv
PEAK_TIMEOUT := 60

$(PEAK_VECTORS): scripts/peak_vectors.py model/rre_model.py
	python3 scripts/peak_vectors.py $@

# $(call peak_run,NAME,RTL FOLDER): the bench on that copy, passing only on its pass line
peak_run = mkdir -p $(PEAK_TEST_DIR)/$(1) && \
	timeout $(PEAK_TIMEOUT) $(call SIM_RUN,tb_peak_magnitude) $(CELL_DEFINES) $(CELL_MODELS) \
	    $(addprefix $(2)/,$(PEAK_RTL)) revb/tb/tb_peak_magnitude.sv +vectors=$(PEAK_VECTORS) \
	    > $(PEAK_TEST_DIR)/$(1)/sim.log 2>&1 && \
	grep '^peak_magnitude: ' $(PEAK_TEST_DIR)/$(1)/sim.log && grep -qx 'peak_magnitude: PASS' $(PEAK_TEST_DIR)/$(1)/sim.log
# $(call peak_copy,FOLDER,PERL EDIT): the unit in FOLDER/rtl, with rre_peak.sv so edited
peak_copy = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(addprefix $(REVB_SRC)/rtl/,$(PEAK_RTL)) $(1)/rtl/ && \
	perl -0pi -e '$(2)' $(1)/rtl/rre_peak.sv && ! cmp -s $(REVB_SRC)/rtl/rre_peak.sv $(1)/rtl/rre_peak.sv
# $(call peak_break,NAME,PERL EDIT): a copy with rre_peak.sv edited, which the bench must refuse
# on mismatched magnitudes, not on a crash
peak_break = $(call peak_copy,$(PEAK_TEST_DIR)/$(1),$(2)) && \
	! ( $(call peak_run,$(1),$(PEAK_TEST_DIR)/$(1)/rtl) ) && \
	grep -Eq '^peak_magnitude: .*, [1-9][0-9]* mismatches$$' $(PEAK_TEST_DIR)/$(1)/sim.log && echo "refused: $(1)"

.PHONY: peak-magnitude peak-magnitude-fails
peak-magnitude: $(REVB_SRC)/rtl/applied $(PEAK_VECTORS) revb/tb/tb_peak_magnitude.sv
	$(call peak_run,rtl,$(REVB_SRC)/rtl)

# Each copy breaks the carry out of the low sum {a[10:0]} + {half_b[10:0]} through its bit 2. Bit 2 of
# that sum itself is left alone: the carry compare reads only bit 11 of the sum, so inverting bit 2
# changes no magnitude and no bench can refuse it.
PEAK_LOW_SUM := \(\{1\x27b0, a\[10:0\]\} \+ \{1\x27b0, half_b\[10:0\]\}\)
PEAK_BREAK_A = s/$(PEAK_LOW_SUM)/({1\x27b0, a[10:3], ~a[2], a[1:0]} + {1\x27b0, half_b[10:0]})/
PEAK_BREAK_HALF_B = s/$(PEAK_LOW_SUM)/({1\x27b0, a[10:0]} + {1\x27b0, half_b[10:3], ~half_b[2], half_b[1:0]})/
PEAK_BREAK_CARRY = s/$(PEAK_LOW_SUM)/($$& + ((({1\x27b0, a[2:0]} + {1\x27b0, half_b[2:0]}) > 4\x27d7) ? 12\x27hff8 : 12\x27h008))/

peak-magnitude-fails: $(REVB_SRC)/rtl/applied $(PEAK_VECTORS) revb/tb/tb_peak_magnitude.sv
	$(call peak_break,a_bit2,$(PEAK_BREAK_A))
	$(call peak_break,half_b_bit2,$(PEAK_BREAK_HALF_B))
	$(call peak_break,carry_bit2,$(PEAK_BREAK_CARRY))

# The sign-off mutant inverts bit 2 of the low sum itself, ahead of its compare with 0x7ff. The
# equivalence check proves that copy equal to release 1.2's unit at every output and register, and
# must refuse the a_bit2 copy as not equivalent, not give up on it.
PEAK_EQUIV_DIR := $(PEAK_TEST_DIR)/equiv
PEAK_EQUIV_WALL := 60
PEAK_EQUIV_TIMEOUT := 180
PEAK_SUM_BIT2 = s/$(PEAK_LOW_SUM)(?= > 12\x27h7ff)/($$& ^ 12\x27h004)/

# $(call peak_equiv,NAME): the equivalence check of the unit against the copy NAME
peak_equiv = EQUIV_DIR=$(PEAK_EQUIV_DIR)/$(1)/check EQUIV_TOP=rre_peak EQUIV_CLOCKS=clk EQUIV_LIBS=$(CELL_LIB) \
	EQUIV_GOLDEN="$(addprefix $(REVB_SRC)/rtl/,$(PEAK_RTL))" \
	EQUIV_CANDIDATE="$(addprefix $(PEAK_EQUIV_DIR)/$(1)/rtl/,$(PEAK_RTL))" \
	EQUIV_WALL_S=$(PEAK_EQUIV_WALL) timeout $(PEAK_EQUIV_TIMEOUT) $(EQUIV_RTL_PAIR)

.PHONY: peak-sum-mutant peak-sum-mutant-fails
peak-sum-mutant: $(REVB_SRC)/rtl/applied $(EQUIV_RTL_PAIR)
	$(call peak_copy,$(PEAK_EQUIV_DIR)/sum_bit2,$(PEAK_SUM_BIT2))
	$(call peak_equiv,sum_bit2) && echo "equivalent: sum_bit2"

# exit 1 alone is a refusal; a timeout or no answer fails the target
peak-sum-mutant-fails: $(REVB_SRC)/rtl/applied $(EQUIV_RTL_PAIR)
	$(call peak_copy,$(PEAK_EQUIV_DIR)/a_bit2,$(PEAK_BREAK_A))
	$(call peak_equiv,a_bit2); test $$? = 1 && echo "refused: a_bit2"
