# SOURCES OF THE 1.2 GHZ GRADE

# The grade is release 1.2's RTL (build/rf/rtl) with the patch that carries the constants that the 0.833 ns core
# period derives again, and the mends of releases 1.5 (fix/fix.mk) and 1.6 (reset/reset.mk), applied to a copy. It
# runs release 1.1's bench with release 1.5's runs at that period.
G_DIR := build/reset
G_PERIOD_NS := 0.833
G_RTL_FILES := $(addprefix $(G_DIR)/,$(RTL_FILES) $(RF_NEW_FILES))
G_DESIGN := $(G_DIR)/design.json
G_SYNTH_DIR := $(G_DIR)/synth
G_SDC := constraints/func_1200.sdc
G_TOML := signoff/rmm_rf_1200_reset.toml

.PHONY: g-src g-function
g-src: $(G_DIR)/rtl.done $(G_DESIGN) $(FIX_BENCH)/bench.done

$(G_DIR)/rtl.sha: $(RF_DIR)/rtl.done FORCE
	$(call stamp,$(RTL_FILES) $(wildcard rtl/sim/*.sv) eco/rtl.patch rf/rtl.patch rf1200/rtl.patch $(FIX_RTL_PATCH) \
	  $(RESET_RTL_PATCH))

$(G_DIR)/rtl.done: $(G_DIR)/rtl.sha
	rm -rf $(G_DIR)/rtl $@
	mkdir -p $(G_DIR)
	cp -r $(RF_DIR)/rtl $(G_DIR)/rtl
	patch -s -p1 -d $(G_DIR) < rf1200/rtl.patch
	patch -s -p1 -d $(G_DIR) < $(FIX_RTL_PATCH)
	patch -s -p1 --no-backup-if-mismatch -d $(G_DIR) < $(RESET_RTL_PATCH)
	touch $@

$(G_DESIGN): design.json eco/design_copy.py rf1200/rf1200.mk fix/fix.mk reset/reset.mk
	mkdir -p $(dir $@)
	$(PYTHON) eco/design_copy.py --design design.json --rtl-root $(G_DIR) --bench-root $(FIX_BENCH) \
	  $(foreach file,$(RF_NEW_FILES),--add-file $(file):rtl/rmm_export_fifo.sv) --period core_clk:$(G_PERIOD_NS) \
	  --flow-sdc $(G_SDC) > $@

$(G_RTL_FILES): $(G_DIR)/rtl.done
$(G_DIR)/rtl/sim/fakeregfile_128x64.sv $(G_DIR)/rtl/sim/fakeram7_64x256.sv: $(G_DIR)/rtl.done

# FUNCTION

# The locked bench's twelve runs at 0.833 ns, with coverage and mutants.
g-function: g-src
	signoff run $(G_TOML) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/g_function

# LAYOUT

# The grade runs the base flow's rules in a make of its own, with its netlist, its work folder and
# flow/config_rf1200.mk, which takes the derivative's settings and adds its own.
G_FLOW := $(CURDIR)/$(G_DIR)/flow
G_RESULTS := $(G_FLOW)/results/asap7/rmm/base
G_REPORTS := $(G_FLOW)/reports/asap7/rmm/base
G_LAYOUT = $(MAKE) --no-print-directory RMM_VARIANT_CONFIG=$(CURDIR)/flow/config_rf1200.mk LAYOUT_WORK=$(G_FLOW) \
	LAYOUT_NETLIST=$(G_SYNTH_DIR)/rmm.v LAYOUT_SDC=$(G_SYNTH_DIR)/rmm.sdc RMM_SDC_SUFFIX=_1200

G_STAGES := floorplan place placed-def floorplan-check cts route final corner-timing hold-cells
.PHONY: $(addprefix g-,$(G_STAGES))
$(addprefix g-,$(G_STAGES)): g-synth
	$(G_LAYOUT) $(patsubst g-%,%,$@)

.PHONY: g-placed-netlist
g-placed-netlist: g-synth
	$(G_LAYOUT) $(G_FLOW)/placed.v

# CHECKS OF THE GRADE IN CONTINUOUS INTEGRATION

.PHONY: g-check g-early
g-early: g-placed-def
	signoff run $(G_TOML) --early $(G_FLOW)/placed.def --out $(CHECK_DIR)/g_early

# The layout steps run one after another, as the derivative's do, since each calls the grade's make in one folder.
g-check: g-src g-synth
	$(MAKE) --no-print-directory g-floorplan-check
	$(MAKE) --no-print-directory g-placed-netlist
	$(MAKE) --no-print-directory G_EQUIVALENCE_NETLIST=$(G_FLOW)/placed.v g-equivalence
	$(MAKE) --no-print-directory g-early
	$(MAKE) --no-print-directory g-bench-short

# CHECKS, VIEWS, TIMING AND AUDIT OF THE GRADE

# The hand-off views are written by the base rules in the grade's make, so they take its Vt flavours (SLVT
# included) and its constraints of each mode at 833 ps, and their check holds them to the grade's design.json.
G_CHECKS_DIR := $(G_DIR)/checks
G_HANDOFF_DIR := $(G_DIR)/handoff
G_SIGNOFF_OUT ?= build/signoff_runs/rf1200
G_SUBMAKE = $(G_LAYOUT) CHECKS_DIR=$(G_CHECKS_DIR) CHECK_RTL_FILES="$(G_RTL_FILES)" SIGNOFF_OUT=$(G_SIGNOFF_OUT) \
	HANDOFF_DIR=$(G_HANDOFF_DIR) HANDOFF_DESIGN=$(G_DESIGN)

.PHONY: g-checks g-handoff g-handoff-check g-timing
g-checks: g-synth
	rm -rf $(G_CHECKS_DIR)
	$(G_SUBMAKE) -k $(RF_CHECKS)

g-handoff: g-synth
	$(G_SUBMAKE) handoff

g-handoff-check: g-synth
	$(G_SUBMAKE) handoff-check

g-timing: g-synth
	$(G_SUBMAKE) TIMING_CORNERS="SS TT FF" corner-timing hold-cells

include rf1200/flush_timing.mk
