CHECKS_DIR := build/checks
CHECK_RTL_FILES ?= $(RTL_FILES)
CASES_DIR := $(CHECKS_DIR)/cases
CHECK_MODELS := rtl/sim/fakeregfile_128x64.sv rtl/sim/fakeram7_64x256.sv

# The checks judge the final layout once it exists, and the placed one until then.
CHECK_STAGE ?= $(if $(wildcard $(FLOW_RESULTS)/6_final.def),final,placed)
ifeq ($(CHECK_STAGE),final)
CHECK_NETLIST := $(FLOW_RESULTS)/6_final.v
CHECK_DEF := $(FLOW_RESULTS)/6_final.def
CHECK_ODB := $(FLOW_RESULTS)/6_final.odb
else
CHECK_NETLIST := $(FLOW_WORK)/placed.v
CHECK_DEF := $(FLOW_WORK)/placed.def
CHECK_ODB := $(FLOW_RESULTS)/3_place.odb
endif

CHECKS := scan-shift reset-x-rtl reset-x-netlist cell-audit clock-tree update-latency handoff-check
CHECK_CASES := scan-shift-case reset-x-case cell-audit-case clock-tree-case update-latency-case handoff-check-case

.PHONY: checks check-cases $(CHECKS) $(CHECK_CASES)
checks: $(CHECKS)
check-cases: $(CHECK_CASES)

# A case passes only when its check prints its own FAIL line, so a check that could not run fails the case too.
expect_failure = if $(1); then echo "case $(strip $(2)): the check passed a bad input"; exit 1; fi; \
	grep -q '^FAIL $(3)' $(4) && echo "case $(strip $(2)): the check failed as it should"

# $(1) folder that receives a copy of the RTL with the patch $(2) applied
patched_rtl = rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/rtl && patch -s -p1 -d $(1) < $(2)
case_rtl = $(abspath $(addprefix $(1)/,$(RTL_FILES) $(CHECK_MODELS)))

# CELL MODELS

