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
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SDC_PARTS) tools/synth.tcl $(APPROVED_LIST) $(FLOW_DONT_USE_LIST) $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),$(SYNTH_VT) $(SYNTH_LATE_DERATE))

# The netlist and the constraints are replaced only when their content changes, so that the layout reruns
# on a new netlist and never on a rewritten copy of the old one.
$(SYNTH_DIR)/synth.done: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(APPROVED_LIST) $(FLOW_DONT_USE_LIST)" \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC="$(SYNTH_SDC)" \
	SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-6]\]' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/report.txt || true
	@head -8 $(SYNTH_DIR)/report.txt
	cmp -s $(SYNTH_DIR)/rmm.new.v $(SYNTH_DIR)/rmm.v || cp $(SYNTH_DIR)/rmm.new.v $(SYNTH_DIR)/rmm.v
	awk '/^set constraints /{next} /^source \$$constraints\//{file = $$2; sub(/.*\//, "constraints/", file); while ((getline line < file) > 0) print line; close(file); next} {print}' \
	  $(SYNTH_SDC) > $(SYNTH_DIR)/rmm.new.sdc
	cmp -s $(SYNTH_DIR)/rmm.new.sdc $(SYNTH_DIR)/rmm.sdc || cp $(SYNTH_DIR)/rmm.new.sdc $(SYNTH_DIR)/rmm.sdc
	touch $@

$(SYNTH_DIR)/rmm.v $(SYNTH_DIR)/rmm.sdc: $(SYNTH_DIR)/synth.done
	@test -f $@
