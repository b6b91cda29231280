FLOW_WORK = $(LAYOUT_WORK)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/rmm/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/rmm/base
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef
PYTHON ?= python3
OPENROAD ?= openroad
# The 1.2 GHz grade's constraints are constraints/MODE_1200.sdc, which source the releases' own.
RMM_SDC_SUFFIX ?=

.PHONY: floorplan place placed-def floorplan-check layout-picture cts route final signoff

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
placed-def: $(FLOW_WORK)/placed.def
floorplan-check: $(FLOW_WORK)/floorplan_check.txt
layout-picture: doc/floorplan.png doc/layout.png doc/layout_placement.png
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v

# OUTLINE
$(FLOW_WORK)/outline.mk: $(LAYOUT_NETLIST) scripts/outline.py
	mkdir -p $(FLOW_WORK)
	$(PYTHON) scripts/outline.py --netlist $< --lef $(FLOW_LEFS) --output $@ | tee $(FLOW_WORK)/outline.txt

# FLOORPLAN
$(FLOW_RESULTS)/1_synth.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/config.mk $(RMM_VARIANT_CONFIG) $(FLOW_WORK)/outline.mk
	$(call layout_step,do-yosys do-1_synth)

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.tcl flow/scan_swap.tcl $(LAYOUT_DONT_USE)
	$(call layout_step,do-2_1_floorplan do-2_floorplan.sdc)

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(call layout_step,do-2_2_floorplan_macro)

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(call layout_step,do-2_3_floorplan_tapcell)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(call layout_step,do-2_4_floorplan_pdn do-2_floorplan)

# PLACEMENT
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(call layout_step,do-3_1_place_gp_skip_io)

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb flow/pins.tcl
	$(call layout_step,do-3_2_place_iop)

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/3_2_place_iop.odb $(LAYOUT_DONT_USE)
	$(call layout_step,do-3_3_place_gp)

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call layout_step,do-3_4_place_resized)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_4_place_resized.odb flow/placement.tcl $(LAYOUT_STEPS)
	$(call layout_step,do-3_5_place_dp do-3_place do-3_place.sdc)

# CLOCK TREE
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/clock_tree.tcl flow/clock_tree_repair.tcl flow/scan_reorder.tcl
	$(call layout_step,do-4_1_cts do-4_cts)

# ROUTING
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/global_route.tcl flow/global_route_hold.tcl
	$(call layout_step,do-5_1_grt)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb flow/detail_route.tcl $(LAYOUT_STEPS)
	$(call layout_step,do-5_2_route)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(call layout_step,do-5_3_fillcell do-5_route do-5_route.sdc)

# FINAL VIEWS
# The DEF and the netlist are written before extraction, which drops the router's patches.
$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v &: $(FLOW_RESULTS)/5_route.odb flow/final_setup.tcl flow/final_report.tcl
	$(call layout_step,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(call layout_step,do-gds)

# TIMING BY CORNER AND MODE
TIMING_CORNERS := SS FF
TIMING_MODES := func shift
TIMING_REPORTS := $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),$(FLOW_REPORTS)/6_timing_$(corner)_$(mode).rpt))
corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram7_64x256.lib

.PHONY: corner-timing hold-cells
final: $(TIMING_REPORTS) $(FLOW_REPORTS)/6_hold_cells.rpt
corner-timing: $(TIMING_REPORTS)

# HOLD CELLS BY THE PINS THAT THEY REACH
hold-cells: $(FLOW_REPORTS)/6_hold_cells.rpt
	@cat $<

$(FLOW_REPORTS)/6_hold_cells.rpt: $(FLOW_RESULTS)/6_final.def scripts/hold_cells.py
	$(PYTHON) scripts/hold_cells.py $< > $@.part && mv $@.part $@
	@head -qn 1 $(TIMING_REPORTS)

# HOLD PATHS INTO EVENT TIME
.PHONY: hold-study
hold-study: $(FLOW_REPORTS)/6_hold_study_FF.rpt
	@cat $<

