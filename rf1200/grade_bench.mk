# DIRECTED BENCH OF THE GRADE

# The whole block at the grade's clocks, for the cases that the locked bench cannot show there: the holdoff
# after a step in nanoseconds, the D2 case against the reserve table and the joint envelope, with burst events
# in B as well as reads.
G_BENCH_DIR ?= $(G_DIR)/grade_bench
G_BENCH_PERIOD_NS ?= $(G_PERIOD_NS)
G_BENCH_SEED ?= 1
G_BENCH_CPUS ?= 12-13
G_BENCH_THREADS ?= 2
G_BENCH_SECONDS ?= 600
G_BENCH_TESTS := holdoff d2 d2_reads d2_worst envelope_a envelope_b envelope_events envelope_mix
G_BENCH_SHORT_TESTS := holdoff d2 d2_worst
G_BENCH_WORST_SEEDS ?= 2 3
G_BENCH := rf1200/grade_tb.sv
G_BENCH_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
G_BENCH_FILES = $(G_DIR)/rtl/sim/fakeram7_64x256.sv $(G_DIR)/rtl/sim/fakeregfile_128x64.sv $(G_RTL_FILES)

# $(1) folder, $(2) sources
g_bench_build = mkdir -p $(1) && cd $(1) && rm -rf obj && timeout $(G_BENCH_SECONDS) taskset -c $(G_BENCH_CPUS) \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	-Wno-ZERODLY --x-assign unique --x-initial unique -j $(G_BENCH_THREADS) --top-module grade_tb -Mdir obj -o bench \
	$(abspath $(2) $(G_BENCH)) -v $(G_BENCH_CELLS) > build.log 2>&1 \
	|| { grep -E '%Error' build.log | head -20; echo "FAIL g-bench: the bench did not build in $(1)"; exit 1; }

# $(1) folder, $(2) test, $(3) seed, $(4) log name, $(5) more plusargs. Only a run that prints its PASS line and
# exits with 0 passes.
g_bench_run = cd $(1) && start=$$(date +%s.%N); timeout $(G_BENCH_SECONDS) taskset -c $(G_BENCH_CPUS) ./obj/bench \
	+test=$(2) +core_period_ns=$(G_BENCH_PERIOD_NS) +seed=$(3) +verilator+seed+$(3) \
	+verilator+rand+reset+2 $(5) > $(4).log 2>&1; status=$$?; end=$$(date +%s.%N); \
	grep -E '^(TEST|PASS|FAIL|FIGURE) ' $(4).log; grep -m 10 '^ERROR' $(4).log; \
	awk -v s=$$start -v e=$$end -v name=$(4) 'BEGIN { printf "%s: wall time %.1f s\n", name, e - s }'; \
	test $$status -eq 0 && grep -q '^PASS grade_tb' $(4).log && ! grep -q '^FAIL' $(4).log

# $(1) folder, $(2) tests, $(3) more seeds for d2_worst
g_bench_tests = failed=""; \
	for test in $(2); do ( $(call g_bench_run,$(1),$$test,$(G_BENCH_SEED),$$test) ) || failed="$$failed $$test"; done; \
	for seed in $(3); do \
	  ( $(call g_bench_run,$(1),d2_worst,$$seed,d2_worst_seed$$seed) ) || failed="$$failed d2_worst_seed$$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL $@:$$failed"; exit 1; fi; \
	echo "PASS $@: $(2)$(if $(3), and d2_worst with seeds $(3)) at a core period of $(G_BENCH_PERIOD_NS) ns"

.PHONY: g-bench g-bench-short
g-bench: $(G_BENCH_DIR)/grade/obj/bench
	@$(call g_bench_tests,$(G_BENCH_DIR)/grade,$(G_BENCH_TESTS),$(G_BENCH_WORST_SEEDS))

# The holdoff and the D2 cases, for continuous integration.
g-bench-short: $(G_BENCH_DIR)/grade/obj/bench
	@$(call g_bench_tests,$(G_BENCH_DIR)/grade,$(G_BENCH_SHORT_TESTS),)

$(G_BENCH_DIR)/grade/obj/bench: $(G_BENCH_FILES) $(G_BENCH)
	@$(call g_bench_build,$(G_BENCH_DIR)/grade,$(G_BENCH_FILES))

# PLANTED FAULTS IN THE GRADE

