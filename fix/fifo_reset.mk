# EXPORT FIFO CORE RESET BENCH

# The bench runs on two FIFOs, each from its own copy of rtl/ with the patches of its level applied in order:
# release 1.0's 64 beats of flip-flops at 0.943 ns, and the grade's 128 beats in register files at 0.833 ns.
# FIFO_RESET_MEND names the mends of releases 1.5 and 1.6, which go onto both copies last; fifo-reset-case leaves
# them out and must fail.
# FIFO_RESET_PLUSARGS=+unsplit runs the same trials with each copy keeping its own state at the write edge, as a
# zero-delay simulation does, and must pass.
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FIFO_RESET_DIR ?= build/fifo_reset
FIFO_RESET_MEND ?= fix/rtl.patch $(RESET_RTL_PATCH)
FIFO_RESET_SEED ?= 1
FIFO_RESET_PLUSARGS ?=
FIFO_RESET_TRIALS ?= 2000
FIFO_RESET_LINES ?= 80
FIFO_RESET_CPUS ?= 12-14
FIFO_RESET_THREADS ?= 3
FIFO_RESET_SECONDS ?= 600
FIFO_RESET_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FIFO_RESET_BENCH := fix/fifo_reset_tb.sv
FIFO_RESET_INCLUDE := fix/reset_bench.svh
FIFO_RESET_MODULES := rmm_pkg.sv rmm_sync.sv rmm_reset_sync.sv rmm_clock_gate.sv rmm_export_fifo.sv

FIFO_RESET_PATCHES_release :=
FIFO_RESET_FILES_release := $(FIFO_RESET_MODULES)
FIFO_RESET_DEFINES_release :=
FIFO_RESET_PERIOD_release := 0.943

FIFO_RESET_PATCHES_grade := eco/rtl.patch rf/rtl.patch rf1200/rtl.patch
FIFO_RESET_FILES_grade := $(FIFO_RESET_MODULES) rmm_fifo_ram.sv sim/fakeregfile_128x64.sv
FIFO_RESET_DEFINES_grade := +define+FIFO_IN_REGISTER_FILES
FIFO_RESET_PERIOD_grade := 0.833

FIFO_RESET_VARIANTS := release grade

# $(1) variant. The failures and the summary are shown, and only a run that prints its PASS line and exits with 0
# passes.
fifo_reset_run = cd $(FIFO_RESET_DIR)/$(1) && start=$$(date +%s.%N); \
	timeout $(FIFO_RESET_SECONDS) taskset -c $(FIFO_RESET_CPUS) ./obj/bench +seed=$(FIFO_RESET_SEED) \
	  +trials=$(FIFO_RESET_TRIALS) +core_period_ns=$(FIFO_RESET_PERIOD_$(1)) +verilator+seed+$(FIFO_RESET_SEED) \
	  +verilator+rand+reset+2 $(FIFO_RESET_PLUSARGS) > run.log 2>&1; status=$$?; end=$$(date +%s.%N); \
	grep -E '^(seed |deposit: |FAILED |      |write pointer |trials: |PASS |FAIL )' run.log | head -$(FIFO_RESET_LINES); \
	awk -v s=$$start -v e=$$end 'BEGIN { printf "fifo-reset-$(1): wall time %.1f s\n", e - s }'; \
	test $$status -eq 0 && grep -q '^PASS fifo_reset_tb' run.log

.PHONY: fifo-reset fifo-reset-case fifo-reset-stamp
fifo-reset: $(FIFO_RESET_VARIANTS:%=$(FIFO_RESET_DIR)/%/obj/bench)
	@failed=""; \
	$(foreach variant,$(FIFO_RESET_VARIANTS),( $(call fifo_reset_run,$(variant)) ) || failed="$$failed $(variant)";) \
	if [ -n "$$failed" ]; then echo "FAIL fifo-reset:$$failed"; exit 1; fi; \
	echo "PASS fifo-reset: $(FIFO_RESET_VARIANTS)"

# Without the mends both FIFOs must fail.
fifo-reset-case:
	@mkdir -p $(FIFO_RESET_DIR)_unmended
	@if $(MAKE) --no-print-directory FIFO_RESET_MEND= FIFO_RESET_DIR=$(FIFO_RESET_DIR)_unmended fifo-reset \
	  > $(FIFO_RESET_DIR)_unmended/case.log 2>&1; then \
	  echo "case unmended: the bench passed the RTL without the mends"; exit 1; fi; \
	grep '^FAIL ' $(FIFO_RESET_DIR)_unmended/case.log; \
	grep -q '^FAIL fifo-reset: release grade' $(FIFO_RESET_DIR)_unmended/case.log \
	  && echo "case unmended: the bench failed on both FIFOs as it should"

fifo-reset-stamp:

# $(1) variant
define fifo_reset_variant
# The patch list is kept in a file so that a change of FIFO_RESET_MEND rebuilds the copy.
$(FIFO_RESET_DIR)/$(1)/patches.txt: fifo-reset-stamp
	@mkdir -p $$(dir $$@)
	@echo '$(FIFO_RESET_PATCHES_$(1)) $(FIFO_RESET_MEND)' > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(FIFO_RESET_DIR)/$(1)/rtl.done: $(FIFO_RESET_DIR)/$(1)/patches.txt $(wildcard rtl/*.sv rtl/sim/*.sv) \
  $(FIFO_RESET_PATCHES_$(1)) $(FIFO_RESET_MEND)
	rm -rf $(FIFO_RESET_DIR)/$(1)/rtl $$@
	cp -r rtl $(FIFO_RESET_DIR)/$(1)/rtl
	for patch in $(FIFO_RESET_PATCHES_$(1)) $(FIFO_RESET_MEND); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(FIFO_RESET_DIR)/$(1) < $$$$patch || exit 1; \
	done
	touch $$@

$(FIFO_RESET_DIR)/$(1)/obj/bench: $(FIFO_RESET_DIR)/$(1)/rtl.done $(FIFO_RESET_BENCH) $(FIFO_RESET_INCLUDE)
	@cd $(FIFO_RESET_DIR)/$(1) && rm -rf obj && timeout $(FIFO_RESET_SECONDS) taskset -c $(FIFO_RESET_CPUS) \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-assign unique --x-initial unique -j $(FIFO_RESET_THREADS) --top-module fifo_reset_tb -Mdir obj -o bench \
	  -I$(abspath $(dir $(FIFO_RESET_INCLUDE))) \
	  $(FIFO_RESET_DEFINES_$(1)) $(addprefix rtl/,$(FIFO_RESET_FILES_$(1))) $(abspath $(FIFO_RESET_BENCH)) \
	  -v $(FIFO_RESET_CELLS) > build.log 2>&1 \
	  || { grep -E '%Error' build.log | head -20; echo "FAIL fifo-reset-$(1): the bench did not build"; exit 1; }

.PHONY: fifo-reset-$(1)
fifo-reset-$(1): $(FIFO_RESET_DIR)/$(1)/obj/bench
	@( $$(call fifo_reset_run,$(1)) ) || { echo "FAIL fifo-reset-$(1)"; exit 1; }
endef

$(foreach variant,$(FIFO_RESET_VARIANTS),$(eval $(call fifo_reset_variant,$(variant))))
