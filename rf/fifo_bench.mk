# EXPORT FIFO BENCH OF THE DERIVATIVE

# A directed bench of rmm_export_fifo and rmm_axis_out alone. It runs on the derivative's RTL, and its single
# write test also runs on release 1.1, whose tail the derivative must not lengthen.
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
RF_FIFO_DIR ?= build/rf/fifo_bench
RF_FIFO_RTL ?= build/rf/rtl
RF_FIFO_RELEASE_RTL ?= build/eco1/rtl
RF_FIFO_SEEDS ?= 1 2 3 4 5
RF_FIFO_CPUS ?= 12-13
RF_FIFO_THREADS ?= 2
RF_FIFO_SECONDS ?= 900
RF_FIFO_TESTS := fill_drain empty_one latency core_reset export_reset both_resets gated_read_reset random random_resets

RF_FIFO_MODULES := rmm_pkg.sv rmm_sync.sv rmm_reset_sync.sv rmm_clock_gate.sv rmm_export_fifo.sv rmm_axis_out.sv
RF_FIFO_FILES ?= $(addprefix $(RF_FIFO_RTL)/,$(RF_FIFO_MODULES) rmm_fifo_ram.sv sim/fakeregfile_128x64.sv)
RF_FIFO_RELEASE_FILES ?= $(addprefix $(RF_FIFO_RELEASE_RTL)/,$(RF_FIFO_MODULES))
RF_FIFO_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RF_FIFO_BENCH := rf/fifo_tb.sv

# The bench watches the register files' own ports only where the sources have them.
RF_FIFO_MACRO_DEFINE := +define+FIFO_IN_REGISTER_FILES

# $(1) folder, $(2) sources, $(3) defines
rf_fifo_build = mkdir -p $(1) && cd $(1) && rm -rf obj && timeout $(RF_FIFO_SECONDS) taskset -c $(RF_FIFO_CPUS) \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--x-assign unique --x-initial unique -j $(RF_FIFO_THREADS) --top-module fifo_tb -Mdir obj -o bench $(3) \
	$(abspath $(2) $(RF_FIFO_BENCH)) -v $(RF_FIFO_CELLS) > build.log 2>&1 \
	|| { grep -E '%Error' build.log | head -20; echo "FAIL rf-fifo-bench: the bench did not build in $(1)"; exit 1; }

# $(1) folder, $(2) log, $(3) test, $(4) seed. Only a run that prints its PASS line and exits with 0 passes.
rf_fifo_run = cd $(1) && timeout $(RF_FIFO_SECONDS) taskset -c $(RF_FIFO_CPUS) ./obj/bench +test=$(3) +seed=$(4) \
	+verilator+seed+$(4) +verilator+rand+reset+2 > $(2) 2>&1; status=$$?; \
	grep -E '^(TEST|PASS|FAIL|FIGURE) ' $(2); grep -m 10 '^ERROR' $(2); \
	test $$status -eq 0 && grep -q '^PASS fifo_tb' $(2) && ! grep -q '^FAIL' $(2)

.PHONY: rf-fifo-bench rf-fifo-bench-release
rf-fifo-bench: $(RF_FIFO_DIR)/rf/obj/bench $(RF_FIFO_DIR)/release/obj/bench
	@failed=""; for seed in $(RF_FIFO_SEEDS); do \
	  ( $(call rf_fifo_run,$(RF_FIFO_DIR)/rf,all_$$seed.log,all,$$seed) ) || failed="$$failed $$seed"; \
	done; \
	( $(call rf_fifo_run,$(RF_FIFO_DIR)/release,latency_1.log,latency,1) ) || failed="$$failed release"; \
	for seed in $(RF_FIFO_SEEDS); do \
	  separation=$$(awk '/^FIGURE read_separation_min / { print $$3 " ps, " $$5 " export periods" }' $(RF_FIFO_DIR)/rf/all_$$seed.log); \
	  if [ -z "$$separation" ]; then separation="no figure"; failed="$$failed separation_$$seed"; fi; \
	  echo "least read separation in the register files, seed $$seed: $$separation"; \
	done; \
	derivative=$$(awk '/^FIGURE tail_edges_max/ { print $$3 }' $(RF_FIFO_DIR)/rf/all_*.log | sort -n | tail -1); \
	release=$$(awk '/^FIGURE tail_edges_max/ { print $$3 }' $(RF_FIFO_DIR)/release/latency_1.log); \
	echo "tail to the output register load: derivative e$$derivative, release 1.1 e$$release"; \
	if [ -z "$$derivative" ] || [ -z "$$release" ] || [ "$$derivative" -gt "$$release" ]; then failed="$$failed tail"; fi; \
	if [ -n "$$failed" ]; then echo "FAIL rf-fifo-bench:$$failed"; exit 1; fi; \
	echo "PASS rf-fifo-bench: seeds $(RF_FIFO_SEEDS) and the release tail"

