# DERIVATIVE SOURCES

# The derivative rmm_rf is release 1.1's RTL with one more patch, applied to a copy of the patched RTL of ECO 1.
# It runs release 1.1's bench unchanged.
RF_DIR := build/rf
RF_NEW_FILES := rtl/rmm_fifo_ram.sv
RF_RTL_FILES := $(addprefix $(RF_DIR)/,$(RTL_FILES) $(RF_NEW_FILES))
RF_DESIGN := $(RF_DIR)/design.json
RF_SYNTH_DIR := $(RF_DIR)/synth

.PHONY: rf-src rf-function
rf-src: $(RF_DIR)/rtl.done $(RF_DESIGN) $(ECO_BENCH)/bench.done

$(RF_DIR)/rtl.sha: $(ECO_DIR)/rtl.done FORCE
	$(call stamp,$(RTL_FILES) $(wildcard rtl/sim/*.sv) eco/rtl.patch rf/rtl.patch)

$(RF_DIR)/rtl.done: $(RF_DIR)/rtl.sha
	rm -rf $(RF_DIR)/rtl $@
	cp -r $(ECO_DIR)/rtl $(RF_DIR)/rtl
	patch -s -p1 -d $(RF_DIR) < rf/rtl.patch
	touch $@

$(RF_DESIGN): design.json eco/design_copy.py
	mkdir -p $(dir $@)
	$(PYTHON) eco/design_copy.py --design design.json --rtl-root $(RF_DIR) --bench-root $(ECO_BENCH) \
	  $(foreach file,$(RF_NEW_FILES),--add-file $(file):rtl/rmm_export_fifo.sv) > $@

$(RF_RTL_FILES): $(RF_DIR)/rtl.done

# FUNCTION

rf-function: rf-src
	signoff run signoff/rmm_rf.toml --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/rf_function

# LAYOUT

# The derivative runs the base flow's rules in a make of its own, with its netlist, its work folder and
# flow/config_rf.mk, which flow/config.mk reads ahead of its own settings.
RF_FLOW := $(CURDIR)/$(RF_DIR)/flow
RF_RESULTS := $(RF_FLOW)/results/asap7/rmm/base
RF_REPORTS := $(RF_FLOW)/reports/asap7/rmm/base
RF_LAYOUT = $(MAKE) --no-print-directory RMM_VARIANT_CONFIG=$(CURDIR)/flow/config_rf.mk LAYOUT_WORK=$(RF_FLOW) \
	LAYOUT_NETLIST=$(RF_SYNTH_DIR)/rmm.v LAYOUT_SDC=$(RF_SYNTH_DIR)/rmm.sdc

RF_STAGES := floorplan place placed-def floorplan-check cts route final corner-timing hold-cells
.PHONY: $(addprefix rf-,$(RF_STAGES))
# The sources, the cell lists and the netlist are made here first, so that the derivative's make finds them
# built and never makes them beside this one.
$(addprefix rf-,$(RF_STAGES)): rf-synth
	$(RF_LAYOUT) $(patsubst rf-%,%,$@)

# The placed netlist's own rule is the base flow's, in the derivative's make.
.PHONY: rf-placed-netlist
rf-placed-netlist: rf-synth
	$(RF_LAYOUT) $(RF_FLOW)/placed.v

# CHECKS OF THE DERIVATIVE IN CONTINUOUS INTEGRATION

.PHONY: rf-check rf-early
rf-early: rf-placed-def
	signoff run signoff/rmm_rf.toml --early $(RF_FLOW)/placed.def --out $(CHECK_DIR)/rf_early

# The layout steps run one after another, since each calls the derivative's make in the same work folder,
# and two of them at once under make -j moved each other's logs.
rf-check: rf-function rf-synth
	$(MAKE) --no-print-directory rf-floorplan-check
	$(MAKE) --no-print-directory rf-bumps-check
	$(MAKE) --no-print-directory rf-placed-netlist
	$(MAKE) --no-print-directory RF_EQUIVALENCE_NETLIST=$(RF_FLOW)/placed.v rf-equivalence
	$(MAKE) --no-print-directory rf-early

# CHECKS AND VIEWS OF THE DERIVATIVE

# The project's checks and hand-off views run in the same make of the derivative, on its routed layout and the
# derivative's RTL, with folders of their own.
RF_CHECKS_DIR := $(RF_DIR)/checks
RF_HANDOFF_DIR := $(RF_DIR)/handoff
RF_SIGNOFF_OUT ?= build/signoff_runs/rf
RF_CHECKS := scan-shift reset-x-rtl reset-x-netlist cell-audit clock-tree update-latency
RF_SUBMAKE = $(RF_LAYOUT) CHECKS_DIR=$(RF_CHECKS_DIR) CHECK_RTL_FILES="$(RF_RTL_FILES)" SIGNOFF_OUT=$(RF_SIGNOFF_OUT) \
	HANDOFF_DIR=$(RF_HANDOFF_DIR)

.PHONY: rf-checks rf-handoff rf-handoff-check rf-timing rf-signoff
rf-checks: rf-synth
	rm -rf $(RF_CHECKS_DIR)
	$(RF_SUBMAKE) -k $(RF_CHECKS)

rf-handoff: rf-synth
	$(RF_SUBMAKE) handoff

rf-handoff-check: rf-synth
	$(RF_SUBMAKE) handoff-check

# The derivative's committed LEF and Liberty of release 1.2, and its cell audit.
RF_VIEWS_DIR := views/release-1.2

.PHONY: rf-views rf-cell-audit-doc
rf-views: rf-synth
	$(RF_SUBMAKE) VIEWS_DIR=$(RF_VIEWS_DIR) views

rf-cell-audit-doc: rf-synth
	$(RF_SUBMAKE) CELL_AUDIT_DOC=doc/cell_audit_rf.rst CELL_AUDIT_RUN="$(RF_CELL_AUDIT_RUN)" cell-audit-doc

rf-timing: rf-synth
	$(RF_SUBMAKE) TIMING_CORNERS="SS TT FF" corner-timing hold-cells

# SIGN-OFF OF THE DERIVATIVE

# The hand-off views come first, since the command holds the committed ones to them. It judges the derivative's
# routed layout against its own limits, then the project's checks and the equivalence proof of its routed
# netlist run, whatever the verdict.
rf-signoff: rf-src rf-final
	$(MAKE) --no-print-directory rf-handoff
	status=0; \
	signoff run signoff/rmm_rf.toml --out $(RF_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k rf-checks rf-handoff-check rf-equivalence rf-timing rf-bumps-check || status=1; \
	exit $$status

# SUPPLY BUMPS

# The bumps keep release 1.1's pitch, one a rail every 50 um both ways, in an array centred on the
# derivative's die. The VDD column lies east, over the ring and the FIFO pair. make rf-bumps writes the
# sign-off sources from the floorplan's M9 straps, and make rf-bumps-check holds the committed file to them.
RF_BUMPS := signoff/rmm_rf.bumps.toml
RF_BUMP_ARGS := --columns 6 --rows 3 --first-rail VSS

.PHONY: rf-bumps rf-bumps-check rf-bumps-check-case
rf-bumps: rf-synth
	$(RF_LAYOUT) $(RF_FLOW)/floorplan.def
	$(PYTHON) scripts/bumps.py --def $(RF_FLOW)/floorplan.def $(RF_BUMP_ARGS) > $(RF_BUMPS)

rf-bumps-check: rf-synth
	$(RF_LAYOUT) $(RF_FLOW)/floorplan.def
	$(PYTHON) scripts/bumps.py --def $(RF_FLOW)/floorplan.def $(RF_BUMP_ARGS) > $(RF_DIR)/bumps.toml
	cmp $(RF_DIR)/bumps.toml $(RF_BUMPS) || { echo "FAIL bumps: $(RF_BUMPS) does not match the floorplan"; exit 1; }

$(RF_DIR)/rtl/sim/fakeregfile_128x64.sv: $(RF_DIR)/rtl.done

# The check must fail on a file whose first VDD column sits on the wrong strap.
rf-bumps-check-case: rf-synth tests/cases/bumps/moved_column.toml
	@if $(MAKE) --no-print-directory RF_BUMPS=tests/cases/bumps/moved_column.toml rf-bumps-check > $(RF_DIR)/bumps_case.log 2>&1; then \
	  echo "case moved column: the check passed a bad input"; exit 1; fi
	@grep -q '^FAIL bumps' $(RF_DIR)/bumps_case.log && echo "case moved column: the check failed as it should"

# LONG RUNS ON THE DERIVATIVE

# Release 1.1's bench with its long runs, built on the derivative's RTL.
RF_LONG_DIR := $(RF_DIR)/tb_long
RF_LONG_SOURCES = $(abspath $(RF_DIR)/rtl/sim/fakeram7_64x256.sv $(RF_DIR)/rtl/sim/fakeregfile_128x64.sv $(RF_RTL_FILES) \
	$(ECO_BENCH)/tb/rmm_tb.sv)

.PHONY: rf-long-runs
rf-long-runs: $(LONG_RUNS:%=rf-long-run-%)
	@echo "rf-long-runs: $(LONG_RUNS) passed on the derivative"

$(RF_LONG_DIR)/obj/bench: $(RF_DIR)/rtl.done $(ECO_BENCH)/bench.done
	@$(call bench_build,$(RF_LONG_DIR),rmm_tb,$(RF_LONG_SOURCES),$(LONG_LIBRARY),$(abspath $(ECO_BENCH)/tb))

$(LONG_RUNS:%=rf-long-run-%): rf-long-run-%: $(RF_LONG_DIR)/obj/bench
	@$(call bench_run,$(RF_LONG_DIR),$*.log,$(LONG_ARGS_$*) $(LONG_PLUSARGS)) || { echo "FAIL long run $* on the derivative"; exit 1; }

# PICTURE

doc/rf_layout.png: $(RF_RESULTS)/6_final.def flow/placement_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) PICTURE_LEFS="$(FLOW_LEFS)" \
		$(OPENROAD) -exit -no_splash flow/placement_picture.tcl

# POWER BY CONSUMER

# The derivative's sign-off run beside release 1.1's, and route 13's unless RF_POWER_BASE_RUN is empty.
RF_POWER_RUN ?= $(RF_SIGNOFF_OUT)
RF_POWER_RELEASE_RUN ?= $(ECO_SIGNOFF_OUT)
RF_POWER_BASE_RUN ?= $(SIGNOFF_OUT)

.PHONY: rf-power-breakdown
rf-power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(if $(RF_POWER_BASE_RUN),"route 13=$(RF_POWER_BASE_RUN)") \
	  "release 1.1=$(RF_POWER_RELEASE_RUN)" "rmm_rf=$(RF_POWER_RUN)"