# Each patch plants a fault in a copy of the grade's RTL, and at least one test must fail on it. A fault with a
# message here must also show it in an ERROR line of some test.
G_BENCH_FAULTS ?= $(wildcard tests/cases/faults/g_*.patch)
G_BENCH_FAULT_NAMES = $(patsubst tests/cases/faults/%.patch,%,$(G_BENCH_FAULTS))
G_BENCH_FAULT_MESSAGE_g_holdoff_2652 := boundary taken no earlier than 2,500 ns after the previous boundary's edge

.PHONY: g-bench-fault g-bench-table-fault
g-bench-fault: $(G_BENCH_FAULT_NAMES:%=g-bench-fault-%) g-bench-table-fault
	@echo "PASS g-bench-fault: the bench failed on $(G_BENCH_FAULT_NAMES) and on a reserve table figure of $(G_BENCH_TABLE_LOW) beats"

# The reserve table's worst case reaches the bench as a plusarg. A figure some beats below the peak that d2_worst
# measures must fail it with the table's own message.
G_BENCH_TABLE_LOW ?= 108
G_BENCH_TABLE_MESSAGE := FIFO use within the worst case of the reserve table

g-bench-table-fault: $(G_BENCH_DIR)/grade/obj/bench
	@log=$(G_BENCH_DIR)/grade/d2_worst_table_$(G_BENCH_TABLE_LOW).log; \
	if ( $(call g_bench_run,$(G_BENCH_DIR)/grade,d2_worst,$(G_BENCH_SEED),d2_worst_table_$(G_BENCH_TABLE_LOW),+reserve_table_beats=$(G_BENCH_TABLE_LOW)) ) > /dev/null; then \
	  echo "FAIL $@: the bench passed a reserve table figure of $(G_BENCH_TABLE_LOW) beats"; exit 1; \
	fi; \
	line=$$(grep -m 1 "^ERROR .*: $(G_BENCH_TABLE_MESSAGE)$$" $$log); \
	if [ -z "$$line" ] || ! grep -q '^FAIL grade_tb' $$log; then \
	  echo "FAIL $@: no FAIL line with \"$(G_BENCH_TABLE_MESSAGE)\" in $$log"; exit 1; \
	fi; \
	echo "$$line"; grep -h '^FIGURE fifo_used_peak' $$log; grep -h '^FAIL grade_tb' $$log; \
	echo "PASS $@: d2_worst failed on a reserve table figure of $(G_BENCH_TABLE_LOW) beats"

g-bench-fault-%: $(G_BENCH_FILES) $(G_BENCH) tests/cases/faults/%.patch
	@rm -rf $(G_BENCH_DIR)/faults/$* && mkdir -p $(G_BENCH_DIR)/faults/$*
	@cp -r $(G_DIR)/rtl $(G_BENCH_DIR)/faults/$*/rtl
	@patch -s -p1 -d $(G_BENCH_DIR)/faults/$* < tests/cases/faults/$*.patch
	@$(call g_bench_build,$(G_BENCH_DIR)/faults/$*,$(patsubst $(G_DIR)/%,$(G_BENCH_DIR)/faults/$*/%,$(G_BENCH_FILES)))
	@caught=""; for test in $(G_BENCH_TESTS); do \
	  ( $(call g_bench_run,$(G_BENCH_DIR)/faults/$*,$$test,$(G_BENCH_SEED),$$test) ) > /dev/null || caught="$$caught $$test"; \
	done; \
	if [ -z "$$caught" ]; then echo "FAIL g-bench-fault-$*: the bench passed a planted fault"; exit 1; fi; \
	echo "fault $*: caught by$$caught"; \
	grep -h '^FIGURE holdoff_ns' $(G_BENCH_DIR)/faults/$*/holdoff.log; \
	message="$(G_BENCH_FAULT_MESSAGE_$*)"; \
	if [ -n "$$message" ]; then \
	  lines=$$(cd $(G_BENCH_DIR)/faults/$* && grep -H -m 1 "^ERROR .*: $$message$$" $(G_BENCH_TESTS:=.log)); \
	  if [ -z "$$lines" ]; then echo "FAIL g-bench-fault-$*: no test reported \"$$message\""; exit 1; fi; \
	  echo "$$lines"; \
	fi

# FIFO BENCH AT THE GRADE'S PERIOD

