# EXPORT RESET BENCH

# The bench runs on two export sides, each from its own copy of rtl/ with the patches of its level applied in order:
# release 1.0's 64 beats of flip-flops at 0.943 ns, and the grade's 128 beats in register files at 0.833 ns.
# EXPORT_RESET_MEND goes onto both copies last; export-reset-case leaves it out and must fail.
# EXPORT_RESET_PLUSARGS=+unsplit runs the same trials with each copy keeping its own state at the loading edge, as a
# zero-delay simulation does, and must pass with or without the mend.
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
EXPORT_RESET_DIR ?= build/export_reset
EXPORT_RESET_MEND ?= $(RESET_RTL_PATCH)
EXPORT_RESET_SEED ?= 1
EXPORT_RESET_PLUSARGS ?=
EXPORT_RESET_TRIALS ?= 400
EXPORT_RESET_LINES ?= 60
EXPORT_RESET_CPUS ?= 12-14
EXPORT_RESET_THREADS ?= 3
EXPORT_RESET_SECONDS ?= 600
EXPORT_RESET_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
EXPORT_RESET_BENCH := reset/export_reset_tb.sv
EXPORT_RESET_INCLUDE := fix/reset_bench.svh
EXPORT_RESET_MODULES := rmm_pkg.sv rmm_sync.sv rmm_reset_sync.sv rmm_clock_gate.sv rmm_export_fifo.sv rmm_axis_out.sv

# The mend adds a synchronizer on the read side, whose flops the bench must mix as well.
EXPORT_RESET_MEND_DEFINES := $(if $(EXPORT_RESET_MEND),+define+EXPORT_RESET_READ_SYNC)

EXPORT_RESET_PATCHES_release := fix/rtl.patch
EXPORT_RESET_FILES_release := $(EXPORT_RESET_MODULES)
EXPORT_RESET_DEFINES_release :=
EXPORT_RESET_PERIOD_release := 0.943

EXPORT_RESET_PATCHES_grade := eco/rtl.patch rf/rtl.patch rf1200/rtl.patch fix/rtl.patch
EXPORT_RESET_FILES_grade := $(EXPORT_RESET_MODULES) rmm_fifo_ram.sv sim/fakeregfile_128x64.sv
EXPORT_RESET_DEFINES_grade := +define+FIFO_IN_REGISTER_FILES
EXPORT_RESET_PERIOD_grade := 0.833

EXPORT_RESET_VARIANTS := release grade

# $(1) variant. The failures and the summary are shown, and only a run that prints its PASS line and exits with 0
# passes.
export_reset_run = cd $(EXPORT_RESET_DIR)/$(1) && start=$$(date +%s.%N); \
	timeout $(EXPORT_RESET_SECONDS) taskset -c $(EXPORT_RESET_CPUS) ./obj/bench +seed=$(EXPORT_RESET_SEED) \
	  +trials=$(EXPORT_RESET_TRIALS) +core_period_ns=$(EXPORT_RESET_PERIOD_$(1)) +verilator+seed+$(EXPORT_RESET_SEED) \
	  +verilator+rand+reset+2 $(EXPORT_RESET_PLUSARGS) > run.log 2>&1; status=$$?; end=$$(date +%s.%N); \
	grep -E '^(FAILED |      )' run.log | head -$(EXPORT_RESET_LINES); \
	grep -E '^(seed |deposit: |CHECKS|  [^ ]|split at |read pointer |trials: |PASS |FAIL )' run.log; \
	awk -v s=$$start -v e=$$end 'BEGIN { printf "export-reset-$(1): wall time %.1f s\n", e - s }'; \
	test $$status -eq 0 && grep -q '^PASS export_reset_tb' run.log

.PHONY: export-reset export-reset-case export-reset-stamp
export-reset: $(EXPORT_RESET_VARIANTS:%=$(EXPORT_RESET_DIR)/%/obj/bench)
	@failed=""; \
	$(foreach variant,$(EXPORT_RESET_VARIANTS),( $(call export_reset_run,$(variant)) ) || failed="$$failed $(variant)";) \
	if [ -n "$$failed" ]; then echo "FAIL export-reset:$$failed"; exit 1; fi; \
	echo "PASS export-reset: $(EXPORT_RESET_VARIANTS)"

# Without the mend both export sides must fail.
export-reset-case:
	@mkdir -p $(EXPORT_RESET_DIR)_unmended
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) EXPORT_RESET_MEND= EXPORT_RESET_DIR=$(EXPORT_RESET_DIR)_unmended export-reset \
	  > $(EXPORT_RESET_DIR)_unmended/case.log 2>&1; then \
	  echo "case unmended: the bench passed the RTL without the mend"; exit 1; fi; \
	grep '^FAIL ' $(EXPORT_RESET_DIR)_unmended/case.log; \
	grep -q '^FAIL export-reset: release grade' $(EXPORT_RESET_DIR)_unmended/case.log \
	  && echo "case unmended: the bench failed on both export sides as it should"

export-reset-stamp:

# $(1) variant
define export_reset_variant
# The patch list is kept in a file so that a change of EXPORT_RESET_MEND rebuilds the copy.
$(EXPORT_RESET_DIR)/$(1)/patches.txt: export-reset-stamp
	@mkdir -p $$(dir $$@)
	@echo '$(EXPORT_RESET_PATCHES_$(1)) $(EXPORT_RESET_MEND)' > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(EXPORT_RESET_DIR)/$(1)/rtl.done: $(EXPORT_RESET_DIR)/$(1)/patches.txt $(wildcard rtl/*.sv rtl/sim/*.sv) \
  $(EXPORT_RESET_PATCHES_$(1)) $(EXPORT_RESET_MEND)
	rm -rf $(EXPORT_RESET_DIR)/$(1)/rtl $$@
	cp -r rtl $(EXPORT_RESET_DIR)/$(1)/rtl
	for patch in $(EXPORT_RESET_PATCHES_$(1)) $(EXPORT_RESET_MEND); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(EXPORT_RESET_DIR)/$(1) < $$$$patch || exit 1; \
	done
	touch $$@

$(EXPORT_RESET_DIR)/$(1)/obj/bench: $(EXPORT_RESET_DIR)/$(1)/rtl.done $(EXPORT_RESET_BENCH) $(EXPORT_RESET_INCLUDE)
	@cd $(EXPORT_RESET_DIR)/$(1) && rm -rf obj && timeout $(EXPORT_RESET_SECONDS) taskset -c $(EXPORT_RESET_CPUS) \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-assign unique --x-initial unique -j $(EXPORT_RESET_THREADS) --top-module export_reset_tb -Mdir obj -o bench \
	  -I$(abspath $(dir $(EXPORT_RESET_INCLUDE))) \
	  $(EXPORT_RESET_DEFINES_$(1)) $(EXPORT_RESET_MEND_DEFINES) $(addprefix rtl/,$(EXPORT_RESET_FILES_$(1))) \
	  $(abspath $(EXPORT_RESET_BENCH)) -v $(EXPORT_RESET_CELLS) > build.log 2>&1 \
	  || { grep -E '%Error' build.log | head -20; echo "FAIL export-reset-$(1): the bench did not build"; exit 1; }

.PHONY: export-reset-$(1)
export-reset-$(1): $(EXPORT_RESET_DIR)/$(1)/obj/bench
	@( $$(call export_reset_run,$(1)) ) || { echo "FAIL export-reset-$(1)"; exit 1; }
endef

$(foreach variant,$(EXPORT_RESET_VARIANTS),$(eval $(call export_reset_variant,$(variant))))
