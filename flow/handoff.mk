HANDOFF_INPUT ?= $(FLOW_RESULTS)
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_ODB := $(HANDOFF_INPUT)/6_final.odb
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# The Vt flavours of the layout, the only ones whose LEF the database holds: the variant's ASAP7_USE_VT where it
# sets one, else flow/config.mk's. A flavour without its Liberty would leave its cells out of the timing model.
HANDOFF_VT ?= $(shell sed -n 's/^export ASAP7_USE_VT *?*= *//p' $(RMM_VARIANT_CONFIG) flow/config.mk | head -n 1)
handoff_libs = $(foreach vt,$(HANDOFF_VT),$(foreach kind,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_*.lib*)))) \
	$(LIBERTY_DIR)/fakeregfile_128x64.lib $(LIBERTY_DIR)/fakeram7_64x256.lib

HANDOFF_GDS := $(HANDOFF_DIR)/rmm.gds
HANDOFF_LEF := $(HANDOFF_DIR)/rmm.lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/rmm.v
HANDOFF_PHYSICAL_NETLIST := $(HANDOFF_DIR)/rmm_physical.v
HANDOFF_LIBERTY := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/rmm_%.lib)
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/rmm_%.spef)
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/rmm_%.sdc)
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST) \
	$(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC)
HANDOFF_REREAD := $(HANDOFF_MODES:%=$(HANDOFF_WORK)/%_reread.sdc)
HANDOFF_EXPANDED := $(HANDOFF_MODES:%=$(HANDOFF_WORK)/%_expanded.sdc)

.PHONY: handoff handoff-check handoff-check-case
handoff: $(HANDOFF_VIEWS)

# $(1) script, $(2) log
handoff_session = $(call layout_report,$(1),$(2)) || { tail -20 $(2); echo "FAIL handoff: $(1) stopped, see $(2)"; exit 1; }

# ROUTED DATABASE
# The final database comes out of the flow's last step together with the DEF.
$(HANDOFF_ODB): | $(HANDOFF_INPUT)/6_final.def
	test -f $@

# GDS
$(HANDOFF_GDS): $(HANDOFF_INPUT)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

# ABSTRACT AND NETLISTS
# The first line of the LEF and the Liberty names their writer and is replaced, because these two views are
# also committed.
HANDOFF_STAMP := Hand-off view written by make handoff from the routed layout
$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST) &: $(HANDOFF_ODB) scripts/handoff/abstract.tcl
	mkdir -p $(HANDOFF_WORK)
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_LEF) \
	  HANDOFF_OCCUPIED_LEF=$(HANDOFF_WORK)/rmm_occupied.lef \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_PHYSICAL_NETLIST) \
	  $(call handoff_session,scripts/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log)
	sed -i '1s|^# generated-by: .*|# $(HANDOFF_STAMP)|' $(HANDOFF_LEF)

# CONSTRAINTS BY MODE
# Each mode is resolved on the slow corner's libraries, and read back alone to show that it gives the same
# constraints as the committed files. The 1.2 GHz grade's modes are constraints/MODE_1200.sdc, which set its
# core period and source the releases' own, and its views keep the names rmm_MODE.sdc.
$(HANDOFF_DIR)/rmm_%.sdc $(HANDOFF_WORK)/%_model.sdc $(HANDOFF_WORK)/%_expanded.sdc: constraints/%$(RMM_SDC_SUFFIX).sdc \
	$(if $(RMM_SDC_SUFFIX),constraints/%.sdc) constraints/common.sdc constraints/crossings.sdc $(HANDOFF_ODB) \
	scripts/handoff/constraints.tcl $(LAYOUT_STEPS)
	mkdir -p $(HANDOFF_WORK)
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_MODE_SDC=$< HANDOFF_SDC=$(HANDOFF_DIR)/rmm_$*.sdc \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$*_model.sdc HANDOFF_EXPANDED=$(HANDOFF_WORK)/$*_expanded.sdc \
	  $(call handoff_session,scripts/handoff/constraints.tcl,$(HANDOFF_WORK)/$*_constraints.log)

$(HANDOFF_WORK)/%_reread.sdc: $(HANDOFF_DIR)/rmm_%.sdc $(HANDOFF_ODB) scripts/handoff/reread.tcl
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SDC=$< HANDOFF_REREAD=$@ \
	  $(call handoff_session,scripts/handoff/reread.tcl,$(HANDOFF_WORK)/$*_reread.log)