# The derivative's FIFO bench is locked, so a patch applied to a copy gives it the nominal core period as an
# option. It runs on the grade's RTL at 0.833 ns, and at its own default on the derivative's RTL.
G_FIFO_DIR ?= $(G_DIR)/fifo_bench
G_FIFO_SEEDS ?= 1 2 3 4 5
G_FIFO_PERIOD_NS ?= $(G_PERIOD_NS)
G_FIFO_BENCH := $(G_FIFO_DIR)/fifo_tb.sv
G_FIFO_FILES = $(addprefix $(G_DIR)/rtl/,$(RF_FIFO_MODULES) rmm_fifo_ram.sv sim/fakeregfile_128x64.sv)

$(G_FIFO_BENCH): $(RF_FIFO_BENCH) rf1200/fifo_tb.patch
	@mkdir -p $(dir $@)
	@cp $(RF_FIFO_BENCH) $@
	@patch -s $@ < rf1200/fifo_tb.patch

# $(1) folder, $(2) sources
g_fifo_build = mkdir -p $(1) && cd $(1) && rm -rf obj && timeout $(RF_FIFO_SECONDS) taskset -c $(RF_FIFO_CPUS) \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--x-assign unique --x-initial unique -j $(RF_FIFO_THREADS) --top-module fifo_tb -Mdir obj -o bench \
	$(RF_FIFO_MACRO_DEFINE) $(abspath $(2) $(G_FIFO_BENCH)) -v $(RF_FIFO_CELLS) > build.log 2>&1 \
	|| { grep -E '%Error' build.log | head -20; echo "FAIL g-fifo-bench: the bench did not build in $(1)"; exit 1; }

# $(1) folder, $(2) log, $(3) seed, $(4) more plusargs
g_fifo_run = cd $(1) && timeout $(RF_FIFO_SECONDS) taskset -c $(RF_FIFO_CPUS) ./obj/bench +test=all +seed=$(3) $(4) \
	+verilator+seed+$(3) +verilator+rand+reset+2 > $(2) 2>&1; status=$$?; \
	grep -E '^(seed|TEST|PASS|FAIL|FIGURE) ' $(2); grep -m 10 '^ERROR' $(2); \
	test $$status -eq 0 && grep -q '^PASS fifo_tb' $(2) && ! grep -q '^FAIL' $(2)

# $(1) folder, $(2) more plusargs
g_fifo_seeds = failed=""; for seed in $(G_FIFO_SEEDS); do \
	  ( $(call g_fifo_run,$(1),all_$$seed.log,$$seed,$(2)) ) || failed="$$failed $$seed"; \
	done; \
	for seed in $(G_FIFO_SEEDS); do \
	  separation=$$(awk '/^FIGURE read_separation_min / { print $$3 " ps, " $$5 " export periods" }' $(1)/all_$$seed.log); \
	  tail=$$(awk '/^FIGURE tail_edges_max / { print $$3 }' $(1)/all_$$seed.log); \
	  if [ -z "$$separation" ]; then separation="no figure"; failed="$$failed separation_$$seed"; fi; \
	  echo "least read separation in the register files, seed $$seed: $$separation, tail to the output register load e$$tail"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL $@:$$failed"; exit 1; fi; \
	echo "PASS $@: seeds $(G_FIFO_SEEDS)"

.PHONY: g-fifo-bench g-fifo-bench-default
g-fifo-bench: $(G_FIFO_DIR)/grade/obj/bench
	@$(call g_fifo_seeds,$(G_FIFO_DIR)/grade,+core_period_ns=$(G_FIFO_PERIOD_NS))

# Without the option the patched bench runs at 0.943 ns, as the locked one does.
g-fifo-bench-default: $(G_FIFO_DIR)/default/obj/bench
	@$(call g_fifo_seeds,$(G_FIFO_DIR)/default,)

$(G_FIFO_DIR)/grade/obj/bench: $(G_FIFO_FILES) $(G_FIFO_BENCH)
	@$(call g_fifo_build,$(G_FIFO_DIR)/grade,$(G_FIFO_FILES))

$(G_FIFO_DIR)/default/obj/bench: $(RF_FIFO_FILES) $(G_FIFO_BENCH)
	@$(call g_fifo_build,$(G_FIFO_DIR)/default,$(RF_FIFO_FILES))
