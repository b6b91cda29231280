# LONG RUNS OF THE TESTBENCH

# Runs too long for the sign-off bench's time limit, outside continuous integration
LONG_DIR := build/tb_long
LONG_RUNS := tag_alias envelope slow_sink
LONG_PLUSARGS := +period_ns=0.943
LONG_ARGS_tag_alias := +test=tag_alias
LONG_ARGS_envelope := +test=envelope
LONG_ARGS_slow_sink := +test=slow_sink
LONG_SOURCES = $(abspath rtl/sim/fakeram7_64x256.sv rtl/sim/fakeregfile_128x64.sv $(RTL_FILES) tb/rmm_tb.sv)
LONG_LIBRARY := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LONG_BENCH_INPUTS = $(RTL_FILES) rtl/sim/fakeram7_64x256.sv rtl/sim/fakeregfile_128x64.sv $(wildcard tb/*.sv tb/*.svh)

.PHONY: long-runs long-runs-cases $(LONG_RUNS:%=long-run-%)
long-runs: $(LONG_RUNS:%=long-run-%)
	@echo "long-runs: $(LONG_RUNS) passed"

$(LONG_DIR)/obj/bench: $(LONG_BENCH_INPUTS)
	@$(call bench_build,$(LONG_DIR),rmm_tb,$(LONG_SOURCES),$(LONG_LIBRARY),$(abspath tb))

$(LONG_RUNS:%=long-run-%): long-run-%: $(LONG_DIR)/obj/bench
	@$(call bench_run,$(LONG_DIR),$*.log,$(LONG_ARGS_$*) $(LONG_PLUSARGS)) || { echo "FAIL long run $*"; exit 1; }

# BAD INPUTS

# Each case must end in BENCH FAIL with the message given, so a run that cannot start fails its case too.
# $(1) case, $(2) plusargs, $(3) message
long_case = if $(call bench_run,$(LONG_DIR),$(1).log,$(2) $(LONG_PLUSARGS)); then echo "case $(1): the run passed a bad input"; \
	exit 1; fi; grep -q '^BENCH FAIL' $(LONG_DIR)/$(1).log && grep -q '$(3)' $(LONG_DIR)/$(1).log \
	&& echo "case $(1): the run failed as it should"

# A stall of 100 bins leaves the tags apart, more reads than the joint limit allows go over the envelope, and a
# sink that is always ready gives the sweep room.
long-runs-cases: $(LONG_DIR)/obj/bench
	@$(call long_case,short_stall,+test=tag_alias +stall_bins=100,alias scenario broken: bin 101 has tag 101)
	@$(call long_case,extra_reads,+test=envelope +extra_reads=40,traffic above the envelope)
	@$(call long_case,fast_sink,+test=slow_sink +sink_percent=100,slow sink scenario broken: no word dropped)
