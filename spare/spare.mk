# SPARE CELLS

# Release 1.6 is the grade's route with spare cell clusters added by a scripted stage on its routed database. The
# rules below run inside the grade's make, where FLOW_RESULTS is the route's folder, and hand the stage's database
# to the flow's last steps as variant spare.
S_RESULTS := $(G_FLOW)/results/asap7/rmm/spare
S_REPORTS := $(G_FLOW)/reports/asap7/rmm/spare
SPARE_RESULTS = $(FLOW_WORK)/results/asap7/rmm/spare
SPARE_REPORTS = $(FLOW_WORK)/reports/asap7/rmm/spare
SPARE_THREADS ?= 8

.PHONY: s-layout spare-layout
s-layout: g-final
	$(G_LAYOUT) spare-layout

spare-layout: $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.gds

# PLACES AND STAGE

# The sub-makes of the checks and views below point FLOW_RESULTS at the spare folder, where the base rules name the
# same files, so these rules are left out there.
ifneq ($(abspath $(FLOW_RESULTS)),$(abspath $(SPARE_RESULTS)))

$(SPARE_RESULTS)/clusters.txt: $(FLOW_RESULTS)/6_final.def scripts/spare_places.py
	mkdir -p $(SPARE_RESULTS) $(SPARE_REPORTS)
	$(PYTHON) scripts/spare_places.py --def $< --lef $(FLOW_LEFS) --output $@.part | tee $(SPARE_REPORTS)/spare_places.log
	mv $@.part $@

