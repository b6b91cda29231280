# MENDS OF RELEASE 1.5

# Two mends of the RTL that every release shares: lone records leave only with the FIFO nearly empty, and the FIFO's
# write side takes the core reset through a synchronizer. One patch carries both and applies to release 1.0's RTL as
# well as to the grade's, and a bench patch adds their runs to the locked bench. make applies each to a copy, so
# that the grade (rf1200/rf1200.mk) and release 1.0's configuration below are built with the mends.
FIX_RTL_PATCH := fix/rtl.patch
FIX_BENCH_PATCH := fix/bench.patch

# The grade's bench is release 1.1's with the mends' runs added.
FIX_BENCH := build/fix_bench

$(FIX_BENCH)/bench.sha: FORCE
	$(call stamp,$(wildcard tb/*) eco/bench.patch $(FIX_BENCH_PATCH))

$(FIX_BENCH)/bench.done: $(FIX_BENCH)/bench.sha
	rm -rf $(FIX_BENCH)/tb $@
	cp -r tb $(FIX_BENCH)/tb
	patch -s -p1 -d $(FIX_BENCH) < eco/bench.patch
	patch -s -p1 --no-backup-if-mismatch -d $(FIX_BENCH) < $(FIX_BENCH_PATCH)
	touch $@

# RELEASE 1.0'S CONFIGURATION WITH THE MENDS

# The 64-beat flip-flop FIFO at 0.943 ns with the mends of releases 1.5 and 1.6, checked for function only: release
# 1.0 keeps its layout.
FIX_BASE_DIR := build/fix_base
FIX_BASE_BENCH := $(FIX_BASE_DIR)/bench
FIX_BASE_RTL_FILES := $(addprefix $(FIX_BASE_DIR)/,$(RTL_FILES))
FIX_BASE_DESIGN := $(FIX_BASE_DIR)/design.json

.PHONY: fix-base-src fix-base-function
fix-base-src: $(FIX_BASE_DIR)/rtl.done $(FIX_BASE_BENCH)/bench.done $(FIX_BASE_DESIGN)

$(FIX_BASE_DIR)/rtl.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard rtl/sim/*.sv) $(FIX_RTL_PATCH) $(RESET_RTL_PATCH))

$(FIX_BASE_DIR)/rtl.done: $(FIX_BASE_DIR)/rtl.sha
	rm -rf $(FIX_BASE_DIR)/rtl $@
	cp -r rtl $(FIX_BASE_DIR)/rtl
	patch -s -p1 -d $(FIX_BASE_DIR) < $(FIX_RTL_PATCH)
	patch -s -p1 --no-backup-if-mismatch -d $(FIX_BASE_DIR) < $(RESET_RTL_PATCH)
	touch $@

$(FIX_BASE_BENCH)/bench.sha: FORCE
	$(call stamp,$(wildcard tb/*) $(FIX_BENCH_PATCH))

$(FIX_BASE_BENCH)/bench.done: $(FIX_BASE_BENCH)/bench.sha
	rm -rf $(FIX_BASE_BENCH)/tb $@
	cp -r tb $(FIX_BASE_BENCH)/tb
	patch -s -p1 -d $(FIX_BASE_BENCH) < $(FIX_BENCH_PATCH)
	touch $@

$(FIX_BASE_DESIGN): design.json eco/design_copy.py fix/fix.mk
	mkdir -p $(dir $@)
	$(PYTHON) eco/design_copy.py --design design.json --rtl-root $(FIX_BASE_DIR) --bench-root $(FIX_BASE_BENCH) > $@

$(FIX_BASE_RTL_FILES): $(FIX_BASE_DIR)/rtl.done

fix-base-function: fix-base-src
	signoff run signoff/rmm_fix_base.toml --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/fix_base_function
