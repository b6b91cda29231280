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
