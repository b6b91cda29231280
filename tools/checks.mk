# SIMULATOR

# The project's own checks run in Poppy, four-state, pinned to four processors. A run past its time fails.
CHECK_CPUS ?= 4-7
CHECK_THREADS ?= 4
CHECK_SECONDS ?= 1800

# $(1) folder, $(2) top, $(3) sources, $(4) library files whose modules are read only where used, $(5) options.
# The log keeps everything. Only the check's own PASS or FAIL line is shown, and a run that ends without one fails.
simulate = (cd $(1) && timeout $(CHECK_SECONDS) taskset -c $(CHECK_CPUS) poppy sim --threads $(CHECK_THREADS) --seed 1 --top $(2) \
	$(3) $(addprefix -v ,$(4)) $(5) > sim.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' sim.log || { tail -20 sim.log | awk 1; echo "FAIL $(2): the simulation ended without a verdict"; }; \
	test $$status -eq 0 && grep -q '^PASS ' sim.log)

# Netlists run with the kit's cell models, from X, with their timing blocks off.
simulate_cells = $(call simulate,$(1),$(2),$(3),$(4),-nospecify $(5))

# LAYOUT REPORTS

# $(1) script, $(2) log, with the environment set before the call.
layout_report = timeout $(CHECK_SECONDS) taskset -c $(CHECK_CPUS) $(LAYOUT_EXE) -exit $(1) > $(2) 2>&1

# LONG BENCH RUNS

# The testbench's long runs use the sign-off bench's simulator, pinned to their own four processors.
LONG_CPUS ?= 8-11
LONG_THREADS ?= 4
LONG_SECONDS ?= 1800

# $(1) folder, $(2) top, $(3) sources, $(4) library files whose modules are read only where used, $(5) include folders.
bench_build = (mkdir -p $(1) && cd $(1) && rm -rf obj && timeout $(LONG_SECONDS) taskset -c $(LONG_CPUS) \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	-Wno-ZERODLY -j $(LONG_THREADS) --top-module $(2) $(addprefix -I,$(5)) -Mdir obj -o bench \
	$(3) $(addprefix -v ,$(4)) > build.log 2>&1 || { grep -E '%Error' build.log | head -20; echo "FAIL $(2): the bench did not build"; exit 1; })

# $(1) folder of the built bench, $(2) log, $(3) plusargs. The run's summary lines and its wall time are shown, and a
# run passes only when it prints BENCH PASS, prints no BENCH FAIL and exits with 0.
bench_run = (cd $(1) && start=$$(date +%s.%N); timeout $(LONG_SECONDS) taskset -c $(LONG_CPUS) ./obj/bench $(3) > $(2) 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	grep -E '^(BENCH |FIGURE |ERROR |checked |drops: |tag alias: |envelope case |largest flush )' $(2) | head -40; \
	awk -v s=$$start -v e=$$end -v name=$(2) 'BEGIN { printf "%s: wall time %.1f s\n", name, e - s }'; \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(2) && ! grep -q '^BENCH FAIL' $(2))
