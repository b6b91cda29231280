# SOURCES OF THE 1.2 GHZ GRADE

# The grade rmm_rf_1200 is release 1.2's RTL (build/rf/rtl) with one more patch, which carries the constants that
# the 0.833 ns core period derives again, applied to a copy. It runs release 1.1's bench unchanged at that period.
G_DIR := build/rf1200
G_PERIOD_NS := 0.833
G_RTL_FILES := $(addprefix $(G_DIR)/,$(RTL_FILES) $(RF_NEW_FILES))
G_DESIGN := $(G_DIR)/design.json
G_SYNTH_DIR := $(G_DIR)/synth
G_SDC := constraints/func_1200.sdc

.PHONY: g-src g-function
g-src: $(G_DIR)/rtl.done $(G_DESIGN) $(ECO_BENCH)/bench.done

$(G_DIR)/rtl.sha: $(RF_DIR)/rtl.done FORCE
	$(call stamp,$(RTL_FILES) $(wildcard rtl/sim/*.sv) eco/rtl.patch rf/rtl.patch rf1200/rtl.patch)

$(G_DIR)/rtl.done: $(G_DIR)/rtl.sha
	rm -rf $(G_DIR)/rtl $@
	mkdir -p $(G_DIR)
	cp -r $(RF_DIR)/rtl $(G_DIR)/rtl
	patch -s -p1 -d $(G_DIR) < rf1200/rtl.patch
	touch $@

$(G_DESIGN): design.json eco/design_copy.py rf1200/rf1200.mk
	mkdir -p $(dir $@)
	$(PYTHON) eco/design_copy.py --design design.json --rtl-root $(G_DIR) --bench-root $(ECO_BENCH) \
	  $(foreach file,$(RF_NEW_FILES),--add-file $(file):rtl/rmm_export_fifo.sv) --period core_clk:$(G_PERIOD_NS) > $@

$(G_RTL_FILES): $(G_DIR)/rtl.done
$(G_DIR)/rtl/sim/fakeregfile_128x64.sv $(G_DIR)/rtl/sim/fakeram7_64x256.sv: $(G_DIR)/rtl.done

# FUNCTION

# The locked bench's twelve runs at 0.833 ns, with coverage and mutants.
g-function: g-src
	signoff run signoff/rmm_rf_1200.toml --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/g_function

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