# The kit's models name the RVT cells only. The LVT and SLVT copies get the suffix of their flavour, without
# the primitives, which the RVT files already define.
KIT_MODELS_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODEL_FILES := $(addprefix $(KIT_MODELS_DIR)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v)
RTL_CELL_MODELS := $(addprefix $(KIT_MODELS_DIR)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
CELL_MODELS_DIR := $(CHECKS_DIR)/cells
NETLIST_CELL_MODELS := $(KIT_MODEL_FILES) $(CELL_MODELS_DIR)/lvt.v $(CELL_MODELS_DIR)/slvt.v $(CELL_MODELS_DIR)/physical.v

$(CELL_MODELS_DIR)/lvt.v $(CELL_MODELS_DIR)/slvt.v: $(KIT_MODEL_FILES)
	mkdir -p $(dir $@)
	cat $^ | sed -e '/^primitive/,/^endprimitive/d' \
	  -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(if $(findstring slvt,$@),SL,L)/g' > $@

# Fill, tap and decap cells have no function, and the netlist may still name them.
$(CELL_MODELS_DIR)/physical.v:
	mkdir -p $(dir $@)
	for flavour in R L SL; do \
	  for cell in TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do \
	    echo "module $${cell}_ASAP7_75t_$${flavour}; endmodule"; \
	  done; \
	done > $@

# UPDATE LATENCY

update-latency: $(CHECK_RTL_FILES) $(CHECK_MODELS) scripts/update_latency_tb.sv
	rm -rf $(CHECKS_DIR)/update_latency
	mkdir -p $(CHECKS_DIR)/update_latency
	@$(call simulate,$(CHECKS_DIR)/update_latency,update_latency_tb,\
	  $(abspath $(CHECK_RTL_FILES) $(CHECK_MODELS) scripts/update_latency_tb.sv),$(RTL_CELL_MODELS))

# One stage on the bank write bus breaks accumulation at a spacing of four frames. Three input stages keep
# the counts and break the latency bound alone.
UPDATE_CASES := write_bus_stage three_input_stages

update-latency-case: $(RTL_FILES) $(CHECK_MODELS) scripts/update_latency_tb.sv $(UPDATE_CASES:%=tests/cases/update_latency/%.patch)
	@$(foreach case,$(UPDATE_CASES),\
	  $(call patched_rtl,$(CASES_DIR)/update_latency/$(case),tests/cases/update_latency/$(case).patch) && \
	  $(call expect_failure,$(call simulate,$(CASES_DIR)/update_latency/$(case),update_latency_tb,\
	    $(call case_rtl,$(CASES_DIR)/update_latency/$(case)) $(abspath scripts/update_latency_tb.sv),$(RTL_CELL_MODELS)),\
	    $(case),update latency,$(CASES_DIR)/update_latency/$(case)/sim.log) || exit 1;)

# RESET X

reset-x-rtl: $(CHECK_RTL_FILES) $(CHECK_MODELS) scripts/reset_x_tb.sv
	rm -rf $(CHECKS_DIR)/reset_x_rtl
	mkdir -p $(CHECKS_DIR)/reset_x_rtl
	@$(call simulate,$(CHECKS_DIR)/reset_x_rtl,reset_x_tb,\
	  $(abspath $(CHECK_RTL_FILES) $(CHECK_MODELS) scripts/reset_x_tb.sv),$(RTL_CELL_MODELS),+view=rtl)

reset-x-netlist: $(CHECK_NETLIST) $(CHECK_MODELS) scripts/reset_x_tb.sv $(NETLIST_CELL_MODELS)
	rm -rf $(CHECKS_DIR)/reset_x_netlist
	mkdir -p $(CHECKS_DIR)/reset_x_netlist
	@$(call simulate_cells,$(CHECKS_DIR)/reset_x_netlist,reset_x_tb,\
	  $(abspath $(CHECK_NETLIST) $(CHECK_MODELS) scripts/reset_x_tb.sv),$(abspath $(NETLIST_CELL_MODELS)),+view=$(CHECK_STAGE))

reset-x-case: $(RTL_FILES) $(CHECK_MODELS) scripts/reset_x_tb.sv tests/cases/reset_x/valid_without_reset.patch
	$(call patched_rtl,$(CASES_DIR)/reset_x,tests/cases/reset_x/valid_without_reset.patch)
	@$(call expect_failure,$(call simulate,$(CASES_DIR)/reset_x,reset_x_tb,\
	  $(call case_rtl,$(CASES_DIR)/reset_x) $(abspath scripts/reset_x_tb.sv),$(RTL_CELL_MODELS),+view=rtl),\
	  valid without reset,reset x,$(CASES_DIR)/reset_x/sim.log)

# SCAN SHIFT

# The chains as stitched at placement are the reference. The floorplan check traces them and tells each one's
# length and whether it inverts. Its other items do not matter here, so its exit status is not used, and only
# chains that it passes are taken. A layout changed after routing, such as an ECO, gives its routed DEF instead.
SCAN_DEF ?= $(FLOW_WORK)/placed.def
SCAN_REFERENCE := $(CHECKS_DIR)/scan_shift/floorplan_check.txt
SCAN_ARGS := $(CHECKS_DIR)/scan_shift/chains.args
SCAN_CASES := swapped_scan_inputs open_scan_input
SCAN_SOURCES = $(abspath $(1) $(CHECK_MODELS) scripts/scan_shift_tb.sv)

$(SCAN_REFERENCE): $(SCAN_DEF) $(FLOW_WORK)/floorplan.def scripts/check_floorplan.py flow/config.mk
	mkdir -p $(dir $@)
	$(PYTHON) scripts/check_floorplan.py --placed $(SCAN_DEF) --floorplan $(FLOW_WORK)/floorplan.def \
	  --config flow/config.mk --lef $(FLOW_LEFS) > $@; true

$(SCAN_ARGS): $(SCAN_REFERENCE)
	mkdir -p $(dir $@)
	awk '/^PASS +chain [0-9]+ from scan_in/ { \
	  match($$0, /chain [0-9]+/); chain = substr($$0, RSTART + 6, RLENGTH - 6); \
	  match($$0, /: [0-9]+ /); length_flops = substr($$0, RSTART + 2, RLENGTH - 3); \
	  printf "+length%s=%s +inverts%s=%d\n", chain, length_flops, chain, ($$0 !~ /not inverting/) }' $< > $@
	test $$(wc -l < $@) -eq 16 || { echo "FAIL scan shift: $< passes $$(wc -l < $@) of 16 chains"; exit 1; }

scan-shift: $(CHECK_NETLIST) $(CHECK_MODELS) scripts/scan_shift_tb.sv $(NETLIST_CELL_MODELS) $(SCAN_ARGS)
	rm -rf $(CHECKS_DIR)/scan_shift/run
	mkdir -p $(CHECKS_DIR)/scan_shift/run
	@$(call simulate_cells,$(CHECKS_DIR)/scan_shift/run,scan_shift_tb,$(call SCAN_SOURCES,$(CHECK_NETLIST)),\
	  $(abspath $(NETLIST_CELL_MODELS)),$$(cat $(abspath $(SCAN_ARGS))))

scan-shift-case: $(CHECK_NETLIST) $(CHECK_MODELS) scripts/scan_shift_tb.sv scripts/edit_layout.py $(NETLIST_CELL_MODELS) \
	$(SCAN_ARGS) $(SCAN_CASES:%=tests/cases/scan_shift/%.txt)
	rm -rf $(CASES_DIR)/scan_shift
	@$(foreach case,$(SCAN_CASES),\
	  mkdir -p $(CASES_DIR)/scan_shift/$(case) && \
	  $(PYTHON) scripts/edit_layout.py --edits tests/cases/scan_shift/$(case).txt --input $(CHECK_NETLIST) \
	    --output $(CASES_DIR)/scan_shift/$(case)/netlist.v && \
	  $(call expect_failure,$(call simulate_cells,$(CASES_DIR)/scan_shift/$(case),scan_shift_tb,\
	    $(call SCAN_SOURCES,$(CASES_DIR)/scan_shift/$(case)/netlist.v),$(abspath $(NETLIST_CELL_MODELS)),\
	    $$(cat $(abspath $(SCAN_ARGS)))),$(case),scan shift,$(CASES_DIR)/scan_shift/$(case)/sim.log) || exit 1;)

# CELL AUDIT

# The cells' functions are the same at every corner, so the typical models alone are read.
CELL_AUDIT_LIBS := $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_TT_*.lib*) \
	$(LIBERTY_DIR)/fakeregfile_128x64.lib $(LIBERTY_DIR)/fakeram7_64x256.lib