# TIMING MODELS AND PARASITICS
# The models are of the functional mode only.
$(HANDOFF_DIR)/rmm_%.lib $(HANDOFF_DIR)/rmm_%.spef: $(HANDOFF_ODB) $(HANDOFF_WORK)/func_model.sdc \
	scripts/handoff/timing_model.tcl
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/rmm_$*.spef HANDOFF_LIBERTY=$(HANDOFF_DIR)/rmm_$*.lib \
	  $(call handoff_session,scripts/handoff/timing_model.tcl,$(HANDOFF_WORK)/$*_model.log)
	sed -i '1s|^/\* generated-by: .*|/* $(HANDOFF_STAMP) */|' $(HANDOFF_DIR)/rmm_$*.lib

# CHECK
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The check holds the functional mode to the clocks and the constraints file that design.json gives sign-off.
# Releases 1.0 to 1.2 keep the clocks of the project's design.json, and the grade names its own.
HANDOFF_DESIGN ?= design.json

# $(1) LEF, $(2) SS Liberty, $(3) report
handoff_check = $(PYTHON) scripts/check_handoff.py --gds $(HANDOFF_GDS) --lef $(1) --def $(HANDOFF_INPUT)/6_final.def \
	--tech-lef $(HANDOFF_TECH_LEF) \
	--netlist $(HANDOFF_NETLIST) --physical-netlist $(HANDOFF_PHYSICAL_NETLIST) \
	--liberty $(2) $(filter-out %_SS.lib,$(HANDOFF_LIBERTY)) --spef $(HANDOFF_SPEF) \
	--sdc $(HANDOFF_SDC) --expanded $(HANDOFF_EXPANDED) --reread $(HANDOFF_REREAD) \
	--cell-liberty $(call handoff_libs,SS) --design $(HANDOFF_DESIGN) > $(3)

handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_REREAD) $(HANDOFF_DESIGN) scripts/check_handoff.py
	@$(call handoff_check,$(HANDOFF_LEF),$(HANDOFF_DIR)/rmm_SS.lib,$(HANDOFF_WORK)/check.txt); \
	  status=$$?; cat $(HANDOFF_WORK)/check.txt; exit $$status

# Each case edits one view with its sed script and must make the check print the FAIL line named for it.
HANDOFF_CASE_DIR := $(HANDOFF_DIR)/cases
HANDOFF_CASES := lef_without_pin lef_with_implants lef_with_m9_blocked lef_with_m8_blocked liberty_without_pin
handoff_line_lef_without_pin := handoff LEF pins
handoff_line_lef_with_implants := handoff LEF obstructions
handoff_line_lef_with_m9_blocked := handoff LEF supply access
handoff_line_lef_with_m8_blocked := handoff LEF supply access
handoff_line_liberty_without_pin := handoff Liberty SS pins
handoff_case_view = $(if $(filter lef_%,$(1)),$(HANDOFF_LEF),$(HANDOFF_DIR)/rmm_SS.lib)
handoff_case_copy = $(HANDOFF_CASE_DIR)/$(1)/$(notdir $(call handoff_case_view,$(1)))
handoff_case_lef = $(if $(filter lef_%,$(1)),$(call handoff_case_copy,$(1)),$(HANDOFF_LEF))
handoff_case_liberty = $(if $(filter liberty_%,$(1)),$(call handoff_case_copy,$(1)),$(HANDOFF_DIR)/rmm_SS.lib)

handoff-check-case: $(HANDOFF_VIEWS) $(HANDOFF_REREAD) $(HANDOFF_DESIGN) scripts/check_handoff.py \
	$(HANDOFF_CASES:%=tests/cases/handoff/%.sed)
	rm -rf $(HANDOFF_CASE_DIR)
	@$(foreach case,$(HANDOFF_CASES),\
	  mkdir -p $(HANDOFF_CASE_DIR)/$(case) && \
	  sed -f tests/cases/handoff/$(case).sed $(call handoff_case_view,$(case)) > $(call handoff_case_copy,$(case)) && \
	  { ! cmp -s $(call handoff_case_view,$(case)) $(call handoff_case_copy,$(case)) || \
	    { echo "case $(case): the edit changed nothing"; exit 1; }; } && \
	  $(call expect_failure,($(call handoff_check,$(call handoff_case_lef,$(case)),$(call handoff_case_liberty,$(case)),\
	      $(HANDOFF_CASE_DIR)/$(case)/check.txt); \
	    status=$$?; grep '^FAIL' $(HANDOFF_CASE_DIR)/$(case)/check.txt; exit $$status),\
	    $(case),$(handoff_line_$(case)),$(HANDOFF_CASE_DIR)/$(case)/check.txt) || exit 1;)

# COMMITTED VIEWS
# The LEF abstract and the Liberty models are also committed, for chip integration without a build. Sign-off's
# rebuilt check compares them with the ones that make signoff builds before the command runs.
VIEWS_DIR := views
.PHONY: views
views: $(HANDOFF_LEF) $(HANDOFF_LIBERTY)
	mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

signoff: $(HANDOFF_LEF) $(HANDOFF_LIBERTY)