# The whole bench on release 1.1's 64-beat FIFO, which shows that the bench holds no depth of its own.
rf-fifo-bench-release: $(RF_FIFO_DIR)/release/obj/bench
	@failed=""; for seed in $(RF_FIFO_SEEDS); do \
	  ( $(call rf_fifo_run,$(RF_FIFO_DIR)/release,all_$$seed.log,all,$$seed) ) || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL rf-fifo-bench-release:$$failed"; exit 1; fi; \
	echo "PASS rf-fifo-bench-release: seeds $(RF_FIFO_SEEDS)"

$(RF_FIFO_DIR)/rf/obj/bench: $(RF_FIFO_FILES) $(RF_FIFO_BENCH)
	@$(call rf_fifo_build,$(RF_FIFO_DIR)/rf,$(RF_FIFO_FILES),$(RF_FIFO_MACRO_DEFINE))

$(RF_FIFO_DIR)/release/obj/bench: $(RF_FIFO_RELEASE_FILES) $(RF_FIFO_BENCH)
	@$(call rf_fifo_build,$(RF_FIFO_DIR)/release,$(RF_FIFO_RELEASE_FILES))

# PLANTED FAULTS

# Each patch plants a fault in a copy of the derivative's RTL, and at least one test must fail on it. The tests run
# one by one, so that the list of those that caught it is not confused by a model left out of step.
RF_FIFO_FAULTS ?= $(wildcard tests/cases/faults/rf_fifo_*.patch)
RF_FIFO_FAULT_NAMES = $(patsubst tests/cases/faults/%.patch,%,$(RF_FIFO_FAULTS))

# A fault with a message here must also show it in an ERROR line of some test. The early pointer reads a row
# less than an export period after its write, where the macro model still returns the right data, so only this
# check names the hazard. The tail check sees the same fault only as a load at e2.
RF_FIFO_FAULT_MESSAGE_rf_fifo_early_pointer := beat read from its row at least one export period after the core wrote it

.PHONY: rf-fifo-faults
rf-fifo-faults: $(RF_FIFO_FAULT_NAMES:%=rf-fifo-fault-%)
	@echo "PASS rf-fifo-faults: the bench failed on $(RF_FIFO_FAULT_NAMES)"

rf-fifo-fault-%: $(RF_FIFO_FILES) $(RF_FIFO_BENCH) tests/cases/faults/%.patch
	@rm -rf $(RF_FIFO_DIR)/faults/$* && mkdir -p $(RF_FIFO_DIR)/faults/$*/build/rf
	@cp -r $(RF_FIFO_RTL) $(RF_FIFO_DIR)/faults/$*/build/rf/rtl
	@patch -s -p1 -d $(RF_FIFO_DIR)/faults/$* < tests/cases/faults/$*.patch
	@$(call rf_fifo_build,$(RF_FIFO_DIR)/faults/$*,$(patsubst $(RF_FIFO_RTL)/%,$(RF_FIFO_DIR)/faults/$*/build/rf/rtl/%,$(RF_FIFO_FILES)),$(RF_FIFO_MACRO_DEFINE))
	@caught=""; for test in $(RF_FIFO_TESTS); do \
	  ( $(call rf_fifo_run,$(RF_FIFO_DIR)/faults/$*,$$test.log,$$test,1) ) > /dev/null || caught="$$caught $$test"; \
	done; \
	if [ -z "$$caught" ]; then echo "FAIL rf-fifo-fault-$*: the bench passed a planted fault"; exit 1; fi; \
	echo "fault $*: caught by$$caught"; \
	message='$(RF_FIFO_FAULT_MESSAGE_$*)'; \
	if [ -n "$$message" ]; then \
	  lines=$$(cd $(RF_FIFO_DIR)/faults/$* && grep -H -m 1 "^ERROR .*: $$message$$" $(RF_FIFO_TESTS:=.log)); \
	  if [ -z "$$lines" ]; then echo "FAIL rf-fifo-fault-$*: no test reported \"$$message\""; exit 1; fi; \
	  echo "$$lines"; \
	fi