CELL_AUDIT_INPUTS := $(APPROVED_LIST) $(CELL_AUDIT_LIBS) scripts/cell_audit.py scripts/approved_cells.py
CELL_AUDIT_DIR := $(CASES_DIR)/cell_audit
CELL_AUDIT_CASES := nand4 xp33
CELL_AUDIT_TABLE_CASES := rule_counts netlist_mismatch
CELL_AUDIT_OPTIONS_netlist_mismatch := --netlist $(CHECK_NETLIST)
CELL_AUDIT_DOC := doc/cell_audit.rst
CELL_AUDIT_RUN ?=

.PHONY: cell-audit-doc

# $(1) DEF, $(2) do-not-use list, $(3) report, $(4) options
cell_audit = $(PYTHON) scripts/cell_audit.py --def $(1) --dont-use $(2) --lef $(FLOW_LEFS) --liberty $(CELL_AUDIT_LIBS) \
	$(4) > $(3)
cell_audit_case = ($(call cell_audit,$(1),$(2),$(3),$(4)); status=$$?; grep '^FAIL' $(3); exit $$status)

cell-audit: $(CHECK_DEF) $(CHECK_NETLIST) $(CELL_AUDIT_INPUTS)
	mkdir -p $(CHECKS_DIR)/cell_audit
	@$(call cell_audit,$(CHECK_DEF),$(APPROVED_LIST),$(CHECKS_DIR)/cell_audit/report.txt,--netlist $(CHECK_NETLIST)); \
	  status=$$?; cat $(CHECKS_DIR)/cell_audit/report.txt; exit $$status