$(SPARE_RESULTS)/5_route.odb: $(FLOW_RESULTS)/6_1_fill.odb $(SPARE_RESULTS)/clusters.txt flow/spare_cells.tcl $(LAYOUT_STEPS) \
	$(LAYOUT_SDC)
	SPARE_THREADS=$(SPARE_THREADS) SPARE_START=$(abspath $<) SPARE_OUTPUT=$(abspath $@) SPARE_SDC=$(abspath $(LAYOUT_SDC)) \
	SPARE_CLUSTERS=$(abspath $(SPARE_RESULTS)/clusters.txt) SPARE_REPORT=$(abspath $(SPARE_REPORTS)/spare_cells.txt) \
	PLATFORM_DIR=$(FLOW_PLATFORM) SPARE_LEFS="$(FLOW_LEFS)" SPARE_SLOW_LIBS="$(call corner_libs,SS)" \
	SPARE_FAST_LIBS="$(call corner_libs,FF)" \
	  $(LAYOUT_EXE) -exit flow/spare_cells.tcl > $(SPARE_REPORTS)/spare_cells.log 2>&1 \
	  || { tail -20 $(SPARE_REPORTS)/spare_cells.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(SPARE_RESULTS)/5_route.sdc

# The DEF and the netlist are written before extraction, as for the base.
$(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.v &: $(SPARE_RESULTS)/5_route.odb flow/final_setup.tcl flow/final_report.tcl
	$(call layout_step,FLOW_VARIANT=spare do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_final.def
	$(call layout_step,FLOW_VARIANT=spare do-gds)
endif

# CHECKS, VIEWS AND TIMING OF RELEASE 1.6

# The base rules run again on the spare layout in the grade's make. Its layout files, the grade's netlist and
# the route's database are taken as they are, so that a sub-make never rebuilds them, and the reports are written
# anew each time. The chains are traced on the routed DEF.
S_CHECKS_DIR := $(G_DIR)/spare_checks
S_HANDOFF_DIR := $(G_DIR)/handoff_spare
S_VIEWS_DIR := views/release-1.6
S_SIGNOFF_OUT ?= build/signoff_runs/release
S_SUBMAKE = $(G_LAYOUT) $(foreach file,def v odb gds spef,-o $(S_RESULTS)/6_final.$(file)) \
	$(foreach file,$(G_SYNTH_DIR)/rmm.v $(G_SYNTH_DIR)/rmm.sdc $(G_RESULTS)/6_1_fill.odb $(G_FLOW)/floorplan.def,-o $(file)) \
	FLOW_RESULTS=$(S_RESULTS) FLOW_REPORTS=$(S_REPORTS) CHECKS_DIR=$(S_CHECKS_DIR) CHECK_RTL_FILES="$(G_RTL_FILES)" \
	SIGNOFF_OUT=$(S_SIGNOFF_OUT) HANDOFF_DIR=$(S_HANDOFF_DIR) HANDOFF_DESIGN=$(G_DESIGN) VIEWS_DIR=$(S_VIEWS_DIR)

.PHONY: s-checks s-handoff s-handoff-check s-views s-timing s-cell-audit-doc
s-checks: g-src s-layout
	rm -rf $(S_CHECKS_DIR)
	$(G_LAYOUT) $(G_FLOW)/floorplan.def
	$(S_SUBMAKE) -k CHECK_STAGE=final SCAN_DEF=$(S_RESULTS)/6_final.def $(RF_CHECKS)

# The sub-make takes the layout files as old, so the views follow the layout's content: a new DEF clears them.
s-handoff: s-layout
	@sum=$$(sha256sum $(S_RESULTS)/6_final.def | cut -d ' ' -f 1); \
	if [ "$$(cat $(S_HANDOFF_DIR)/layout.sha 2>/dev/null)" != "$$sum" ]; then \
	  rm -rf $(S_HANDOFF_DIR); mkdir -p $(S_HANDOFF_DIR); echo $$sum > $(S_HANDOFF_DIR)/layout.sha; fi
	$(S_SUBMAKE) handoff

s-handoff-check: s-layout
	$(S_SUBMAKE) handoff-check

s-views: s-layout
	$(S_SUBMAKE) views

s-timing: s-layout
	rm -f $(S_REPORTS)/6_timing_*.rpt $(S_REPORTS)/6_hold_cells.rpt
	$(S_SUBMAKE) TIMING_CORNERS="SS TT FF" corner-timing hold-cells

S_CELL_AUDIT_RUN ?=
s-cell-audit-doc: s-layout
	$(S_SUBMAKE) CELL_AUDIT_DOC=doc/cell_audit_reset.rst CELL_AUDIT_RUN="$(S_CELL_AUDIT_RUN)" cell-audit-doc

# EQUIVALENCE OF RELEASE 1.6

.PHONY: s-equivalence
s-equivalence: s-layout
	$(MAKE) --no-print-directory G_EQUIVALENCE_NETLIST=$(S_RESULTS)/6_final.v G_EQCHECK_DIR=$(G_DIR)/eqcheck_spare g-equivalence

# SIGN-OFF OF RELEASE 1.6

# The hand-off views come first, since the command holds the committed ones to them. It judges the spare layout
# against the grade's limits and its own frozen table and goals, then the project's checks of the layout and of the
# grade's RTL run, whatever the verdict.
.PHONY: s-signoff
s-signoff: g-src s-layout
	$(MAKE) --no-print-directory s-handoff
	status=0; \
	signoff run $(G_TOML) --out $(S_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k s-checks s-handoff-check s-equivalence s-timing s-clock spare-distance spare-distance-case \
	  g-bench g-bench-fault g-fifo-bench g-flush-timing g-flush-timing-case || status=1; \
	exit $$status

# PICTURE

doc/reset_layout.png: $(S_RESULTS)/6_final.def flow/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) PICTURE_LEFS="$(FLOW_LEFS)" \
		$(OPENROAD) -exit -no_splash flow/spare_picture.tcl

# CLOCK OF THE SPARE FLOPS

# Arrival at the registers of every leaf net that gained a spare flop, with and without the spares, at SS and FF.
S_LEAVES = $(shell sed -n 's/.* from \([^,]*\), its nearest.*/\1/p' $(S_REPORTS)/spare_cells.txt)
spare_clock = TIMING_DEF=$(1)/6_final.def TIMING_LEFS="$(FLOW_LEFS)" TIMING_SPEF=$(1)/6_final.spef \
	TIMING_CORNER=$(2) TIMING_LIBS="$(call corner_libs,$(2))" TIMING_SDC=$(abspath $(G_SDC)) \
	TIMING_LEAVES="$(S_LEAVES)" TIMING_REPORT=$(S_REPORTS)/spare_clock_$(3)_$(2).txt \
	$(OPENROAD) -exit -no_splash -threads 2 flow/spare_clock.tcl > $(S_REPORTS)/spare_clock_$(3)_$(2).log 2>&1 \
	|| { tail -5 $(S_REPORTS)/spare_clock_$(3)_$(2).log; exit 1; }; cat $(S_REPORTS)/spare_clock_$(3)_$(2).txt;

.PHONY: s-clock
s-clock: s-layout flow/spare_clock.tcl flow/timing_session.tcl
	@$(foreach corner,SS FF,$(call spare_clock,$(S_RESULTS),$(corner),spare) $(call spare_clock,$(G_RESULTS),$(corner),route))
