# FLUSH RUNS

# The bench patch's runs exceed the sign-off bench's twelve runs and 40 s, so make runs them with the long runs'
# build: on release 1.0's configuration at 0.943 ns and on the grade at 0.833 ns. fix-flush-case builds both
# without the mends, where both flush runs must fail. The lone-record run passes there too, since the old rule
# also lets a lone record go, so fix-lone-case fails it on a planted fault of the mend instead.
FIX_FLUSH_RUNS := flush_reads flush_holdoff
FIX_LONE_RUN := lone_records
FIX_LONE_FAULT := tests/cases/fix/lone_level_stuck.patch
FIX_FLUSH_DIR := build/fix_flush
FIX_LIBRARY = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FIX_UNMENDED_GRADE := $(FIX_FLUSH_DIR)/unmended_grade

# $(1) folder, $(2) RTL folder holding rtl/, $(3) RTL files under it, $(4) bench folder holding tb/
fix_flush_build = $(call bench_build,$(1),rmm_tb,$(abspath $(2)/rtl/sim/fakeram7_64x256.sv \
	$(2)/rtl/sim/fakeregfile_128x64.sv $(addprefix $(2)/,$(3)) $(4)/tb/rmm_tb.sv),$(FIX_LIBRARY),$(abspath $(4)/tb))

# $(1) folder, $(2) core period in ns, $(3) "pass" or "fail", the outcome that every run must have, $(4) runs
fix_flush_runs = wrong=""; for run in $(4); do \
	  if $(call bench_run,$(1),$$run.log,+test=$$run +period_ns=$(2)); then outcome=pass; else outcome=fail; fi; \
	  grep -E '^(flush cases|lone records)' $(1)/$$run.log; \
	  if [ $$outcome != $(3) ]; then wrong="$$wrong $$run"; fi; \
	done; \
	if [ -n "$$wrong" ]; then echo "FAIL flush runs in $(1), not $(3):$$wrong"; exit 1; fi; \
	echo "runs in $(1): all $(3) as they should"

.PHONY: fix-flush fix-flush-case fix-lone-case
fix-flush: $(FIX_FLUSH_DIR)/base/obj/bench $(FIX_FLUSH_DIR)/grade/obj/bench
	@$(call fix_flush_runs,$(FIX_FLUSH_DIR)/base,0.943,pass,$(FIX_FLUSH_RUNS) $(FIX_LONE_RUN))
	@$(call fix_flush_runs,$(FIX_FLUSH_DIR)/grade,$(G_PERIOD_NS),pass,$(FIX_FLUSH_RUNS) $(FIX_LONE_RUN))

fix-flush-case: $(FIX_FLUSH_DIR)/unmended_base/obj/bench $(FIX_FLUSH_DIR)/unmended_grade/obj/bench
	@$(call fix_flush_runs,$(FIX_FLUSH_DIR)/unmended_base,0.943,fail,$(FIX_FLUSH_RUNS))
	@$(call fix_flush_runs,$(FIX_FLUSH_DIR)/unmended_grade,$(G_PERIOD_NS),fail,$(FIX_FLUSH_RUNS))

fix-lone-case: $(FIX_FLUSH_DIR)/lone_base/obj/bench $(FIX_FLUSH_DIR)/lone_grade/obj/bench
	@$(call fix_flush_runs,$(FIX_FLUSH_DIR)/lone_base,0.943,fail,$(FIX_LONE_RUN))
	@$(call fix_flush_runs,$(FIX_FLUSH_DIR)/lone_grade,$(G_PERIOD_NS),fail,$(FIX_LONE_RUN))

$(FIX_FLUSH_DIR)/base/obj/bench: $(FIX_BASE_DIR)/rtl.done $(FIX_BASE_BENCH)/bench.done
	@$(call fix_flush_build,$(FIX_FLUSH_DIR)/base,$(FIX_BASE_DIR),$(RTL_FILES),$(FIX_BASE_BENCH))

$(FIX_FLUSH_DIR)/grade/obj/bench: $(G_DIR)/rtl.done $(FIX_BENCH)/bench.done
	@$(call fix_flush_build,$(FIX_FLUSH_DIR)/grade,$(G_DIR),$(RTL_FILES) $(RF_NEW_FILES),$(FIX_BENCH))

$(FIX_FLUSH_DIR)/unmended_base/obj/bench: $(RTL_FILES) $(FIX_BASE_BENCH)/bench.done
	@$(call fix_flush_build,$(FIX_FLUSH_DIR)/unmended_base,.,$(RTL_FILES),$(FIX_BASE_BENCH))

$(FIX_UNMENDED_GRADE)/rtl.done: $(RF_DIR)/rtl.done rf1200/rtl.patch
	rm -rf $(FIX_UNMENDED_GRADE)/rtl $@
	mkdir -p $(FIX_UNMENDED_GRADE)
	cp -r $(RF_DIR)/rtl $(FIX_UNMENDED_GRADE)/rtl
	patch -s -p1 -d $(FIX_UNMENDED_GRADE) < rf1200/rtl.patch
	touch $@

$(FIX_FLUSH_DIR)/unmended_grade/obj/bench: $(FIX_UNMENDED_GRADE)/rtl.done $(FIX_BENCH)/bench.done
	@$(call fix_flush_build,$(FIX_FLUSH_DIR)/unmended_grade,$(FIX_UNMENDED_GRADE),$(RTL_FILES) $(RF_NEW_FILES),$(FIX_BENCH))

# $(1) folder of the copy, $(2) RTL folder holding rtl/ with the mends
define fix_lone_copy
$(1)/rtl.done: $(2)/rtl.done $$(FIX_LONE_FAULT)
	rm -rf $(1)/rtl $$@
	mkdir -p $(1)
	cp -r $(2)/rtl $(1)/rtl
	patch -s -p1 -d $(1) < $$(FIX_LONE_FAULT)
	touch $$@
endef
$(eval $(call fix_lone_copy,$(FIX_FLUSH_DIR)/lone_base_rtl,$(FIX_BASE_DIR)))
$(eval $(call fix_lone_copy,$(FIX_FLUSH_DIR)/lone_grade_rtl,$(G_DIR)))

$(FIX_FLUSH_DIR)/lone_base/obj/bench: $(FIX_FLUSH_DIR)/lone_base_rtl/rtl.done $(FIX_BASE_BENCH)/bench.done
	@$(call fix_flush_build,$(FIX_FLUSH_DIR)/lone_base,$(FIX_FLUSH_DIR)/lone_base_rtl,$(RTL_FILES),$(FIX_BASE_BENCH))

$(FIX_FLUSH_DIR)/lone_grade/obj/bench: $(FIX_FLUSH_DIR)/lone_grade_rtl/rtl.done $(FIX_BENCH)/bench.done
	@$(call fix_flush_build,$(FIX_FLUSH_DIR)/lone_grade,$(FIX_FLUSH_DIR)/lone_grade_rtl,$(RTL_FILES) $(RF_NEW_FILES),$(FIX_BENCH))