# The document is written even when the audit fails, so that it names the offenders.
cell-audit-doc: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(CELL_AUDIT_INPUTS)
	mkdir -p $(CHECKS_DIR)/cell_audit
	@$(call cell_audit,$(FLOW_RESULTS)/6_final.def,$(APPROVED_LIST),$(CHECKS_DIR)/cell_audit/final.txt,\
	  --netlist $(FLOW_RESULTS)/6_final.v --rst $(CELL_AUDIT_DOC) $(if $(CELL_AUDIT_RUN),--run '$(CELL_AUDIT_RUN)')); \
	  status=$$?; cat $(CHECKS_DIR)/cell_audit/final.txt; \
	  $(PYTHON) -m docutils --halt=warning $(CELL_AUDIT_DOC) /dev/null && exit $$status

# A table case is given the list without the masters that it adds, so that only the rules or the netlist can
# catch them, and every line of its .expect file must match a line of its tables.
cell-audit-case: $(CHECK_DEF) $(CHECK_NETLIST) $(CELL_AUDIT_INPUTS) scripts/edit_layout.py \
	$(CELL_AUDIT_CASES:%=tests/cases/cell_audit/%.txt) $(CELL_AUDIT_TABLE_CASES:%=tests/cases/cell_audit/%.txt) \
	$(CELL_AUDIT_TABLE_CASES:%=tests/cases/cell_audit/%.expect)
	rm -rf $(CELL_AUDIT_DIR)
	mkdir -p $(CELL_AUDIT_DIR)
	@$(foreach case,$(CELL_AUDIT_CASES),\
	  $(PYTHON) scripts/edit_layout.py --edits tests/cases/cell_audit/$(case).txt --input $(CHECK_DEF) \
	    --output $(CELL_AUDIT_DIR)/$(case).def && \
	  $(call expect_failure,$(call cell_audit_case,$(CELL_AUDIT_DIR)/$(case).def,$(APPROVED_LIST),\
	    $(CELL_AUDIT_DIR)/$(case).txt),$(case),cell audit,$(CELL_AUDIT_DIR)/$(case).txt) || exit 1;)
	@$(foreach case,$(CELL_AUDIT_TABLE_CASES),\
	  $(PYTHON) scripts/edit_layout.py --edits tests/cases/cell_audit/$(case).txt --input $(CHECK_DEF) \
	    --output $(CELL_AUDIT_DIR)/$(case).def && \
	  awk '$$1 == "add" { print $$3 }' tests/cases/cell_audit/$(case).txt > $(CELL_AUDIT_DIR)/$(case).added && \
	  { grep -v -x -F -f $(CELL_AUDIT_DIR)/$(case).added $(APPROVED_LIST) > $(CELL_AUDIT_DIR)/$(case).list; true; } && \
	  $(call expect_failure,$(call cell_audit_case,$(CELL_AUDIT_DIR)/$(case).def,$(CELL_AUDIT_DIR)/$(case).list,\
	    $(CELL_AUDIT_DIR)/$(case).txt,--rst $(CELL_AUDIT_DIR)/$(case).rst $(CELL_AUDIT_OPTIONS_$(case))),\
	    $(case),cell audit,$(CELL_AUDIT_DIR)/$(case).txt) && \
	  $(PYTHON) -m docutils --halt=warning $(CELL_AUDIT_DIR)/$(case).rst /dev/null && \
	  grep -v '^#' tests/cases/cell_audit/$(case).expect | while read -r pattern; do \
	    grep -Eq -- "$$pattern" $(CELL_AUDIT_DIR)/$(case).rst || { echo "case $(case): no table line matches $$pattern"; exit 1; }; \
	  done && echo "case $(case): the tables name every offender" || exit 1;)

# CLOCK TREE

CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift
CLOCK_DIR := $(CHECKS_DIR)/clock_tree
CLOCK_MACRO_LIBS := $(LIBERTY_DIR)/fakeregfile_128x64.lib $(LIBERTY_DIR)/fakeram7_64x256.lib
CLOCK_SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/crossings.sdc \
	$(if $(RMM_SDC_SUFFIX),constraints/func$(RMM_SDC_SUFFIX).sdc constraints/shift$(RMM_SDC_SUFFIX).sdc)

# The routed database is timed on the parasitics that sign-off extracted for each corner, where they are newer
# than the database, else on the flow's own extraction. The placed database has ideal clocks.
ifeq ($(CHECK_STAGE),final)
CLOCK_PARASITICS ?= $(FLOW_RESULTS)/6_final.spef
else
CLOCK_PARASITICS ?= ideal
endif
CLOCK_SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics/$(1).spef
clock_parasitics = $(if $(filter %.spef,$(CLOCK_PARASITICS)),$(abspath $(or $(shell test -f $(CHECK_ODB) && \
	test $(call CLOCK_SIGNOFF_SPEF,$(1)) -nt $(CHECK_ODB) 2>/dev/null && echo $(call CLOCK_SIGNOFF_SPEF,$(1))),\
	$(CLOCK_PARASITICS))),$(CLOCK_PARASITICS))

clock_libs = $(foreach vt,RVT LVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_*.lib*)))) $(CLOCK_MACRO_LIBS)

# $(1) folder, $(2) constraints added to each mode's own
clock_tables = $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),\
	CLOCK_CORNER=$(corner) CLOCK_MODE=$(mode) CLOCK_TABLE=$(abspath $(1)/$(corner)_$(mode).tsv) \
	CLOCK_LIBS="$(call clock_libs,$(corner))" CLOCK_ODB=$(abspath $(CHECK_ODB)) \
	CLOCK_PARASITICS=$(call clock_parasitics,$(corner)) \
	CLOCK_SDC="$(abspath constraints/$(mode)$(RMM_SDC_SUFFIX).sdc $(2))" \
	$(call layout_report,scripts/clock_tree.tcl,$(1)/$(corner)_$(mode).log) \
	|| { tail -20 $(1)/$(corner)_$(mode).log; echo "FAIL clock tree: the $(corner) $(mode) run stopped"; exit 1; };))
clock_summary = $(PYTHON) scripts/clock_tree_summary.py --corners $(CLOCK_CORNERS) --modes $(CLOCK_MODES) \
	--tables $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(1)/$(corner)_$(mode).tsv))

clock-tree: $(CHECK_ODB) $(filter %.spef,$(CLOCK_PARASITICS)) $(CLOCK_SDC_FILES) scripts/clock_tree.tcl \
	scripts/clock_tree_summary.py
	rm -rf $(CLOCK_DIR)
	mkdir -p $(CLOCK_DIR)
	@$(call clock_tables,$(CLOCK_DIR))
	@$(call clock_summary,$(CLOCK_DIR)) > $(CLOCK_DIR)/summary.txt; status=$$?; cat $(CLOCK_DIR)/summary.txt; exit $$status

clock-tree-case: $(CHECK_ODB) $(filter %.spef,$(CLOCK_PARASITICS)) $(CLOCK_SDC_FILES) scripts/clock_tree.tcl \
	scripts/clock_tree_summary.py tests/cases/clock_tree/clock_slew_limit.sdc
	rm -rf $(CASES_DIR)/clock_tree
	mkdir -p $(CASES_DIR)/clock_tree
	@$(call clock_tables,$(CASES_DIR)/clock_tree,tests/cases/clock_tree/clock_slew_limit.sdc)
	@$(call expect_failure,($(call clock_summary,$(CASES_DIR)/clock_tree) > $(CASES_DIR)/clock_tree/summary.txt; \
	  status=$$?; grep '^FAIL' $(CASES_DIR)/clock_tree/summary.txt; exit $$status),\
	  clock slew limit,clock tree,$(CASES_DIR)/clock_tree/summary.txt)
