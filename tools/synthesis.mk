SYNTH_DIR := build/synth
SYNTH_VT ?= R L
SYNTH_CORNER := SS
SYNTH_LATE_DERATE ?= 1.10

# One file a kind and flavour. The sequential cells come first, so that ties between equal cells go to the flops' own flavour.
cell_libs = $(foreach vt,$(1),\
  $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(SYNTH_CORNER)_*.lib) \
  $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(SYNTH_CORNER)_*.lib.gz) \
  $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(SYNTH_CORNER)_nldm_211120.lib.gz) \
  $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)VT_$(SYNTH_CORNER)_*.lib.gz) \
  $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)VT_$(SYNTH_CORNER)_*.lib.gz))
SYNTH_CELL_LIBS := $(call cell_libs,$(SYNTH_VT))
SYNTH_MACRO_LIBS := $(LIBERTY_DIR)/fakeregfile_128x64.lib $(LIBERTY_DIR)/fakeram7_64x256.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SYNTH_SDC := constraints/func.sdc
SYNTH_SDC_PARTS := constraints/common.sdc constraints/crossings.sdc

.PHONY: synth
synth: $(SYNTH_DIR)/rmm.v $(SYNTH_DIR)/rmm.sdc

$(SYNTH_DIR)/inputs.sha: $(APPROVED_LIST) $(FLOW_DONT_USE_LIST) FORCE
	$(call stamp,$(call synth_inputs,$(RTL_FILES)),$(SYNTH_VT) $(SYNTH_LATE_DERATE))

# The netlist and the constraints are replaced only when their content changes, so that the layout reruns
# on a new netlist and never on a rewritten copy of the old one. $(1) folder, $(2) RTL files, $(3) the
# functional constraints where they are not $(SYNTH_SDC). The netlist's SDC is that file with every file that it
# sources from constraints/ inlined.
define synthesize
	rm -rf $(1)/stages
	SYNTH_DIR=$(1) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(APPROVED_LIST) $(FLOW_DONT_USE_LIST)" \
	SYNTH_RTL="$(2)" \
	SYNTH_SDC="$(or $(3),$(SYNTH_SDC))" \
	SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-6]\]' $(1)/synth.log >> $(1)/report.txt || true
	@head -8 $(1)/report.txt
	cmp -s $(1)/rmm.new.v $(1)/rmm.v || cp $(1)/rmm.new.v $(1)/rmm.v
	$(PYTHON) scripts/flatten_sdc.py $(or $(3),$(SYNTH_SDC)) > $(1)/rmm.new.sdc
	cmp -s $(1)/rmm.new.sdc $(1)/rmm.sdc || cp $(1)/rmm.new.sdc $(1)/rmm.sdc
	touch $(1)/synth.done
endef

synth_inputs = $(1) $(SYNTH_SDC) $(SYNTH_SDC_PARTS) scripts/flatten_sdc.py tools/synth.tcl $(APPROVED_LIST) $(FLOW_DONT_USE_LIST) $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

$(SYNTH_DIR)/synth.done: $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

$(SYNTH_DIR)/rmm.v $(SYNTH_DIR)/rmm.sdc: $(SYNTH_DIR)/synth.done
	@test -f $@
