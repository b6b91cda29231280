FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

RTL_FILES := rtl/rmm_pkg.sv $(sort $(filter-out rtl/rmm_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: all approved FORCE
all: s-layout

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

# Continuous integration builds what make signoff builds, release 1.5 and release 1.0's configuration with the
# mends, up to the grade's placement. The grade's sources depend on the derivative's, which the other checks build
# beside them under make -j, so its checks run after the rest.
CHECK_DIR := build/check

.PHONY: check model-check doc-check
check: model-check doc-check fix-base-function fifo-reset fifo-reset-case export-reset export-reset-case fix-flush
	$(MAKE) --no-print-directory g-function
	$(MAKE) --no-print-directory g-check
	$(MAKE) --no-print-directory g-fifo-bench
	@echo "check: model, documents, function of release 1.0's configuration with the mends, the FIFO and export reset benches and the flush runs passed"
	@echo "check: the grade's function, floorplan, equivalence, early sign-off, directed bench and FIFO bench passed"

model-check:
	$(PYTHON) model/run_cases.py
	$(PYTHON) model/run_cases.py --expect-fail

doc-check:
	@for file in doc/*.rst; do $(PYTHON) -m docutils --halt=warning $$file /dev/null || exit 1; done

-include tools/checks.mk
-include scripts/checks.mk
include tb/long.mk
include eco/eco1.mk
include tools/eco1.mk
include reset/reset.mk
include fix/fix.mk
include fix/fifo_reset.mk
include reset/export_reset.mk
include rf/rf.mk
include tools/rf.mk
include rf/fifo_bench.mk
include rf1200/rf1200.mk
include rf1200/grade_bench.mk
include tools/rf1200.mk
include spare/spare.mk
include spare/distance.mk
include fix/flush.mk