$(FLOW_REPORTS)/6_hold_study_FF.rpt: $(FLOW_RESULTS)/6_final.def flow/hold_study.tcl flow/timing_session.tcl scripts/hold_study.py constraints/func$(RMM_SDC_SUFFIX).sdc constraints/func.sdc \
	constraints/common.sdc constraints/crossings.sdc
	TIMING_DEF=$(FLOW_RESULTS)/6_final.def TIMING_LEFS="$(FLOW_LEFS)" TIMING_SPEF=$(FLOW_RESULTS)/6_final.spef \
	TIMING_LIBS="$(call corner_libs,FF)" TIMING_SDC=$(abspath constraints/func$(RMM_SDC_SUFFIX).sdc) \
	HOLD_STUDY_JSON=$(FLOW_REPORTS)/6_hold_study_FF.json \
	  $(OPENROAD) -exit -no_splash -threads 2 flow/hold_study.tcl > $(FLOW_REPORTS)/6_hold_study_FF.log 2>&1 \
	  || { tail -5 $(FLOW_REPORTS)/6_hold_study_FF.log; exit 1; }
	$(PYTHON) scripts/hold_study.py $(FLOW_REPORTS)/6_hold_study_FF.json > $@.part && mv $@.part $@

$(FLOW_REPORTS)/6_timing_%.rpt: $(FLOW_RESULTS)/6_final.def flow/corner_timing.tcl flow/timing_session.tcl constraints/func.sdc constraints/shift.sdc \
	$(if $(RMM_SDC_SUFFIX),constraints/func$(RMM_SDC_SUFFIX).sdc constraints/shift$(RMM_SDC_SUFFIX).sdc) \
	constraints/common.sdc constraints/crossings.sdc
	TIMING_DEF=$(FLOW_RESULTS)/6_final.def TIMING_LEFS="$(FLOW_LEFS)" TIMING_SPEF=$(FLOW_RESULTS)/6_final.spef \
	TIMING_CORNER=$(firstword $(subst _, ,$*)) TIMING_MODE=$(lastword $(subst _, ,$*)) \
	TIMING_LIBS="$(call corner_libs,$(firstword $(subst _, ,$*)))" \
	TIMING_SDC=$(abspath constraints/$(lastword $(subst _, ,$*))$(RMM_SDC_SUFFIX).sdc) TIMING_REPORT=$@ \
	  $(OPENROAD) -exit -no_splash -threads 2 flow/corner_timing.tcl > $(FLOW_REPORTS)/6_timing_$*.log 2>&1 \
	  || { tail -5 $(FLOW_REPORTS)/6_timing_$*.log; exit 1; }

# DEF AND CHECKS
$(FLOW_WORK)/floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb
	$(call layout_def,$<,$@)

$(FLOW_WORK)/placed.def: $(FLOW_RESULTS)/3_place.odb
	$(call layout_def,$<,$@)

$(FLOW_WORK)/floorplan_check.txt: $(FLOW_WORK)/placed.def $(FLOW_WORK)/floorplan.def scripts/check_floorplan.py flow/config.mk \
	$(RMM_VARIANT_CONFIG)
	$(PYTHON) scripts/check_floorplan.py --placed $(FLOW_WORK)/placed.def --floorplan $(FLOW_WORK)/floorplan.def \
		--config flow/config.mk $(if $(RMM_VARIANT_CONFIG),--variant $(RMM_VARIANT_CONFIG)) --lef $(FLOW_LEFS) > $@.part; \
		status=$$?; cat $@.part; \
		test $$status -eq 0 && mv $@.part $@

doc/floorplan.png: $(FLOW_WORK)/placed.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) PICTURE_LEFS="$(FLOW_LEFS)" \
		$(OPENROAD) -exit -no_splash scripts/layout_picture.tcl

doc/layout.png: $(FLOW_RESULTS)/6_final.def flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) PICTURE_LEFS="$(FLOW_LEFS)" \
		$(OPENROAD) -exit -no_splash flow/routed_picture.tcl

doc/layout_placement.png: $(FLOW_RESULTS)/6_final.def flow/placement_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) PICTURE_LEFS="$(FLOW_LEFS)" \
		$(OPENROAD) -exit -no_splash flow/placement_picture.tcl

# SIGN-OFF
# A whole run from a clean checkout. Release 1.6 is built to GDS with every view and signed off, with the project's
# checks of its layout and of the grade's RTL (spare/spare.mk). Release 1.0's configuration with the mends is then
# checked for function (fix/fix.mk), both FIFOs run the core reset bench (fix/fifo_reset.mk) and both export sides
# the export reset bench (reset/export_reset.mk), and both configurations run the flush runs (fix/flush.mk), each
# with and without the mends, and the lone-record run on a planted fault.
SIGNOFF_OUT ?= build/signoff_runs/full

signoff:
	status=0; \
	$(MAKE) --no-print-directory s-signoff || status=1; \
	$(MAKE) --no-print-directory -k fix-base-function fifo-reset fifo-reset-case export-reset export-reset-case \
	  fix-flush fix-flush-case fix-lone-case || status=1; \
	exit $$status
