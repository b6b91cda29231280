HANDOFF_INPUT ?= $(FLOW_RESULTS)
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_ODB := $(HANDOFF_INPUT)/6_final.odb
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# The flavours of ASAP7_USE_VT in flow/config.mk, the only ones whose LEF the database holds.
HANDOFF_VT := RVT LVT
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

.PHONY: handoff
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
$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST) &: $(HANDOFF_ODB) scripts/handoff/abstract.tcl
	mkdir -p $(HANDOFF_WORK)
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_LEF) \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_PHYSICAL_NETLIST) \
	  $(call handoff_session,scripts/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log)

# CONSTRAINTS BY MODE
# Each mode is resolved on the slow corner's libraries, and read back alone to show that it gives the same
# constraints as the committed files.
$(HANDOFF_DIR)/rmm_%.sdc $(HANDOFF_WORK)/%_model.sdc $(HANDOFF_WORK)/%_expanded.sdc: constraints/%.sdc \
	constraints/common.sdc constraints/crossings.sdc $(HANDOFF_ODB) scripts/handoff/constraints.tcl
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
