# SPARE CELL DISTANCE

SPARE_DEF ?= $(S_RESULTS)/6_final.def
SPARE_DISTANCE_DIR := $(G_DIR)/spare_distance
SPARE_DISTANCE_CASES := west_cluster missing_xor2
SPARE_DISTANCE_EXPECT_west_cluster := spare distance: west band,
SPARE_DISTANCE_EXPECT_missing_xor2 := spare distance: spare[0-9]* is incomplete

# $(1) DEF, $(2) report
spare_distance = $(PYTHON) scripts/spare_distance.py --def $(1) --lef $(FLOW_LEFS) > $(2)

# A case file names a cluster (all of its members go) or a single member on each line. Only the statements in
# COMPONENTS are removed, with the count fixed, since the check reads no nets.
# $(1) case file, $(2) DEF, $(3) DEF without the named components
spare_case_def = awk -v names="$$(grep -v '^\#' $(1) | paste -sd '|')" ' \
	BEGIN { pattern = "^(" names ")(_|$$)" } \
	/^COMPONENTS / { inside = 1; total = $$2; next } \
	inside && /^END COMPONENTS/ { \
	  if (kept == total) { print "no component of the case is in the DEF" > "/dev/stderr"; exit 1 } \
	  print "COMPONENTS " kept " ;"; for (i = 1; i <= kept; i++) print lines[i]; inside = 0 } \
	inside { if ($$2 !~ pattern) lines[++kept] = $$0; next } \
	{ print }' $(2) > $(3)

.PHONY: spare-distance spare-distance-case
spare-distance: $(SPARE_DEF) scripts/spare_distance.py
	mkdir -p $(SPARE_DISTANCE_DIR)
	@$(call spare_distance,$(SPARE_DEF),$(SPARE_DISTANCE_DIR)/report.txt); \
	  status=$$?; cat $(SPARE_DISTANCE_DIR)/report.txt; exit $$status

spare-distance-case: $(SPARE_DEF) scripts/spare_distance.py $(SPARE_DISTANCE_CASES:%=tests/cases/spare_distance/%.txt)
	rm -rf $(SPARE_DISTANCE_DIR)/cases
	mkdir -p $(SPARE_DISTANCE_DIR)/cases
	@$(foreach case,$(SPARE_DISTANCE_CASES),\
	  $(call spare_case_def,tests/cases/spare_distance/$(case).txt,$(SPARE_DEF),$(SPARE_DISTANCE_DIR)/cases/$(case).def) && \
	  $(call expect_failure,($(call spare_distance,$(SPARE_DISTANCE_DIR)/cases/$(case).def,\
	    $(SPARE_DISTANCE_DIR)/cases/$(case).txt); status=$$?; grep '^FAIL' $(SPARE_DISTANCE_DIR)/cases/$(case).txt; \
	    exit $$status),$(case),$(SPARE_DISTANCE_EXPECT_$(case)),$(SPARE_DISTANCE_DIR)/cases/$(case).txt) || exit 1;)
