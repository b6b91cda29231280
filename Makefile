FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

RTL_FILES := rtl/rmm_pkg.sv $(sort $(filter-out rtl/rmm_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: all approved FORCE
all: synth

FORCE:

# INPUT STAMPS

# A stamp holds the hash of a step's inputs and settings, and is rewritten only when that hash changes,
# so each step reruns on a change of content and never on a file date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# APPROVED CELL LIST

LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
APPROVED_DIR := build/approved
APPROVED_LIST := $(APPROVED_DIR)/dont_use.txt
FLOW_DONT_USE_LIST := $(APPROVED_DIR)/flow_dont_use.txt

approved: $(APPROVED_LIST)

$(APPROVED_DIR)/inputs.sha: FORCE
	$(call stamp,scripts/approved_cells.py $(wildcard $(LIBERTY_DIR)/*.lib $(LIBERTY_DIR)/*.lib.gz))

$(APPROVED_LIST): $(APPROVED_DIR)/inputs.sha
	$(PYTHON) scripts/approved_cells.py --liberty-dir $(LIBERTY_DIR) --output-dir $(APPROVED_DIR) --jobs 4

$(FLOW_DONT_USE_LIST): $(APPROVED_LIST)

# The layout includes come before equivalence, which proves the netlist that they name.
include tools/synthesis.mk
-include tools/layout.mk
-include flow/flow.mk
include flow/handoff.mk
include tools/ci.mk
include tools/equivalence.mk

# CONTINUOUS INTEGRATION

# The grade's checks run after the rest, since its sources and layout depend on the derivative's, which the
# other checks build beside it under make -j.
CHECK_DIR := build/check

.PHONY: check model-check doc-check function-check early-check
check: model-check doc-check function-check eco-function floorplan-check equivalence early-check update-latency reset-x-rtl \
	cell-audit scan-shift rf-check rf-fifo-bench
	$(MAKE) --no-print-directory g-check
	$(MAKE) --no-print-directory s-early
	@echo "check: model, documents, function of releases 1.0 and 1.1, floorplan, equivalence, early sign-off, latency, reset, cell audit and scan shift passed"
	@echo "check: the derivative's function, FIFO bench, floorplan, equivalence and early sign-off passed"
	@echo "check: the grade's floorplan, equivalence, early sign-off and directed bench passed"
	@echo "check: early sign-off of release 1.4 passed"

model-check:
	$(PYTHON) model/run_cases.py
	$(PYTHON) model/run_cases.py --expect-fail

doc-check:
	@for file in doc/*.rst; do $(PYTHON) -m docutils --halt=warning $$file /dev/null || exit 1; done

function-check:
	signoff run signoff/rmm.toml --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/function

early-check: $(FLOW_WORK)/placed.def
	signoff run signoff/rmm.toml --early $< --out $(CHECK_DIR)/early

-include tools/checks.mk
-include scripts/checks.mk
include tb/long.mk
include eco/eco1.mk
include tools/eco1.mk
include rf/rf.mk
include tools/rf.mk
include rf/fifo_bench.mk
include rf1200/rf1200.mk
include rf1200/grade_bench.mk
include tools/rf1200.mk
include spare/spare.mk
include spare/distance.mk
