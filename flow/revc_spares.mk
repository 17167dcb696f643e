# Spare report of revision C on its final layout: spares by kind and cluster, their share of the
# standard-cell area and the reach of the whole clusters over the logic, with the spare map that
# goes with the views.

REVC_DIR ?= build/revc
REVC_SPARE_DEF ?= $(REVC_DIR)/6_final.def
REVC_SPARE_OUT ?= $(REVC_DIR)/flow/reports
REVC_SPARE_TXT := $(REVC_SPARE_OUT)/spares.txt
REVC_SPARE_MAP := $(REVC_SPARE_OUT)/spare_map.csv
REVC_SPARE_MAP_VIEW ?= views/revc/spare_map.csv
REVC_SPARE_MIX := flow/revc/spare_cluster.tsv
REVC_SPARE_LIMITS := --min-share 2.0 --max-share 4.0 --max-distance 150
REVC_SPARE_REPORT = python3 scripts/spare_report.py --clusters $(REVC_SPARE_MIX) --lef $(CELL_LEF) $(SRAM_LEF) \
	$(REVC_SPARE_LIMITS)

.PHONY: revc-spare-report revc-spare-map-commit revc-spare-report-fails

# report and map are kept only for a layout that passes; a failing one leaves them as .tmp
$(REVC_SPARE_TXT) $(REVC_SPARE_MAP) &: $(REVC_SPARE_DEF:.def=.odb) scripts/spare_report.py $(REVC_SPARE_MIX) \
		$(CELL_LEF) $(SRAM_LEF)
	mkdir -p $(REVC_SPARE_OUT)
	$(REVC_SPARE_REPORT) --def $(REVC_SPARE_DEF) --map $(REVC_SPARE_MAP).tmp > $(REVC_SPARE_TXT).tmp \
	    || { cat $(REVC_SPARE_TXT).tmp; exit 1; }
	mv $(REVC_SPARE_MAP).tmp $(REVC_SPARE_MAP)
	mv $(REVC_SPARE_TXT).tmp $(REVC_SPARE_TXT)

revc-spare-report: $(REVC_SPARE_TXT)
	cat $(REVC_SPARE_TXT)

revc-spare-map-commit: $(REVC_SPARE_MAP)
	mkdir -p $(dir $(REVC_SPARE_MAP_VIEW))
	cp $(REVC_SPARE_MAP) $(REVC_SPARE_MAP_VIEW)

# Bad copies of the final layout, picked from the map of the real one. The edits take each
# component to be on a line of its own, as the flow writes them.
REVC_SPARE_FAILS := $(REVC_SPARE_OUT)/spare_fails

# $(call revc_spare_drop,NAMES,COPY): the layout without the components listed in NAMES, with the
# COMPONENTS count lowered to match
revc_spare_drop = test -s $(1) && awk 'FNR == NR { drop[$$1]; dropped++; next } \
	/^COMPONENTS [0-9]+ ;/ { $$2 -= dropped; inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	inside && $$1 == "-" && ($$2 in drop) { next } { print }' $(1) $(REVC_SPARE_DEF) > $(2)

# $(call revc_spare_refused,NAME,FAIL LINE): the report exits 1 on copy NAME and gives that line
revc_spare_refused = $(REVC_SPARE_REPORT) --def $(REVC_SPARE_FAILS)/$(1).def > $(REVC_SPARE_FAILS)/$(1).txt; \
	status=$$?; grep '^FAIL' $(REVC_SPARE_FAILS)/$(1).txt; \
	test $$status -eq 1 && grep -q "$(2)" $(REVC_SPARE_FAILS)/$(1).txt && echo "refused: $(1)"

# the cluster nearest the die's centre
$(REVC_SPARE_FAILS)/no_cluster.def: $(REVC_SPARE_MAP)
	mkdir -p $(REVC_SPARE_FAILS)
	centre=$$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	    /^DIEAREA/ { print ($$3 + $$7) / 2 / units, ($$4 + $$8) / 2 / units; exit }' $(REVC_SPARE_DEF)); \
	awk -F, -v centre="$$centre" 'BEGIN { split(centre, middle, " ") } FNR <= 2 || $$3 == "" { next } \
	    NR == FNR { x = $$3 - middle[1]; y = $$4 - middle[2]; distance = (x < 0 ? -x : x) + (y < 0 ? -y : y); \
	        if (nearest == "" || distance < best) { best = distance; nearest = $$1; sub(/[0-9]+$$/, "", nearest) } next } \
	    index($$1, nearest) == 1 { print $$1 }' $(REVC_SPARE_MAP) $(REVC_SPARE_MAP) > $(basename $@).names
	$(call revc_spare_drop,$(basename $@).names,$@)

# every spare of the first kind of the first cluster
$(REVC_SPARE_FAILS)/no_kind.def: $(REVC_SPARE_MAP)
	mkdir -p $(REVC_SPARE_FAILS)
	awk -F, 'FNR <= 2 { next } cluster == "" { cluster = $$1; sub(/[0-9]+$$/, "", cluster); kind = $$2 } \
	    index($$1, cluster) == 1 && $$2 == kind { print $$1 }' $(REVC_SPARE_MAP) > $(basename $@).names
	$(call revc_spare_drop,$(basename $@).names,$@)

# the last spare of the map
$(REVC_SPARE_FAILS)/unplaced.def: $(REVC_SPARE_MAP)
	mkdir -p $(REVC_SPARE_FAILS)
	tail -n 1 $(REVC_SPARE_MAP) | cut -d, -f1 > $(basename $@).names
	name=$$(cat $(basename $@).names); \
	sed -E "/^ *- $$name /s/\+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \) [NSEWF]+/+ UNPLACED/" $(REVC_SPARE_DEF) > $@ && \
	grep -q "^ *- $$name .*+ UNPLACED" $@

revc-spare-report-fails: $(REVC_SPARE_TXT) $(addprefix $(REVC_SPARE_FAILS)/,no_cluster.def no_kind.def unplaced.def)
	$(call revc_spare_refused,no_cluster,^FAIL  worst reach [0-9.]* um over )
	grep -q '^PASS  .* components parsed' $(REVC_SPARE_FAILS)/no_cluster.txt
	cluster=$$(head -n 1 $(REVC_SPARE_FAILS)/no_kind.names | sed 's/_[0-9]*$$//'); \
	$(call revc_spare_refused,no_kind,^FAIL  1 of [0-9]* clusters incomplete: $$cluster$$)
	grep -q '^PASS  .* components parsed' $(REVC_SPARE_FAILS)/no_kind.txt
	$(call revc_spare_refused,unplaced,^FAIL  1 spare not placed (UNPLACED): $$(cat $(REVC_SPARE_FAILS)/unplaced.names)$$)

# CI: the report and its bad copies on the placed layout, which already holds every cluster
.PHONY: ci-revc-spares
ci-revc-spares: $(REVC_DIR)/3_place.odb
	$(MAKE) --no-print-directory revc-spare-report-fails REVC_SPARE_DEF=$(REVC_DIR)/3_place.def \
	    REVC_SPARE_OUT=$(REVC_DIR)/flow/reports/placed

# picture of the final layout's cells with the spare clusters marked
.PHONY: revc-spare-picture
revc-spare-picture: $(REVC_DIR)/beas_rre_revc_spares.png
$(REVC_DIR)/beas_rre_revc_spares.png: $(REVC_DIR)/6_final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --final $(REVC_DIR)/6_final.def --mark spare_ --lef $(SRAM_LEF) --out $@
