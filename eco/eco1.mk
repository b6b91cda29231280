# PATCHED SOURCES

# Release 1.0's RTL and bench stay as they are. ECO 1 is a pair of patches, each applied to its own copy in the
# build folder, so that a bench change does not rewrite the RTL that synthesis reads.
ECO_DIR := build/eco1
ECO_BENCH := $(ECO_DIR)/bench
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-src eco-function
eco-src: $(ECO_DIR)/rtl.done $(ECO_BENCH)/bench.done $(ECO_DESIGN)

$(ECO_DIR)/rtl.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard rtl/sim/*.sv) eco/rtl.patch)

$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.sha
	rm -rf $(ECO_DIR)/rtl $@
	cp -r rtl $(ECO_DIR)/rtl
	patch -s -p1 -d $(ECO_DIR) < eco/rtl.patch
	touch $@

$(ECO_BENCH)/bench.sha: FORCE
	$(call stamp,$(wildcard tb/* eco/bench.patch))

$(ECO_BENCH)/bench.done: $(ECO_BENCH)/bench.sha
	rm -rf $(ECO_BENCH)/tb $@
	cp -r tb $(ECO_BENCH)/tb
	$(if $(wildcard eco/bench.patch),patch -s -p1 -d $(ECO_BENCH) < eco/bench.patch)
	touch $@

$(ECO_DESIGN): design.json eco/design_copy.py
	mkdir -p $(dir $@)
	$(PYTHON) eco/design_copy.py --design design.json --rtl-root $(ECO_DIR) --bench-root $(ECO_BENCH) > $@

$(ECO_RTL_FILES): $(ECO_DIR)/rtl.done

# FUNCTION

eco-function: eco-src
	signoff run signoff/rmm_eco1.toml --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/eco1_function

# LAYOUT

# The ECO script works on route 13 as the flow left it before its final report, and hands its database to the
# flow's last steps as variant eco1, which write the DEF, netlist, parasitics and GDS as for the base.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/rmm/eco1
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/rmm/eco1
ECO_THREADS ?= 8

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/6_1_fill.odb flow/eco1.tcl $(LAYOUT_STEPS) $(LAYOUT_SDC)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_THREADS=$(ECO_THREADS) ECO_START=$(abspath $<) ECO_OUTPUT=$(abspath $@) ECO_SDC=$(abspath $(LAYOUT_SDC)) \
	ECO_REPORT=$(abspath $(ECO_REPORTS)/eco1_edits.txt) PLATFORM_DIR=$(FLOW_PLATFORM) \
	ECO_LEFS="$(FLOW_LEFS)" ECO_SLOW_LIBS="$(call corner_libs,SS)" ECO_FAST_LIBS="$(call corner_libs,FF)" \
	  $(LAYOUT_EXE) -exit flow/eco1.tcl > $(ECO_REPORTS)/eco1_edits.log 2>&1 \
	  || { tail -20 $(ECO_REPORTS)/eco1_edits.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# The DEF and the netlist are written before extraction, as for the base.
$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v &: $(ECO_RESULTS)/5_route.odb flow/final_setup.tcl flow/final_report.tcl
	$(call layout_step,FLOW_VARIANT=eco1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(call layout_step,FLOW_VARIANT=eco1 do-gds)

# TIMING AND CHECKS OF THE ECO LAYOUT

# The base rules run again on the ECO's results. Its layout files, the base netlist and the start database are
# taken as they are, so that a sub-make never rebuilds them through the base flow's rules, and the reports are
# written anew each time.
ECO_SUBMAKE = $(MAKE) --no-print-directory $(foreach file,def v odb gds spef,-o $(ECO_RESULTS)/6_final.$(file)) \
	$(foreach file,$(SYNTH_DIR)/rmm.v $(SYNTH_DIR)/rmm.sdc $(FLOW_RESULTS)/6_1_fill.odb,-o $(file)) \
	FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS)

.PHONY: eco-timing
eco-timing: $(ECO_RESULTS)/6_final.def
	rm -f $(ECO_REPORTS)/6_timing_*.rpt $(ECO_REPORTS)/6_hold_cells.rpt
	$(ECO_SUBMAKE) TIMING_CORNERS="SS TT FF" corner-timing hold-cells

# The project's checks that read the chains, the tree and the cells run on the ECO's routed DEF and netlist, and
# those that read the RTL on the patched copy.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_SIGNOFF_OUT ?= build/signoff_runs/eco1
ECO_CHECKS := scan-shift reset-x-rtl reset-x-netlist cell-audit clock-tree update-latency

.PHONY: eco-checks
eco-checks: eco-src $(ECO_RESULTS)/6_final.def $(FLOW_WORK)/floorplan.def
	rm -rf $(ECO_CHECKS_DIR)
	$(ECO_SUBMAKE) -k -o $(FLOW_WORK)/floorplan.def CHECK_STAGE=final CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_RTL_FILES="$(ECO_RTL_FILES)" \
	  SCAN_DEF=$(ECO_RESULTS)/6_final.def SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) $(ECO_CHECKS)

# HAND-OFF VIEWS OF RELEASE 1.1

# The base rules write the views of the ECO database into a folder of their own. The committed LEF and Liberty
# of release 1.1 sit beside those of release 1.0, which stay as they are.
ECO_HANDOFF_DIR := build/handoff_eco1
ECO_VIEWS_DIR := views/release-1.1
ECO_HANDOFF = $(ECO_SUBMAKE) HANDOFF_INPUT=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR)

.PHONY: eco-handoff eco-handoff-check eco-views
eco-handoff: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
	$(ECO_HANDOFF) handoff

eco-handoff-check: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
	$(ECO_HANDOFF) handoff-check

eco-views: $(ECO_RESULTS)/6_final.def
	$(ECO_HANDOFF) views

# SIGN-OFF OF RELEASE 1.1

# The command judges the ECO layout against release 1.0's limits and its own frozen table and goals, then the
# project's checks and the equivalence proof run on it, whatever the verdict.
.PHONY: eco-signoff
eco-signoff: eco-src $(ECO_SYNTH_DIR)/rmm.v $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds eco-handoff
	status=0; \
	signoff run signoff/rmm_eco1.toml --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k eco-checks eco-handoff-check eco-equivalence eco-timing || status=1; \
	exit $$status

# PICTURE

doc/eco1_layout.png: $(ECO_RESULTS)/6_final.def flow/eco1_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) PICTURE_LEFS="$(FLOW_LEFS)" \
		$(OPENROAD) -exit -no_splash flow/eco1_picture.tcl

# CLOCK OF THE FLAGS

.PHONY: eco-clock
eco_clock = TIMING_DEF=$(1)/6_final.def TIMING_LEFS="$(FLOW_LEFS)" TIMING_SPEF=$(1)/6_final.spef \
	TIMING_CORNER=$(2) TIMING_LIBS="$(call corner_libs,$(2))" TIMING_SDC=$(abspath constraints/func.sdc) \
	TIMING_REPORT=$(ECO_REPORTS)/eco1_clock_$(3)_$(2).txt \
	$(OPENROAD) -exit -no_splash -threads 2 flow/eco1_clock.tcl > $(ECO_REPORTS)/eco1_clock_$(3)_$(2).log 2>&1 \
	|| { tail -5 $(ECO_REPORTS)/eco1_clock_$(3)_$(2).log; exit 1; }; cat $(ECO_REPORTS)/eco1_clock_$(3)_$(2).txt;

eco-clock: $(ECO_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.def flow/eco1_clock.tcl flow/timing_session.tcl
	@$(foreach corner,SS FF,$(call eco_clock,$(ECO_RESULTS),$(corner),eco1) \
	  TIMING_TRUNK=$$(awk 'NR == 1 { print $$NF }' $(ECO_REPORTS)/eco1_clock_eco1_$(corner).txt) \
	  $(call eco_clock,$(FLOW_RESULTS),$(corner),start))
