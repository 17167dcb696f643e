# rst_rx_n at a round's last tap (review row S7), on release 1.2's RTL

RST_RX_DIR := build/rst_rx_last
RST_RX_BENCH := revb/tb/tb_rst_rx_last.sv
RST_RX_TIMEOUT := 300

# $(call rst_rx_run,NAME,RTL FOLDER): the bench on that copy, passing only on its pass line
rst_rx_run = mkdir -p $(RST_RX_DIR)/$(1) && \
	{ timeout $(RST_RX_TIMEOUT) $(call SIM_RUN,tb_rst_rx_last) $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODEL) \
	    $(patsubst rtl/%,$(2)/%,$(RTL_FILES)) $(RST_RX_BENCH) > $(RST_RX_DIR)/$(1)/sim.log 2>&1; \
	  echo $$? > $(RST_RX_DIR)/$(1)/sim.status; } && \
	{ grep '^rst_rx_last: ' $(RST_RX_DIR)/$(1)/sim.log || tail -20 $(RST_RX_DIR)/$(1)/sim.log; } && \
	test "$$(cat $(RST_RX_DIR)/$(1)/sim.status)" = 0 && grep -qx 'rst_rx_last: PASS' $(RST_RX_DIR)/$(1)/sim.log

# $(call rst_rx_break,NAME,PERL EDIT OF rre_ingest.sv,VERDICT): a copy of the RTL that the bench
# must refuse with that verdict at the end of a whole run, not on a crash or a timeout
rst_rx_break = rm -rf $(RST_RX_DIR)/$(1) && mkdir -p $(RST_RX_DIR)/$(1) && cp -r $(REVB_SRC)/rtl $(RST_RX_DIR)/$(1)/ && \
	perl -0pi -e '$(2)' $(RST_RX_DIR)/$(1)/rtl/rre_ingest.sv && \
	! cmp -s $(REVB_SRC)/rtl/rre_ingest.sv $(RST_RX_DIR)/$(1)/rtl/rre_ingest.sv && \
	! ( $(call rst_rx_run,$(1),$(RST_RX_DIR)/$(1)/rtl) ) > /dev/null && \
	test "$$(cat $(RST_RX_DIR)/$(1)/sim.status)" = 0 && \
	grep '^rst_rx_last: $(3)' $(RST_RX_DIR)/$(1)/sim.log && echo "refused: $(1)"

# rst_rx_n on, before and after the clk_rx edge that takes tap 2,047 and the clk_core edge on which
# the ingest takes it. Each round must be processed whole or counted once in DROP_COUNT; a MISS
# (dropped and not counted) fails the target like any other verdict but PASS.
.PHONY: rst-rx-last rst-rx-last-fails
rst-rx-last: $(REVB_SRC)/rtl/applied $(RST_RX_BENCH)
	$(call rst_rx_run,rtl,$(REVB_SRC)/rtl)

# copies whose drop counter does not count, whose reset drop ignores a round waiting after its last
# tap, and whose round cut by the reset is still offered to the engine
rst-rx-last-fails: $(REVB_SRC)/rtl/applied $(RST_RX_BENCH)
	$(call rst_rx_break,no_count,s/drop_count <= drop_count \+ 16\x27d1;/drop_count <= drop_count;/,MISS dropped and not counted)
	$(call rst_rx_break,no_wait_count,s/\(tap_index != 11\x27d0\) \| \(\|accept_wait\)/tap_index != 11\x27d0/,MISS dropped and not counted)
	$(call rst_rx_break,cut_taken,s/\(accept_wait\[2\] & ~fifo_reset\)/accept_wait[2]/,FAIL ingest_take: the round was both processed and counted)
